# Hold repair after the tree, one corner per session, in sign-off's own modes.
# The tree step's session holds both corners, which gives the divided cfg clock the slow corner's
# latency up to its divider at the fast one too, and its constraints leave test_mode free, which also
# times capture paths on scan_clk. Repaired there, 2,767 failing endpoints took 13,320 buffers and
# stopped the step (RSZ-0060, run r06). Here one corner alone is loaded, and hold is repaired against
# one of sign-off's modes. The flow runs func120 at the fast corner and then at the slow one: func120
# times the scan inputs on the shared trees as well. A second pass in shift constraints (run r08) put 2,232 buffers on the
# functional inputs of the cfg registers, which shift mode does not use, in chains of up to 80 that
# cost func120 2.2 ns of setup at SS.
# usage: openroad -exit -no_init -threads 8 flow/hold_repair.tcl
#   env HOLD_ODB (database, rewritten in place), HOLD_ROOT (project root), HOLD_CORNER (fast or slow),
#       HOLD_MODE (func120, func90 or shift)

foreach name {HOLD_ODB HOLD_ROOT HOLD_CORNER HOLD_MODE} {
  if {![info exists ::env($name)]} { error "hold_repair: $name is not set" }
}
set platform /opt/orfs/flow/platforms/asap7
set tag [dict get {slow SS fast FF} $::env(HOLD_CORNER)]
set libraries {}
foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}${suffix}
  }
}
foreach library $libraries {
  if {![file exists $library]} { error "hold_repair: missing $library" }
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(HOLD_ODB)
source $platform/setRC.tcl
# the tree is routed mostly on M5 (as in the tree step)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the platform's *xp* bar. Hold repair may use
# them: each gives several buffers' delay in one site, so fewer cells crowd the banks' pin edges (run
# r14: 6,189 hold buffers at FF from the buffer list alone, and global routing overflowed there).
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set lsr_before [llength [[ord::get_db_block] getInsts]]
# macro input pins on drivers of their own, so that the hold cells serve them alone (each session
# copies what is shared at its start; after the first, only what an earlier session's cells left)
source $::env(HOLD_ROOT)/flow/macro_pin_drivers.tcl
split_macro_pin_drivers [ord::get_db_block]

set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
# The SDC places the port budgets at the clock's mean arrival (at_mean_arrival), measured when it is
# read; sign-off reads its parasitics first, so the estimate comes ahead of the SDC here too, and again
# after it, once the clock nets are known (run r23: the ECO, reading its SDC without parasitics, put
# the shift inputs' budget at 270.0 ps where sign-off put it at 245.6 ps).
estimate_parasitics -placement
read_sdc $::env(HOLD_ROOT)/constraints/$mode.sdc
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with shift's scan_en at 1 every
# register and macro behind a clock gate goes untimed here, while sign-off times them (run r19: this
# session read +3.0 ps at FF in shift where sign-off read -31.6 ps over 118 endpoints; with scan_en
# held at 0 it reads sign-off's -31.58 ps on sign-off's worst path). In shift, scan_en is therefore
# held at 0: test_mode still puts every register on scan_clk, and the scan inputs' hold arcs are timed
# as well as the functional ones, as sign-off times them.
if {$mode eq "shift"} { set_case_analysis 0 [get_ports scan_en] }
estimate_parasitics -placement
# the routed trunk's own parasitics, as the tree step's trim read them
read_spef [file join [file dirname $::env(HOLD_ODB)] 4_trunk.spef]
if {$mode eq "shift"} { source $::env(HOLD_ROOT)/flow/shift_budgets.tcl }
puts "hold_repair: $mode at $::env(HOLD_CORNER) before: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
puts "hold_repair: $mode at $::env(HOLD_CORNER) after: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
set lsr_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { dict incr lsr_masters [[$inst getMaster] getName] }
}
puts "hold_repair: [expr {[llength [[ord::get_db_block] getInsts]] - $lsr_before}] cells added; hold cells in the database by master: $lsr_masters"

# the tree step's legalizer window (cts_setup.tcl)
detailed_placement -max_displacement {300 150}
check_placement -verbose
source $::env(HOLD_ROOT)/flow/supplies.tcl
write_db $::env(HOLD_ODB)
puts "hold_repair: written $::env(HOLD_ODB)"
