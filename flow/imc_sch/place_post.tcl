# release the write registers fixed at their pins, so that repair and
# legalization may move them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 953 "$released write registers released"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
