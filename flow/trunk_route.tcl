# Trunk routed ahead of every other net (specification, section Clock structure): root and riser,
# level A, the taps' inputs, the cfg and link runs and the scan_clk runs, on M6 and M7 with double
# spacing. The routers see only these nets: every other net is marked special for the two routes
# and set back after.
#
# The tree step routes the trunk, extracts it and trims against that SPEF, then removes the wires:
# wires kept through the step's repairs and hold cells lost their pin access (run r36: the detailed
# router stopped with DRT-0206, the drivers' pins not visited, on eight of the ten nets). Global
# routing routes the trunk again on the final placement (flow/grt_layers.tcl), before every other
# net, and gives it back its own guides after the main route.

proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[regexp {^(clk_core_root|clk_core_trunk(_west|_middle|_east)?|clk_cfg_(root|repeater)|clk_link_(root|repeater)|scan_clk_link_repeater[01])_net$} [$net getName]]} {
      lappend nets $net
    }
  }
  if {[llength $nets] < 8} { error "trunk_route: [llength $nets] trunk nets found" }
  return $nets
}

proc trunk_route {block nets report} {
  set rule [$block findNonDefaultRule clk_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clk_trunk -spacing {M6:M7 0.064} -width {M6:M7 0.032}
    set rule [$block findNonDefaultRule clk_trunk]
  }
  set hidden {}
  foreach net [$block getNets] {
    if {$net in $nets} {
      $net setNonDefaultRule $rule
      continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    $net setSpecial
    lappend hidden $net
  }
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -verbose
  set_routing_layers -signal M2-M7 -clock M2-M7
  # The tree step's route of the trunk leaves access points in the database, and the repairs after it
  # resize and add cells; with them kept, the global routing step's detailed route of the trunk
  # stopped on signal 11 in dbITerm::setAccessPoint as it wrote its own (placement of commit d348d56).
  foreach ap [$block getAccessPoints] { odb::dbAccessPoint_destroy $ap }
  detailed_route -output_drc $report -verbose 1
  foreach net $hidden { $net clearSpecial }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "trunk_route: [$net getName] has no wire" }
  }
  puts "trunk_route: [llength $nets] nets routed on M6 and M7, [llength $hidden] nets left for later"
}
