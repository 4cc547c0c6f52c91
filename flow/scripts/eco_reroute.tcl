# Timing ECO on the routed partition, second half: the repaired block,
# 5_4_eco.odb with no signal wires, is routed again as the route stages
# route it (the level's global route settings, then detailed routing with
# antenna repair and fill), to 6_1_fill.odb
source $::env(SCRIPTS_DIR)/load.tcl
set source 5_4_eco
load_design $source.odb $source.sdc
source_step_tcl PRE GLOBAL_ROUTE
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/${source}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/${source}_route.guide

source_step_tcl PRE DETAIL_ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/${source}_drc.rpt -verbose 1]
# a level may cap the passes (the router's own limit is 64)
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${source}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 971 "the ECO's route left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
