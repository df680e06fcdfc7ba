#!/bin/bash
# Runs the timing ECO (flow/eco.tcl) on the routed database, each session on the database that the
# one before it wrote:
#   1. extract the routed database (a SPEF; no database written);
#   2. each repair round, STEPS:CORNER:MODE with STEPS a comma list of design, setup and hold, against
#      that SPEF (new and resized cells legalized, touched nets given guides, not routed); nets that an
#      earlier round changed are left out of the SPEF (flow/spef_drop_nets.py);
#   3. if a repair round changed anything, route the block again from its guides and place fill;
#   4. the touch-up rounds (+STEPS:CORNER:MODE), if any: extract the rerouted database, run each
#      round against that SPEF as in step 2, then route in detail only the nets that they changed
#      (ECO_KIND=patch), every other wire kept;
#   4b. a second touch-up pass (++STEPS:CORNER:MODE), if any, the same on the database that the first
#      pass routed, for what its route left (its files are named touch2);
#   5. each swap round (swap:CORNER:MODE for setup, holdswap:CORNER:MODE for hold), in order: extract
#      again, then threshold-voltage swaps, which change no wire.
# Where a detailed route of step 3 or 4 stops on a pin without access point (DRT-1231), its session
# runs again with that pin's net freed as well, three times at most.
# usage: eco_rounds.sh IN OUT REPORTS LOGS "ROUND ..."
# env ECO_TOOL: the openroad command line with its thread count
set -u
in=$1; out=$2; reports=$3; logs=$4; rounds=$5
: "${ECO_TOOL:?eco_rounds: ECO_TOOL is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
[ -s "$in" ] || { echo "eco_rounds: FAIL: no database $in"; exit 2; }
mkdir -p "$reports" "$logs" "$(dirname "$out")"
results=$(dirname "$out")

# one session; its 'eco:' lines go to the output
session() {
  local log=$1; shift
  env ECO_ROOT="$root" ECO_REPORT="$reports" "$@" $ECO_TOOL "$root/flow/eco.tcl" > "$log" 2>&1
  local status=$?
  grep '^eco: ' "$log"
  if [ $status != 0 ]; then tail -20 "$log"; echo "eco_rounds: FAIL: $(basename "$log" .log)"; exit 1; fi
}

# A detailed route session (KIND route or patch); where the router stops on a pin without access point
# (DRT-1231) the session runs again with that pin's net freed as well, three times at most.
route_with_retries() {
  local kind=$1 from=$2 to=$3 pins=$4 stem=$5 try log status pin
  : > "$pins"
  for try in 1 2 3; do
    log=${stem}_$try.log
    env ECO_ROOT="$root" ECO_REPORT="$reports" ECO_KIND=$kind ECO_IN="$from" ECO_OUT="$to" \
      ECO_FREE_PINS="$pins" ECO_CORNER="$corner" ECO_MODE="$mode" $ECO_TOOL "$root/flow/eco.tcl" > "$log" 2>&1
    status=$?
    grep '^eco: ' "$log"
    if [ $status = 0 ]; then grep -E 'Number of violations' "$log" | tail -1; return 0; fi
    pin=$(grep -o 'ERROR DRT-1231\] Pin .* does not have access point' "$log" | head -1 \
          | sed 's/^ERROR DRT-1231\] Pin //; s/ does not have access point$//')
    if [ -z "$pin" ] || [ $try = 3 ]; then tail -20 "$log"; echo "eco_rounds: FAIL: $kind route, try $try"; exit 1; fi
    echo "eco_rounds: $kind route stopped on DRT-1231 at $pin; its net is freed for the next try"
    echo "$pin" >> "$pins"
  done
}

repairs=(); touches=(); touches2=(); swaps=()
for round in $rounds; do
  IFS=: read -r steps corner mode <<< "$round"
  [ -n "$steps" ] && [ -n "$corner" ] && [ -n "$mode" ] \
    || { echo "eco_rounds: FAIL: round '$round' is not STEPS:CORNER:MODE"; exit 2; }
  if [ "$steps" = swap ] || [ "$steps" = holdswap ]; then swaps+=("$round")
  elif [ "${steps#++}" != "$steps" ]; then touches2+=("${round#++}")
  elif [ "${steps#+}" != "$steps" ]; then touches+=("${round#+}")
  else repairs+=("$round"); fi
done

current=$in
changed=0
if [ ${#repairs[@]} -gt 0 ]; then
  IFS=: read -r steps corner mode <<< "${repairs[0]}"
  spef=$reports/eco_routed.spef
  session "$logs/5_4_eco_0_extract.log" ECO_KIND=extract ECO_IN="$current" ECO_SPEF="$spef" \
    ECO_CORNER="$corner" ECO_MODE="$mode"
  # the nets that each repair session changes; later sessions read the SPEF without them, instead of
  # the parasitics of their old wires
  stale=$reports/eco_changed_nets.txt
  : > "$stale"
  number=0
  for round in "${repairs[@]}"; do
    number=$((number + 1))
    IFS=: read -r steps corner mode <<< "$round"
    name=${number}_${steps//,/_}_${mode}_${corner}
    next=$results/5_route_eco_$name.odb
    # the SPEF without the nets that earlier rounds changed
    python3 "$root/flow/spef_drop_nets.py" --spef "$spef" --nets "$stale" --out "$reports/eco_round.spef" \
      || { echo "eco_rounds: FAIL: SPEF for round $name"; exit 1; }
    session "$logs/5_4_eco_$name.log" ECO_KIND=repair ECO_STEPS="${steps//,/ }" ECO_IN="$current" \
      ECO_OUT="$next" ECO_SPEF="$reports/eco_round.spef" ECO_STALE="$stale" ECO_CORNER="$corner" ECO_MODE="$mode"
    grep -q 'database copied unchanged' "$logs/5_4_eco_$name.log" || changed=1
    current=$next
  done
  if [ $changed = 1 ]; then
    next=$results/5_route_eco_routed.odb
    route_with_retries route "$current" "$next" "$reports/eco_route_free_pins.txt" "$logs/5_4_eco_route"
    current=$next
  fi
fi
# one touch-up pass: extract the database, run each of its rounds against that SPEF, then route in
# detail only the nets that they changed; pass 1 names its files touch_, pass 2 touch2_
touch_pass() {
  local tag=$1; shift
  local spef stale number touched round name next
  IFS=: read -r steps corner mode <<< "$1"
  spef=$reports/eco_$tag.spef
  session "$logs/5_4_eco_${tag}_0_extract.log" ECO_KIND=extract ECO_IN="$current" ECO_SPEF="$spef" \
    ECO_CORNER="$corner" ECO_MODE="$mode"
  stale=$reports/eco_${tag}_changed_nets.txt
  : > "$stale"
  number=0
  touched=0
  for round in "$@"; do
    number=$((number + 1))
    IFS=: read -r steps corner mode <<< "$round"
    name=${tag}_${number}_${steps//,/_}_${mode}_${corner}
    next=$results/5_route_eco_$name.odb
    python3 "$root/flow/spef_drop_nets.py" --spef "$spef" --nets "$stale" --out "$reports/eco_round.spef" \
      || { echo "eco_rounds: FAIL: SPEF for round $name"; exit 1; }
    session "$logs/5_4_eco_$name.log" ECO_KIND=repair ECO_STEPS="${steps//,/ }" ECO_IN="$current" \
      ECO_OUT="$next" ECO_SPEF="$reports/eco_round.spef" ECO_STALE="$stale" ECO_CORNER="$corner" ECO_MODE="$mode"
    grep -q 'database copied unchanged' "$logs/5_4_eco_$name.log" || touched=1
    current=$next
  done
  if [ $touched = 1 ]; then
    next=$results/5_route_eco_${tag}_routed.odb
    route_with_retries patch "$current" "$next" "$reports/eco_${tag}_patch_free_pins.txt" "$logs/5_4_eco_${tag}_patch"
    current=$next
  fi
}
if [ ${#touches[@]} -gt 0 ]; then touch_pass touch "${touches[@]}"; fi
if [ ${#touches2[@]} -gt 0 ]; then touch_pass touch2 "${touches2[@]}"; fi
number=0
for round in "${swaps[@]}"; do
  number=$((number + 1))
  IFS=: read -r steps corner mode <<< "$round"
  name=${steps}${number}_${mode}_${corner}
  kind=setup
  [ "$steps" = holdswap ] && kind=holdswap
  spef=$reports/eco_$name.spef
  next=$results/5_route_eco_$name.odb
  session "$logs/5_5_eco_${name}_extract.log" ECO_KIND=extract ECO_IN="$current" ECO_SPEF="$spef" \
    ECO_CORNER="$corner" ECO_MODE="$mode"
  session "$logs/5_5_eco_$name.log" ECO_KIND=$kind ECO_IN="$current" ECO_OUT="$next" ECO_SPEF="$spef" \
    ECO_CORNER="$corner" ECO_MODE="$mode"
  current=$next
done
cp "$current" "$out"
echo "eco_rounds: ${#repairs[@]} repair, ${#touches[@]} + ${#touches2[@]} touch-up and ${#swaps[@]} swap rounds, written $out"
