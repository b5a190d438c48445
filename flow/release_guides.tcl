# Release the placement guides after global placement
#
# The guides of flow/unit_guides.tcl (regions named guide_*) only steer
# global placement. Left in the database, the legalizer would treat each as
# a fence and keep the clock and repair buffers, which join no group, out of
# it. The anchors of flow/anchors.tcl stay.

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {![string match guide_* [$group getName]]} {
    continue
  }
  set region [$group getRegion]
  set count [llength [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  puts "Released guide with $count instances"
  incr released
}
foreach region [$block getRegions] {
  if {[string match guide_* [$region getName]]} {
    error "release guides: region [$region getName] left"
  }
}
