source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_7_place_timing.rpt

# setup at the slow corner, with derates and uncertainty from the SDC
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report

# cell mix: Vt shares by count
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
  incr total
}
set vt_file [open $report a]
dict for {vt count} $counts {
  puts $vt_file [format "cells %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
puts $vt_file "cells total $total"
close $vt_file

# congestion from a global route of the placed cells, with the layer
# settings of the level's own global route stage where it has them; the
# clock is left out, since it has no tree yet and one net of 2,500 pins
# takes most of the run
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
  source $::env(FASTROUTE_TCL)
}
global_route -congestion_iterations 10 -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_7_place_congestion.rpt
