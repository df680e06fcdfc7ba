#!/bin/bash
# flow/spef_drop_nets.py: a listed net's *D_NET section is dropped, others kept; an input that is not
# a SPEF with a name map fails
set -u
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# the database's name (brackets escaped, dots not) against the SPEF's (both escaped)
echo 'store\[1\].slot.held' > "$scratch/nets"
if "$PYTHON" flow/spef_drop_nets.py --spef tests/cases/spef_two_nets.spef --nets "$scratch/nets" \
     --out "$scratch/out.spef" > "$scratch/log" 2>&1 \
   && grep -q '1 of 2 nets dropped' "$scratch/log" \
   && grep -q '^\*D_NET \*1 ' "$scratch/out.spef" && ! grep -q '^\*D_NET \*2 ' "$scratch/out.spef" \
   && ! grep -q 'u3:QN' "$scratch/out.spef"; then
  echo "ok: listed net dropped, the other kept"
else
  cat "$scratch/log"; echo "FAIL: spef_drop_nets on spef_two_nets.spef"; failures=$((failures + 1))
fi

# a file without a name map or *D_NET section
sed -n 1,10p tests/cases/spef_two_nets.spef > "$scratch/header_only.spef"
if "$PYTHON" flow/spef_drop_nets.py --spef "$scratch/header_only.spef" --nets "$scratch/nets" \
     --out "$scratch/out2.spef" > "$scratch/log2" 2>&1; then
  echo "FAIL: spef_drop_nets passed a SPEF without nets"; failures=$((failures + 1))
elif grep -q 'FAIL: .* has no name map or no \*D_NET section' "$scratch/log2"; then
  echo "ok: a SPEF without nets fails"
else
  cat "$scratch/log2"; echo "FAIL: spef_drop_nets failed without its message"; failures=$((failures + 1))
fi

[ $failures = 0 ] || { echo "spef_drop_nets cases: $failures failed"; exit 1; }
echo "spef_drop_nets cases: all passed"
