# the flow's own stage reroutes incrementally after the main route, which
# stops on kept congestion, and then loses the routes (EST-0005); this stage
# keeps the main route as it is for detailed routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 -format full_clock_expanded
source $::env(FLOW_SCRIPTS)/slack_util.tcl
write_slack_table $::env(REPORTS_DIR)/5_1_grt_slack.csv

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
