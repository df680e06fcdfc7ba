# Timing ECO on the routed database, one corner and one mode per session (flow/eco_rounds.sh runs the
# sessions in order, each on the database that the one before it wrote).
# - extract: OpenRCX extracts the routed wires with the platform's rules and writes a SPEF
#   (ECO_SPEF). This session writes no database: the extraction drops the detailed router's patch
#   wires from the database in memory (run r15: sign-off then found 27,750 M2 minimum-area and
#   27,963 V1 enclosure violations on a database written after an extraction).
# - repair (ECO_STEPS, any of design, setup, hold): reads the database and a SPEF of the routed
#   wires, and runs repair_design (slew, capacitance) with a buffer halfway along each net that
#   still has a load pin over the slew limit, repair_timing -setup or repair_timing -hold
#   against one of sign-off's modes at one corner. New and resized cells are legalized with every
#   other cell held in place, the nets whose pins changed lose their wires, and the incremental
#   global route gives them guides. Nets that an earlier repair session changed are left out of
#   the SPEF that the session reads (ECO_STALE), so they are timed without wires until the route session.
# - route: removes the wire of every signal net but the clock nets and routes the block again from
#   its guides, then places fill. Rerouting only the touched nets and their neighbours stopped in
#   detailed routing on run r18's database (DRT-1231, a scan-enable pin without access point, 60% into
#   the first iteration), and so did a reroute of the nets that a hold round after the reroute had
#   changed (run r25, at pins of untouched registers).
# - patch: routes in detail only the nets without wires (those that a repair session after the
#   reroute changed); every other wire stays. Where the router stops on a pin without access point
#   (DRT-1231), ECO_FREE_PINS lists such pins, and their nets lose their wires first (the router's
#   advice for an ECO; flow/eco_rounds.sh reruns the session with the pin added).
# - setup: threshold-voltage swaps alone, which change no wire.
# - holdswap: threshold-voltage swaps the other way, one step slower (SLVT to LVT, LVT to RVT), on the
#   cells of the paths that still miss hold by the SPEF, which change no wire either.
# A session without anything to repair copies the database unchanged.
# usage: openroad -exit -no_init -threads N flow/eco.tcl
#   env ECO_IN (database read), ECO_OUT (database written; not for extract), ECO_ROOT (project root),
#       ECO_CORNER (slow, typical or fast), ECO_MODE (func120, func90 or shift), ECO_KIND (extract, repair,
#       route, patch or setup), ECO_SPEF (written by extract, read by repair and setup), ECO_STEPS
#       (repair), ECO_REPORT (folder for the router's violation report), ECO_FREE_PINS (patch)

foreach name {ECO_IN ECO_ROOT ECO_CORNER ECO_MODE ECO_KIND ECO_REPORT} {
  if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
if {[lsearch {extract repair route patch setup holdswap} $::env(ECO_KIND)] < 0} { error "eco: ECO_KIND is $::env(ECO_KIND)" }
if {$::env(ECO_KIND) ni {route patch} && ![info exists ::env(ECO_SPEF)]} { error "eco: ECO_SPEF is not set" }
if {$::env(ECO_KIND) ne "extract" && ![info exists ::env(ECO_OUT)]} { error "eco: ECO_OUT is not set" }
set steps {}
if {$::env(ECO_KIND) eq "repair"} {
  if {![info exists ::env(ECO_STEPS)] || [llength $::env(ECO_STEPS)] == 0} { error "eco: ECO_STEPS is not set" }
  set steps $::env(ECO_STEPS)
  foreach step $steps {
    if {[lsearch {design setup hold} $step] < 0} { error "eco: unknown step $step in ECO_STEPS" }
  }
}
set platform /opt/orfs/flow/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $::env(ECO_CORNER)]
foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
  foreach vt {LVT RVT SLVT} {
    set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}${suffix}
    if {![file exists $library]} { error "eco: missing $library" }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# The kit's delay cells (HB1xp67 to HB4xp67) are allowed for hold repair alone, as after the tree
# (flow/hold_repair.tcl). Allowed for the whole session, repair_design took HB1xp67 as its buffer
# on long wires (run r20: wire38078, an HB1xp67, drove 48 fF at 0.80 ns of slew, and setup at SS
# came to -669.1 ps before the swaps).
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set ::clock_tree_built 1
# The SDC places the port budgets at the clock's mean arrival (at_mean_arrival), measured when it is
# read, so the SPEF is read first, as sign-off reads it (run r23: read without parasitics, the shift
# inputs' budget came to 270.0 ps where sign-off's was 245.6 ps, and the ECO's shift session read
# +8.5 ps of hold where sign-off read -12.1 ps on s_axi_wdata[22]).
if {$::env(ECO_KIND) in {repair setup holdswap}} {
  if {![file exists $::env(ECO_SPEF)]} { error "eco: no SPEF $::env(ECO_SPEF)" }
  read_spef $::env(ECO_SPEF)
}
read_sdc $::env(ECO_ROOT)/constraints/$::env(ECO_MODE).sdc
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with shift's scan_en at 1 every
# register and macro behind a clock gate goes untimed here, while sign-off times them (run r19: this
# session read +3.0 ps at FF in shift where sign-off read -31.6 ps over 118 endpoints; with scan_en
# held at 0 it reads sign-off's -31.58 ps on sign-off's worst path). In shift, scan_en is therefore
# held at 0: test_mode still puts every register on scan_clk, and the scan inputs' hold arcs are timed
# as well as the functional ones, as sign-off times them.
if {$::env(ECO_MODE) eq "shift"} {
  set_case_analysis 0 [get_ports scan_en]
  source $::env(ECO_ROOT)/flow/shift_budgets.tcl
}
set_propagated_clock [all_clocks]

proc eco_slack {label} {
  puts [format "eco: %s %s %s: setup %s ps (TNS %s ps), hold %s ps (TNS %s ps), slew over at %d pins, capacitance over at %d pins" \
    $::env(ECO_MODE) $::env(ECO_CORNER) $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set block [ord::get_db_block]

if {$::env(ECO_KIND) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  eco_slack "extracted from $::env(ECO_IN)"
  puts "eco: written $::env(ECO_SPEF); no database written"
  exit
}

# each signal net (not the supplies)
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    lappend nets $net
  }
  return $nets
}

# nets of the pins in ECO_FREE_PINS lose their wires, so that the router routes them again
proc free_listed_nets {block} {
  set freed {}
  if {[info exists ::env(ECO_FREE_PINS)] && [file exists $::env(ECO_FREE_PINS)]} {
    set handle [open $::env(ECO_FREE_PINS)]
    foreach name [split [read $handle] "\n"] {
      # as the router prints it, with the brackets escaped as the database names them
      set name [string trim $name]
      if {$name eq ""} { continue }
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "eco: patch: no instance for pin $name" }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: patch: no net on pin $name" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend freed [$net getName]
    }
    close $handle
  }
  return $freed
}

if {$::env(ECO_KIND) eq "patch"} {
  # Run r28 (a probe on run r27's rerouted database): after a repair round had changed 131 nets, their
  # detailed route alone, every other wire kept, ended with 0 violations in 15 minutes at 8 threads,
  # where rerouting every signal net takes about 25 minutes at 14 and moves wires that the repairs timed.
  set freed [free_listed_nets $block]
  set open 0
  foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
  puts "eco: patch: [llength $freed] nets freed at pins without access, $open nets without wires to route; the other wires stay"
  source $::env(ECO_ROOT)/flow/supplies.tcl
  detailed_route -output_drc $::env(ECO_REPORT)/eco_patch_drc.rpt -verbose 1
  set fillers {}
  foreach t {FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_} {
    foreach vt {R L SL} { lappend fillers $t$vt }
  }
  filler_placement $fillers
  check_placement -verbose
  source $::env(ECO_ROOT)/flow/supplies.tcl
  write_db $::env(ECO_OUT)
  puts "eco: written $::env(ECO_OUT)"
  exit
}

if {$::env(ECO_KIND) eq "route"} {
  # The clock nets keep their wires: no repair round changes a clock net, and rerouting them moved
  # the clock wires that the repairs had timed (run r19: channel 2's macro branch, a hold miss of
  # -31.4 ps at FF where the repair had read +5.0 ps; run r23: cfg insertion 497.0 ps at SS against
  # 417.7 ps in run r18, whose ECO did not route the clock nets again).
  set removed 0
  set kept 0
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    if {[$net getSigType] eq "CLOCK"} { incr kept; continue }
    odb::dbWire_destroy $wire
    incr removed
  }
  # a clock pin that the router finds without access point has its net routed again as well (run r38:
  # DRT-1231 at link_fifo.entry[18].entry_gate.icg_clone1/CLK, 42 minutes into the route)
  set freed [free_listed_nets $block]
  puts "eco: wires of $removed signal nets removed, $kept clock nets keep theirs ([llength $freed] freed at pins without access); the block is routed again from its guides"
  source $::env(ECO_ROOT)/flow/supplies.tcl
  detailed_route -output_drc $::env(ECO_REPORT)/eco_route_drc.rpt -verbose 1
  set fillers {}
  foreach t {FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_} {
    foreach vt {R L SL} { lappend fillers $t$vt }
  }
  filler_placement $fillers
  check_placement -verbose
  source $::env(ECO_ROOT)/flow/supplies.tcl
  write_db $::env(ECO_OUT)
  puts "eco: written $::env(ECO_OUT)"
  exit
}

# (the SPEF was read ahead of the SDC)
# In repair sessions, ECO_SPEF is the extraction's SPEF without the nets that earlier repair sessions
# changed (flow/spef_drop_nets.py; ECO_STALE lists them, and this session adds its own): kept, they
# would carry the parasitics of their old wires (run r21: the slow session buffered the load off
# store[1]'s write slot register held_data[195], from 28.1 fF to 4.2 fF, the fast hold session still
# read 28.1 fF and a hold slack of +33.0 ps on its path into bank 2, and sign-off read -38.5 ps there).
# A trial that instead gave every net the placement estimate first, so that the changed nets could be
# estimated again, stopped in repair_timing in the incremental global router (GRT-0703, on r20's
# routed database); the cause was not looked into further.
if {$::env(ECO_KIND) eq "repair" && ![info exists ::env(ECO_STALE)]} { error "eco: ECO_STALE is not set" }
eco_slack before

# Setup: threshold-voltage swaps alone. The flavors of a cell share their outline and pins, so the
# wires and the extracted parasitics stay as they are; only the GDS is streamed again. The swaps are
# made here rather than by repair_timing, whose swap crashed in the global router's callback on
# run r13's routed database (signal 11 in dbInst::swapMaster). Each round takes every cell of every
# failing path to its SLVT flavor, up to ECO_SLVT_SHARE percent of the cells in SLVT (default 20).
# Hold: the last misses after the touch-up's route, fixed without moving a wire. Every cell between
# the launching and the capturing register of a path within ECO_HOLD_SWAP_MARGIN ps (default 5) of a
# hold miss goes one threshold-voltage step slower, in rounds until none is left. Run r29: the touch-up's
# detailed route of 177 nets also rerouted the cfg clock's root net (21.7 to 17.2 fF on the run to
# clk_cfg_repeater, 9 ps earlier at FF), and sign-off read hold in shift at FF -0.018 ps on
# regs.host_wdata[31] to the coefficient table's wd_in[63]. The margin covers the ECO's timer reading
# the routed wires slightly faster than sign-off (no via resistance). The swap round at SS that follows
# guards setup.
if {$::env(ECO_KIND) eq "holdswap"} {
  set margin [expr {[info exists ::env(ECO_HOLD_SWAP_MARGIN)] ? $::env(ECO_HOLD_SWAP_MARGIN) : 5.0}]
  set db [ord::get_db]
  set swapped 0
  set swap_list {}
  for {set round 1} {$round <= 6} {incr round} {
    # in the libraries' time unit, ps
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} { break }
    set round_swaps 0
    foreach end $ends {
      set points [get_property $end points]
      set start_inst [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
      set end_inst [get_full_name [get_cells -of_objects [get_property [lindex $points end] pin]]]
      foreach point $points {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {$name eq $start_inst || $name eq $end_inst} { continue }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master - base vt]} { continue }
        set target [$db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
        if {$target eq "NULL"} { continue }
        lappend swap_list [join [list $name $master [$target getName]] "\t"]
        $inst swapMaster $target
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    puts [format "eco: hold swap round %d, %d endpoints within %.1f ps of a miss, %d cells one step slower, hold %s ps" \
      $round [llength $ends] $margin $round_swaps [sta::format_time [sta::worst_slack_cmd min] 1]]
    if {$round_swaps == 0} { break }
  }
  if {$swapped == 0} {
    puts "eco: no hold miss within $margin ps in $::env(ECO_MODE) at $::env(ECO_CORNER); database copied unchanged"
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
  }
  puts "eco: $swapped cells one threshold-voltage step slower"
  eco_slack after
  set handle [open $::env(ECO_REPORT)/eco_hold_swaps_$::env(ECO_MODE)_$::env(ECO_CORNER).tsv w]
  puts $handle [join $swap_list "\n"]
  close $handle
  write_db $::env(ECO_OUT)
  puts "eco: written $::env(ECO_OUT)"
  exit
}

if {$::env(ECO_KIND) eq "setup"} {
  if {[sta::worst_slack_cmd max] >= 0} {
    puts "eco: no setup violation in $::env(ECO_MODE) at $::env(ECO_CORNER); database copied unchanged"
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
  }
  set share_limit [expr {[info exists ::env(ECO_SLVT_SHARE)] ? $::env(ECO_SLVT_SHARE) : 20.0}]
  set db [ord::get_db]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master - vt]} { continue }
    if {[[$inst getMaster] isFiller] || [string match TAPCELL* $master]} { continue }
    incr cells
    if {$vt eq "SL"} { incr slvt }
  }
  set swapped 0
  set swap_list {}
  for {set round 1} {$round <= 12} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} { break }
    set round_swaps 0
    set full 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master - base]} { continue }
        set target [$db findMaster ${base}_ASAP7_75t_SL]
        if {$target eq "NULL"} { continue }
        if {100.0 * ($slvt + 1) / $cells > $share_limit} { set full 1; break }
        lappend swap_list [join [list $name $master ${base}_ASAP7_75t_SL] "\t"]
        $inst swapMaster $target
        incr slvt
        incr round_swaps
      }
      if {$full} { break }
    }
    incr swapped $round_swaps
    puts [format "eco: round %d, %d failing endpoints, %d cells swapped, setup %s ps" $round [llength $ends] \
      $round_swaps [sta::format_time [sta::worst_slack_cmd max] 1]]
    if {$round_swaps == 0 || $full} { break }
  }
  puts [format "eco: %d cells swapped to SLVT, SLVT share %.2f%% of %d cells" $swapped [expr {100.0 * $slvt / $cells}] $cells]
  eco_slack after
  set handle [open $::env(ECO_REPORT)/eco_setup_swaps.tsv w]
  puts -nonewline $handle [join $swap_list "\n"]
  if {[llength $swap_list]} { puts $handle "" }
  close $handle
  write_db $::env(ECO_OUT)
  puts "eco: written $::env(ECO_OUT)"
  exit
}

# each signal net's pins and their places, to find the nets that the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before [dict create]
foreach net [signal_nets $block] { dict set before [$net getName] [net_signature $net] }
set placed_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getPlacementStatus]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# the flow's routing layers and capacities (platform and flow/grt_layers.tcl)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
source $::env(ECO_ROOT)/flow/grt_layers.tcl

# Slew on long wires. repair_design leaves load pins over the slew limit where its own wire model
# finds the net within the limit: on run r23's final database with sign-off's SS parasitics, of the 92
# pins over the limit, place33682/A read 505.9 ps at the end of a 181.7 um net (HPWL) whose driver,
# a BUFx3, switched in 155.0 ps, and 40 more were scan-enable pins of clock gates on nets of 118 to
# 179 um from a BUFx16f that switched in 24 to 32 ps: the wire, not the driver, makes the slew, and
# the extracted resistance (5.6 kOhm for place33682/A's net) is what the platform's estimate gives.
# Each net with a load pin over the limit by the SPEF gets one buffer halfway between its driver and
# the centre of those pins, which then drives them; both halves of the wire carry a quarter of the
# RC product. Clock nets are left to the tree.
proc slew_over_pins {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} { continue }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line - pin limit slew slack]} {
      error "eco: slew split: unparsed line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}
proc place_of_iterm {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc split_slew_nets {block} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set by_net [dict create]
  foreach name [slew_over_pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![string match *dbITerm $iterm] || ![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    dict lappend by_net [$net getName] [list $iterm $pin]
  }
  set inserted 0
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [place_of_iterm $iterm] } }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if {$driver eq {}} { puts "eco: slew split: net $net_name has no driver, left"; continue }
    set x 0.0; set y 0.0; set pins {}
    foreach load $loads {
      lassign $load iterm pin
      lassign [place_of_iterm $iterm] px py
      set x [expr {$x + $px}]; set y [expr {$y + $py}]
      lappend pins $pin
    }
    set n [llength $loads]
    set mx [expr {([lindex $driver 0] + $x / $n) / 2.0 / $dbu}]
    set my [expr {([lindex $driver 1] + $y / $n) / 2.0 / $dbu}]
    set cell [expr {$n > 4 ? "BUFx6f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
    set sta_net [get_nets -of_objects [lindex $pins 0]]
    # named here: without -buffer_name, insert_buffer with a single load pin stopped on signal 11 in
    # dbBlock::makeNewInstName (the tool appends a number to the names given)
    if {$n == 1} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $mx $my] \
        -buffer_name slew_split -net_name slew_split_net
    } else {
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins -location [list $mx $my] \
        -buffer_name slew_split -net_name slew_split_net
    }
    set new_driver {}
    foreach iterm [[[lindex [lindex $loads 0] 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set new_driver [[$iterm getInst] getName] }
    }
    if {![string match slew_split* $new_driver]} { error "eco: slew split: no buffer inserted on $net_name" }
    incr inserted
    puts [format "eco: slew split: %s, %d load pins over the limit, %s %s at %.1f %.1f um" $net_name $n $cell $new_driver $mx $my]
  }
  puts "eco: slew split: $inserted buffers"
}

remove_fillers
global_route -start_incremental

foreach step $steps {
  switch $step {
    design {
      # without margin (run r20 held the estimate 30% under the limit with the delay cells allowed;
      # which of the two made its buffers fail is not separated). The scan-enable tree is held constant
      # in every mode, and repair_design left its nets over the slew limit under that case analysis, while
      # sign-off measures them (run r21: 63 of the 126 pins over the slew limit at SS in func120 were
      # on scan_en's tree), so its case analysis is lifted for the repair.
      unset_case_analysis [get_ports scan_en]
      repair_design -verbose
      eco_slack "after repair_design"
      split_slew_nets $block
      # held at 0 again, in shift as well (see above)
      set_case_analysis 0 [get_ports scan_en]
    }
    setup { repair_timing -setup -skip_vt_swap -max_iterations 300 -verbose }
    hold {
      unset_dont_use $delay_cells
      repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
      set_dont_use $delay_cells
    }
  }
  eco_slack "after $step (parasitics of the nets it changed are estimates)"
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} { incr changed }
}
if {$changed == 0 && [llength [$block getInsts]] == [dict size $masters_before]} {
  puts "eco: $steps changed nothing in $::env(ECO_MODE) at $::env(ECO_CORNER); database copied unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}
puts "eco: $changed cells new or resized"

# only new and resized cells move (run r18's database: 16 resized cells overlapped their held
# neighbours when every cell that was there before was held)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "LOCKED" \
      && [dict get $placed_before $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets whose pins changed or moved lose their wires; the incremental global route gives them guides
set added 0
set touched 0
set changed_nets {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before $name]} { incr added; lappend changed_nets $name; continue }
  if {[dict get $before $name] ne [net_signature $net]} {
    lappend changed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
puts "eco: $added new nets, $touched nets with changed pins left without wires"
set handle [open $::env(ECO_STALE) a]
foreach name $changed_nets { puts $handle $name }
close $handle
source $::env(ECO_ROOT)/flow/supplies.tcl
global_route -end_incremental
write_db $::env(ECO_OUT)
puts "eco: written $::env(ECO_OUT) (not routed in detail: the route session follows)"
