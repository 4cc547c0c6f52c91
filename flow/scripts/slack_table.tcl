# worst setup and hold slack of every timing endpoint, with the parasitics
# of one stage: placement or global route estimates, or extracted SPEF;
# the tables of two stages are compared by scripts/slack_compare.py
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
set ::clock_tree_built [expr {$::env(SLACK_SOURCE) ne "ideal"}]
read_sdc $::env(LEVEL_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

switch $::env(SLACK_SOURCE) {
  ideal -
  placement {
    estimate_parasitics -placement
  }
  global_route {
    read_guides $::env(SLACK_GUIDES)
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SLACK_SPEF)
    }
  }
  default {
    utl::error FLW 980 "unknown SLACK_SOURCE $::env(SLACK_SOURCE)"
  }
}

set endpoints [concat [all_registers -data_pins] [all_outputs]]
set table [open $::env(SLACK_TABLE) w]
puts $table "endpoint,setup_ps,hold_ps"
set written 0
foreach pin $endpoints {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" && $hold eq "INF"} continue
  puts $table [format "%s,%s,%s" [get_full_name $pin] $setup $hold]
  incr written
}
close $table
utl::info FLW 981 "$written endpoints written to $::env(SLACK_TABLE)"
