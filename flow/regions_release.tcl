# The placers read inclusive regions differently: global placement lets other cells into a region,
# detailed placement keeps them out, and it then failed on 3,066 such cells (DPL-0036, run r07). Once
# global placement has put the units in their regions the regions have done their work, so they are
# removed before legalization, and later legalizations move cells only locally.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr removed
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions_release: $removed placement groups and their regions removed"
