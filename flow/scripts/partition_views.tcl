source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# one corner a session: with several loaded, the fast view gets the slow
# corner's clock-to-output and hides hold misses at the top
set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  utl::error FLW 961 "views are written one corner a session, not for $corners"
}
set corner [lindex $corners 0]
set name $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(VIEW_ODB)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# write_timing_model counts the input drivers into every arc, so the
# constraints are read without their set_driving_cell
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
# the views are for mode func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_CONSTRAINTS)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# the top balances its tree against the partition's own, so the mean clock
# arrival at the partition's registers goes with each view, in ps
set latency [open $views/${name}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# abstract and netlist once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
}
