source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# the level's constraints resolved for one mode, with the port budgets'
# reference pins as the routed tree places them
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)

# the top's netlist goes with its first mode's constraints
if {[info exists ::env(VIEW_NETLIST)]} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)
}
