source $::env(SPMM_ROOT)/grade/spares.tcl
source $::env(SPMM_ROOT)/flow/hooks/scan_stitch.tcl

# lane columns off again
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match lane_* [$region getName]]} continue
  set released 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  utl::info FLW 718 "[$region getName]: region removed, $released cells released"
  odb::dbRegion_destroy $region
}
