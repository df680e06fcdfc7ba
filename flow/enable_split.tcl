# Scan-enable nets of many loads, split by place.
# The scan-enable tree that repair_design builds from placement estimates gives single buffers up to a
# hundred clock-gate enable pins (run r38's tree step: net32472, 104 SE pins of the link FIFO's entry
# gate clones from one BUFx24 at 276.5, 60.6 um). Routed, such nets came out over the slew limit at SS
# (run r38 after the ECO's touch-up route: 113 SE pins of those clones, worst 443.9 ps against
# 320 ps), and each ECO round that buffered them again timed its new nets without wires and read them
# within the limit. Here every net of the tree that has clock-gate loads among more than
# lsr_enable_group loads is split into groups of at most that many, each group by place (halved
# across its longer side at the median until it is small enough) and driven by its own buffer at the
# group's centre; the net then drives the group buffers. Nets of scan registers alone stay as they
# are (none was over the limit in r38). scan_en is held constant in every sign-off mode, so the
# extra buffer is on no timed path.
# usage: source this file, then split_enable_nets BLOCK (after placement; the caller legalizes)

set ::lsr_enable_group 16
set ::lsr_enable_buffer BUFx4f_ASAP7_75t_R

proc enable_center {iterms} {
  set x 0.0; set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# groups of at most size loads, halved by place
proc enable_groups {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap p $points {lindex $p 1}]]
  set ys [lsort -integer [lmap p $points {lindex $p 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 0}]
  set high [lmap p [lrange $sorted $half end] {lindex $p 0}]
  return [concat [enable_groups $low $size] [enable_groups $high $size]]
}

# the nets of the tree: scan_en's port net and every net that a buffer or inverter on it drives
proc enable_tree_nets {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "enable_split: the block has no scan_en net" }
  set nets [list [$port getNet]]
  set seen [dict create [[$port getNet] getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
        set name [[$out getNet] getName]
        if {[dict exists $seen $name]} { continue }
        dict set seen $name 1
        lappend nets [$out getNet]
      }
    }
  }
  return $nets
}

proc split_enable_nets {block} {
  set master [[ord::get_db] findMaster $::lsr_enable_buffer]
  if {$master eq "NULL"} { error "enable_split: no master $::lsr_enable_buffer" }
  set nets [enable_tree_nets $block]
  set split 0
  set added 0
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] <= $::lsr_enable_group} { continue }
    set gates 0
    foreach iterm $loads { if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates } }
    if {$gates == 0} { continue }
    set index 0
    foreach group [enable_groups $loads $::lsr_enable_group] {
      set name "enable_split_[$net getId]_$index"
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_net"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      lassign [enable_center $group] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr index
      incr added
    }
    incr split
  }
  puts "enable_split: [llength $nets] nets in scan_en's tree, $split with clock-gate loads and more than $::lsr_enable_group loads split, $added buffers ($::lsr_enable_buffer) added"
}
