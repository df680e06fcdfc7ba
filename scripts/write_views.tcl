# Hand-off views of the final database, one kind (and for timing one corner) per session.
# usage: openroad -exit -no_init -threads 4 scripts/write_views.tcl
#   env VIEW_KIND  lef | lib | pins
#       VIEW_ODB   final database
#       VIEW_OUT   output file
#       VIEW_SDC   mode constraints (lib only); set_driving_cell on clock ports is left out
#       VIEW_SPEF  parasitics (lib only)
#       VIEW_CORNER slow | fast (lib only)

proc fail {message} {
  puts "write_views: FAIL: $message"
  exit 2
}
foreach name {VIEW_KIND VIEW_ODB VIEW_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(VIEW_ODB)]} { fail "missing $::env(VIEW_ODB)" }
set kind $::env(VIEW_KIND)
file mkdir [file dirname $::env(VIEW_OUT)]

if {$kind eq "lib"} {
  foreach name {VIEW_SDC VIEW_SPEF VIEW_CORNER} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  if {![file exists $::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SDC)]} {
    fail "missing $::env(VIEW_SPEF) or $::env(VIEW_SDC)"
  }
  # one corner's Liberty only: with both loaded, the fast view takes the slow clock-to-output
  set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
  set libraries {}
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    foreach vt {LVT RVT SLVT} {
      lappend libraries $platform/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}${suffix}
    }
  }
  foreach library $libraries {
    if {![file exists $library]} { error "write_views: FAIL: missing $library" }
    read_liberty $library
  }
  read_liberty $platform/fakeram7_256x256.lib
  read_liberty $platform/fakeram7_128x64.lib
}

read_db $::env(VIEW_ODB)

switch $kind {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  pins {
    # pin order along each edge: name, edge, layer, centre in um, sorted west to east or south to north
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
          set layer [[$box getTechLayer] getName]
          set width [expr {[$die xMax] / double($unit)}]
          set height [expr {[$die yMax] / double($unit)}]
          set edge [expr {$y < 1 ? "south" : ($y > $height - 1 ? "north" : ($x < 1 ? "west" : "east"))}]
          set along [expr {$edge in {south north} ? $x : $y}]
          lappend rows [list $edge $along [$bterm getName] $layer $x $y]
        }
      }
    }
    if {[llength $rows] == 0} { fail "no pins" }
    set out [open $::env(VIEW_OUT) w]
    puts $out "# pin order of the final database, written by scripts/write_views.tcl"
    puts $out "edge,order,pin,layer,x_um,y_um"
    foreach edge {west south east north} {
      set order 0
      foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row e along name layer x y
        puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge [incr order] $name $layer $x $y]
      }
    }
    close $out
  }
  lib {
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    set text [read [set in [open $::env(VIEW_SDC)]]]
    close $in
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
      if {[regexp {^\s*set_driving_cell\y.*\m(clk_a|clk_b|clk_link|scan_clk)\M} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} { fail "no set_driving_cell on the clock ports found in $::env(VIEW_SDC)" }
    set sdc [file rootname $::env(VIEW_OUT)].view.sdc
    set out [open $sdc w]
    puts $out [join $kept \n]
    close $out
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name lsr_$::env(VIEW_CORNER) $::env(VIEW_OUT)
  }
  default {
    fail "unknown VIEW_KIND $kind"
  }
}
if {![file exists $::env(VIEW_OUT)] || [file size $::env(VIEW_OUT)] == 0} { fail "nothing written to $::env(VIEW_OUT)" }
puts "write_views: $kind written to $::env(VIEW_OUT)"
