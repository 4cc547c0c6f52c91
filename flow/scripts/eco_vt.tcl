# Timing ECO on a routed block by threshold voltage alone. A cell and its
# SLVT, LVT and RVT twins share one footprint and the same pin shapes, so
# every wire stays where it is and the extracted parasitics hold after the
# swap. Setup is repaired with faster twins, then hold with slower ones.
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

# a faster twin shortens hold paths too, so hold buffers and every cell on
# a path within hold_guard ps of a hold miss are left as they are while
# setup is repaired
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 20}]
set guarded 0
set guarded_cells {}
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
    lappend guarded_cells $inst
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

# hold: on each path that misses hold, from its endpoint back, the first
# cell whose slower twin leaves no setup miss through it. Path objects do
# not outlive a swap, so each pass notes its paths first, swaps one cell on
# each, and takes back the swaps that cost setup once the parasitics are
# read again
proc slower_twin {master} {
  if {[regsub {_SL$} $master {_L} slower] || [regsub {_L$} $master {_R} slower]} {
    return $slower
  }
  return ""
}

foreach inst $guarded_cells {
  unset_dont_touch $inst
}
set slowed 0
set refused [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] >= 0} {
      continue
    }
    # the points begin with the clock network, which is left alone; the
    # launching register is a candidate, since its clock-to-output counts
    set cells {}
    set data 0
    set startpoint [get_full_name [get_property $path startpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $startpoint} {
        set data 1
      }
      if {$data && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    lappend failing $cells
  }
  utl::info FLW 962 "hold pass $pass: [llength $failing] paths miss hold"
  set taken [dict create]
  foreach cells $failing {
    foreach name $cells {
      if {[dict exists $refused $name]} {
        continue
      }
      if {[dict exists $taken $name]} {
        break
      }
      set master [get_property [get_cells $name] ref_name]
      set slower [slower_twin $master]
      if {$slower eq "" || [llength [get_lib_cells -quiet $slower]] == 0} {
        continue
      }
      if {[replace_cell $name $slower]} {
        dict set taken $name $master
        break
      }
    }
  }
  if {[dict size $taken] == 0} {
    break
  }
  read_extracted

  set kept 0
  dict for {name master} $taken {
    set worst 0
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < 0} {
      replace_cell $name $master
      dict set refused $name 1
    } else {
      incr kept
    }
  }
  read_extracted
  incr slowed $kept
}
utl::info FLW 967 "hold: $slowed cells set to a slower twin"
vt_report "after slower twins"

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
