# the tree builder drives some leaf buffers from nets of a few hundred um,
# which routed far slower than estimated; they are cut into pieces first
repair_clock_nets -max_wire_length 60
detailed_placement
global_connect

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LEVEL_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the platform bars the delay cells (HB*), and without them hold repair
# runs out of buffers on the scan and port paths; they are freed for it alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set cells_before [llength [[ord::get_db_block] getInsts]]
# CTS_REPAIR_ARGS bound setup repair alone; hold repair runs after it
# without a cap, since a capped hold repair leaves scan and port inputs short
set repair_args {}
if {[info exists ::env(CTS_REPAIR_ARGS)]} {
  set repair_args $::env(CTS_REPAIR_ARGS)
}
repair_timing_helper -setup {*}$repair_args
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
global_connect
estimate_parasitics -placement
utl::info FLW 952 "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added by repair after the tree"
