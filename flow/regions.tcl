# Placement regions of the specification (section Floorplan): the link FIFO and the packer in the
# west region, the east register (race guard), sampler, coordinate unit, table control, scan counters,
# host slave and registers in the east region. Without them the placer drew the link FIFO and the
# packer into the spine over columns 0 and 1, where global routing then overflowed beside column 1's
# chain register (congestion report on the placed database of run r05). The regions are inclusive:
# their units must stay inside, other cells may enter. Their edges follow the banks' placement.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $unit)}]

set banks_west {}
set banks_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  lappend banks_west [$box xMin]
  lappend banks_east [$box xMax]
}
if {[llength $banks_west] != 16} {
  error "regions: expected 16 banks, found [llength $banks_west]"
}
set west_edge [expr {[tcl::mathfunc::min {*}$banks_west] - $halo}]
set east_edge [expr {[tcl::mathfunc::max {*}$banks_east] + $halo}]

proc lsr_region {block name x0 y0 x1 y1 prefixes} {
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} { error "regions: $name exists already" }
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  # the placers read a region's members from its group
  set group [odb::dbGroup_create $region ${name}_units]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set top [lindex [split [$inst getName] .] 0]
    if {[lsearch -exact $prefixes $top] < 0} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0} { error "regions: no cell for $name" }
  puts "regions: $count cells in the $name region, x [expr {$x0 / double([$block getDbUnitsPerMicron])}] to [expr {$x1 / double([$block getDbUnitsPerMicron])}] um"
}

lsr_region $block west [$core xMin] [$core yMin] $west_edge [$core yMax] \
  {link_fifo packer fifo_read_reset_sync fifo_write_reset_sync link_clock_select}
lsr_region $block east $east_edge [$core yMin] [$core xMax] [$core yMax] \
  {race_guard sampler coord coef_table regs axi_slave scan_timing cfg_reset_sync}
