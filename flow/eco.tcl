# Timing ECO on the routed database, one corner and one mode per session. Parasitics are extracted
# from the routed wires (OpenRCX with the platform's rules) and timing is repaired against one of
# sign-off's modes.
# - hold: buffers. The new cells are legalized with every other cell held in place. The wires of each
#   net whose pins changed, of the nets of the cells beside a new cell or in its run of abutting cells,
#   of the nets whose guides pass within ECO_GUIDE_MARGIN um (default 1) of one, and of the nets named
#   in ECO_EXTRA_NETS are removed; those nets are routed again (incremental global route, then
#   detailed route over the block), and fill is placed again.
# - setup: threshold-voltage swaps alone, which change no wire. OpenRCX's extraction drops the
#   detailed router's patch wires from the database in memory (run r15: sign-off then found 27,750
#   M2 minimum-area and 27,963 V1 enclosure violations on the database that this round had written).
#   The round therefore writes its swaps to a list (eco_setup_swaps.tsv), and a second session
#   without extraction (ECO_KIND=apply, ECO_SWAPS) applies them to the routed database as read.
# A round without violations copies the database unchanged.
# usage: openroad -exit -no_init -threads N flow/eco.tcl
#   env ECO_IN (routed database), ECO_OUT (database written), ECO_ROOT (project root),
#       ECO_CORNER (fast or slow), ECO_MODE (func120, func90 or shift), ECO_KIND (hold or setup),
#       ECO_REPORT (folder for the router's violation report, the SPEF and the list of rerouted nets),
#       ECO_GUIDE_MARGIN, ECO_EXTRA_NETS (optional)

foreach name {ECO_IN ECO_OUT ECO_ROOT ECO_CORNER ECO_MODE ECO_KIND ECO_REPORT} {
  if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
if {[lsearch {hold setup apply} $::env(ECO_KIND)] < 0} { error "eco: ECO_KIND is $::env(ECO_KIND)" }

# the setup round's swaps, applied to the database as read (no extraction in this session)
if {$::env(ECO_KIND) eq "apply"} {
  if {![info exists ::env(ECO_SWAPS)] || ![file exists $::env(ECO_SWAPS)]} { error "eco: no swap list ECO_SWAPS" }
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set applied 0
  set handle [open $::env(ECO_SWAPS)]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: apply: no instance $name" }
    if {[[$inst getMaster] getName] ne $from} { error "eco: apply: $name is [[$inst getMaster] getName], not $from" }
    set target [$db findMaster $to]
    if {$target eq "NULL"} { error "eco: apply: no master $to" }
    $inst swapMaster $target
    incr applied
  }
  close $handle
  write_db $::env(ECO_OUT)
  puts "eco: $applied swaps applied to $::env(ECO_IN), written $::env(ECO_OUT)"
  exit
}
set platform /opt/orfs/flow/platforms/asap7
set tag [dict get {slow SS fast FF} $::env(ECO_CORNER)]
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
set ::clock_tree_built 1
read_sdc $::env(ECO_ROOT)/constraints/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc eco_extract {label} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(ECO_REPORT)/eco_$::env(ECO_KIND)_$label.spef
  write_spef $spef
  read_spef $spef
}
proc eco_slack {label} {
  puts [format "eco: %s %s at %s %s: setup %s ps (TNS %s ps), hold %s ps (TNS %s ps)" \
    $::env(ECO_MODE) $::env(ECO_CORNER) $label $::env(ECO_KIND) \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
}
set block [ord::get_db_block]
eco_extract before
eco_slack before
set kind [dict get {hold min setup max} $::env(ECO_KIND)]
if {[sta::worst_slack_cmd $kind] >= 0} {
  puts "eco: no $::env(ECO_KIND) violation in $::env(ECO_MODE) at $::env(ECO_CORNER); database copied unchanged"
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# Setup: threshold-voltage swaps alone. The flavors of a cell share their outline and pins, so the
# wires and the extracted parasitics stay as they are; only the GDS is streamed again. The swaps are
# made here rather than by repair_timing, whose swap crashed in the global router's callback on
# run r13's routed database (signal 11 in dbInst::swapMaster). Each round takes every cell of every
# failing path to its SLVT flavor, up to ECO_SLVT_SHARE percent of the cells in SLVT (default 20).
if {$::env(ECO_KIND) eq "setup"} {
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
  set swaps_file $::env(ECO_REPORT)/eco_setup_swaps.tsv
  set handle [open $swaps_file w]
  puts -nonewline $handle [join $swap_list "\n"]
  if {[llength $swap_list]} { puts $handle "" }
  close $handle
  # a session of its own applies them to the database as read, with its patch wires
  set ::env(ECO_KIND) apply
  set ::env(ECO_SWAPS) $swaps_file
  puts [exec openroad -exit -no_init -threads 1 $::env(ECO_ROOT)/flow/eco.tcl 2>@1]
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
set before [dict create]
foreach net [signal_nets $block] { dict set before [$net getName] [net_signature $net] }
set placed_before [dict create]
foreach inst [$block getInsts] { dict set placed_before [$inst getName] [$inst getPlacementStatus] }

# the flow's routing layers and capacities (platform and flow/grt_layers.tcl)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
source $::env(ECO_ROOT)/flow/grt_layers.tcl

# each net's global-route guides, to find the nets that the incremental global route moves
proc guide_signature {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
  return [lsort $guides]
}
set guides_before [dict create]
foreach net [signal_nets $block] { dict set guides_before [$net getName] [guide_signature $net] }

remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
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

set touched 0
set touched_names {}
# Cells that are new or have moved take pin access and tracks from their neighbours. The router
# chooses the pins' access points along each run of abutting cells in a row, so the nets of every
# cell in the same run as a new or moved cell, and of the cells within 0.3 um of it (the rows above
# and below), are routed again as well; otherwise the router finds pins no longer reached by their
# old wires (checkConnectivity, DRT-0206), as on a trial block.
set margin [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
set moved [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} { dict set moved [$inst getName] $inst }
}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [net_signature $net]} {
    foreach iterm [$net getITerms] { dict set moved [[$iterm getInst] getName] [$iterm getInst] }
  }
}
# runs of abutting cells, row by row
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set run_of [dict create]
set runs [dict create]
set run_id 0
dict for {y cells} $rows {
  set right -1
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {$x0 > $right} { incr run_id }
    if {$x1 > $right} { set right $x1 }
    dict set run_of [$inst getName] $run_id
    dict lappend runs $run_id $inst
  }
}
set bin 10000
set grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set affected [dict create]
dict for {name inst} $moved {
  if {[dict exists $run_of $name]} {
    foreach other [dict get $runs [dict get $run_of $name]] { dict set affected [$other getName] $other }
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]; set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]; set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $grid "$bx,$by"]} { continue }
      foreach other [dict get $grid "$bx,$by"] {
        set ob [$other getBBox]
        if {[$ob xMax] < $x0 || [$ob xMin] > $x1 || [$ob yMax] < $y0 || [$ob yMin] > $y1} { continue }
        dict set affected [$other getName] $other
      }
    }
  }
}
set neighbour_nets [dict create]
dict for {name inst} $affected {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    dict set neighbour_nets [$net getName] $net
  }
}
# nets whose guides pass over a new or moved cell (within ECO_GUIDE_MARGIN um)
set guide_margin [expr {int([expr {[info exists ::env(ECO_GUIDE_MARGIN)] ? $::env(ECO_GUIDE_MARGIN) : 1.0}] * [$block getDbUnitsPerMicron])}]
set boxes {}
dict for {name inst} $moved {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $guide_margin}] [expr {[$box yMin] - $guide_margin}] \
                      [expr {[$box xMax] + $guide_margin}] [expr {[$box yMax] + $guide_margin}]]
}
set gbin 20000
set box_grid [dict create]
foreach b $boxes {
  lassign $b x0 y0 x1 y1
  for {set bx [expr {$x0 / $gbin}]} {$bx <= $x1 / $gbin} {incr bx} {
    for {set by [expr {$y0 / $gbin}]} {$by <= $y1 / $gbin} {incr by} { dict lappend box_grid "$bx,$by" $b }
  }
}
foreach net [signal_nets $block] {
  if {[dict exists $neighbour_nets [$net getName]]} { continue }
  set hit 0
  foreach guide [$net getGuides] {
    set g [$guide getBox]
    set gx0 [$g xMin]; set gy0 [$g yMin]; set gx1 [$g xMax]; set gy1 [$g yMax]
    for {set bx [expr {$gx0 / $gbin}]} {!$hit && $bx <= $gx1 / $gbin} {incr bx} {
      for {set by [expr {$gy0 / $gbin}]} {!$hit && $by <= $gy1 / $gbin} {incr by} {
        if {![dict exists $box_grid "$bx,$by"]} { continue }
        foreach b [dict get $box_grid "$bx,$by"] {
          lassign $b x0 y0 x1 y1
          if {$gx1 >= $x0 && $gx0 <= $x1 && $gy1 >= $y0 && $gy0 <= $y1} { set hit 1; break }
        }
      }
    }
    if {$hit} { break }
  }
  if {$hit} { dict set neighbour_nets [$net getName] $net }
}
# nets that an earlier attempt's detailed route left unconnected (ECO_EXTRA_NETS, one name a line)
if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
  set extra_file [open $::env(ECO_EXTRA_NETS)]
  foreach name [split [read $extra_file] \n] {
    set name [string trim $name]
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "eco: net $name of $::env(ECO_EXTRA_NETS) not found" }
    dict set neighbour_nets $name $net
  }
  close $extra_file
}
set neighbours 0
dict for {name net} $neighbour_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr neighbours }
}
puts "eco: [dict size $moved] new or moved cells, [dict size $affected] cells beside them; wires of $neighbours nets removed"
set added 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before $name]} { incr added; continue }
  if {[dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
    lappend touched_names $name
  }
}
puts "eco: $added new nets, $touched nets with changed pins rerouted"
set names_file [open $::env(ECO_REPORT)/eco_$::env(ECO_KIND)_nets.txt w]
puts $names_file [join $touched_names \n]
close $names_file
source $::env(ECO_ROOT)/flow/supplies.tcl
global_route -end_incremental
# Incremental global routing also gives new guides to nets that cross the cells it made busier; their
# old wires would then lie outside their guides, so they are routed again too.
set moved_guides 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $guides_before $name]} { continue }
  if {[dict get $guides_before $name] ne [guide_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr moved_guides }
  }
}
puts "eco: wires of $moved_guides more nets whose guides changed removed"
detailed_route -output_drc $::env(ECO_REPORT)/eco_drc.rpt -verbose 1
set fillers {}
foreach t {FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_} {
  foreach vt {R L SL} { lappend fillers $t$vt }
}
filler_placement $fillers
check_placement -verbose
source $::env(ECO_ROOT)/flow/supplies.tcl

eco_extract after
eco_slack after
write_db $::env(ECO_OUT)
puts "eco: written $::env(ECO_OUT)"
