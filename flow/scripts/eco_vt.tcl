# Timing ECO on a routed block by threshold voltage alone. A cell and its
# SLVT, LVT and RVT twins share one footprint and the same pin shapes, so
# every wire stays where it is and the extracted parasitics hold after the
# swap. Setup is repaired with faster twins.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_VT_SOURCE)
load_design $source.odb $source.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# swapping a master tells the global router of the change, and on a block
# read from disk without routes it crashes (addDirtyNet, signal 11); the
# guides of the block's last route give it routes
read_guides $::env(RESULTS_DIR)/$::env(ECO_VT_GUIDES)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_vt.spef

# a swap in this session takes the wires and parasitics off the nets at the
# cell, so the extracted parasitics are read again after every round
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_vt.spef
  }
}
read_extracted

proc vt_report {label} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  utl::info FLW 960 [format "%s: SLVT %d, LVT %d, RVT %d cells" $label \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

vt_report "routed"
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
source $::env(FLOW_SCRIPTS)/slack_util.tcl
write_slack_table $::env(REPORTS_DIR)/5_4_eco_vt_routed_slack.csv

# a faster twin shortens hold paths too, and hold is not repaired here, so
# hold buffers and every cell on a path within hold_guard ps of a hold miss
# are left as they are
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 20}]
set guarded 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match "*_ASAP7_75t_*" $master]} {
    continue
  }
  set keep [string match "HB*" $master]
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $output slack_min]
    if {$slack ne "INF" && $slack < $hold_guard} {
      set keep 1
    }
  }
  if {$keep} {
    set_dont_touch $inst
    incr guarded
  }
}
utl::info FLW 961 "$guarded cells within $hold_guard ps of a hold miss, or hold buffers, kept"

# repair's VT move also takes a cell of the same function from another
# family (HB4xp67 to BUFx4), whose pins lie elsewhere; that cell is put
# back
proc keep_families {masters_before} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$after ne $before && [regsub {_(SL|L|R)$} $after {}] ne [regsub {_(SL|L|R)$} $before {}]} {
      replace_cell $name $before
      incr restored
    }
  }
  utl::info FLW 966 "$restored cells of another family put back"
}

for {set round 0} {$round < 8} {incr round} {
  if {[sta::worst_slack_cmd max] * 1e12 >= $setup_margin} {
    break
  }
  # with these left on, repair also swapped commutative pins and sized
  # cells up, which the routed wires do not follow
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
  keep_families $masters_before
  read_extracted
  vt_report "after faster twins, round $round"
}

report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
write_slack_table $::env(REPORTS_DIR)/5_4_eco_vt_slack.csv

# the swaps go to a list, which eco_vt_apply.tcl applies to the routed
# block: in this session a swap takes the wires off the nets of its cell
# (1,343 nets at BNK's 582 swaps, found open at sign-off)
set changed 0
set swaps [open $::env(OBJECTS_DIR)/eco_vt_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$after ne $before} {
    puts $swaps "[$inst getName] $after"
    incr changed
  }
}
close $swaps
utl::info FLW 965 "$changed cells change threshold voltage"
