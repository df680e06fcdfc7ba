# divider on the root
# The tree builder hangs the divider's flop on a leaf of the core tree, so the whole cfg tree came
# after the core tree and the cfg registers took their clock about 500 ps after the core registers
# (hold misses of 600 ps on every path from core to cfg). Clocked from the mux output, beside it, the
# divider starts the cfg tree at the core tree's root.
set block [ord::get_db_block]
set select [$block findInst clock_mux.test_select.select]
set toggle [$block findInst clock_divider.toggle_flop]
set toggle_clock [$toggle findITerm CLK]
$toggle_clock disconnect
$toggle_clock connect [[$select findITerm Y] getNet]
$toggle setLocation {*}[$select getLocation]
$toggle setPlacementStatus PLACED

# the selects, firm through the tree step, may move again
foreach name {clock_mux.test_select.select clock_divider.test_select.select} {
  [$block findInst $name] setPlacementStatus PLACED
}

# scan chains by leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets count from the mean clock arrival, which only a built tree gives, so the constraints are
# read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LSR_FLOW_SDC)

# trunk routed and extracted, its cells fixed where they are
source [file join [file dirname [info script]] trunk_route.tcl]
set trunk_nets [trunk_nets $block]
set trunk_insts {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ni $trunk_insts} { lappend trunk_insts $inst }
  }
}
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }
trunk_route $block $trunk_nets $::env(REPORTS_DIR)/4_trunk_drc.rpt
set ::trunk_spef $::env(RESULTS_DIR)/4_trunk.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef -nets [lmap net $trunk_nets {$net getName}] $::trunk_spef
proc trunk_parasitics {} {
  estimate_parasitics -placement
  read_spef $::trunk_spef
}
trunk_parasitics

# taps and branches trimmed to the latest one
source [file join [file dirname [info script]] clock_trim.tcl]
trunk_parasitics

# The repairs below and every later stage leave the trunk and its buffers alone. The link select, a
# load of the scan_clk run, stays open to them, since its other inputs are data nets. The wires go
# until global routing routes the trunk again. The buffers join the supply nets first, because no
# later global_connect reaches a cell that is not to be touched (run r37: 18 trunk buffers without
# supply, and sign-off's IR drop check could not count their current). The parasitics are set up
# again after it, since repair_design stops on the state that global_connect leaves (EST-0104).
global_connect
trunk_parasitics
foreach net $trunk_nets {
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setDoNotTouch 1
}
foreach inst $trunk_insts {
  if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# Slew and capacitance repair on the nets that the tree step and the chain reordering left (run r13's
# sign-off, without it: slew over its limit at 146 pins, worst 1.622 ns at scan_out_gate_1/A against
# 0.32 ns, and capacitance over at 9 pins, worst 73.8 fF at link_fifo.read_gray[0] against 46.1 fF).
repair_design_helper

# scan-enable nets of many clock-gate pins split by place (flow/enable_split.tcl)
source [file join [file dirname [info script]] enable_split.tcl]
split_enable_nets $block
trunk_parasitics

# repair
# Setup repair is bounded, because clock-gate enables that the tree leaves short of time cannot be
# mended by sizing and would otherwise hold the step for hours.
repair_timing_helper -setup -max_iterations 300
# Hold is repaired after this step, one corner and one mode per session (flow/hold_repair.tcl).
detailed_placement
check_placement -verbose
global_connect
trunk_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
