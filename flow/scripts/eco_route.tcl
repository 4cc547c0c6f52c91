# Putting back only the changed nets failed: an incremental global route on
# a database read from disk holds no routes (GRT-0703), gave no guides to
# the nets that repair made, and detailed routing over the kept wires
# opened with 918,893 violations. So every signal wire goes, and
# eco_reroute.tcl routes the block again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# the level's layer adjustments and clock net rules, as its global route
# stage reads them
source_step_tcl PRE GLOBAL_ROUTE
set_propagated_clock [all_clocks]
# the flow's stages bar these cells each for itself; without it, repair
# took weak delay cells (HB1xp67) as wire buffers, and one drove a 28 fF
# net at 658 ps of slew
set_dont_use $::env(DONT_USE_CELLS)

# nets that repair makes have no extracted figures, and are timed as
# unloaded wires until the route again, hence the setup margin
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
# sign-off holds port registers within 5% of the period of their mean
# clock arrival (47.15 ps at SS); the ECO moves those beyond this, in ps
set port_tolerance [expr {[info exists ::env(ECO_PORT_TOLERANCE)] ? $::env(ECO_PORT_TOLERANCE) : 35}]
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/clock_util.tcl

proc eco_report {label} {
  puts "ECO $label"
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# routed parasitics: the flow's own extraction, as the final report runs it
define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # repair takes the extracted figures alone: with placement estimates
  # read underneath them, repair_design stops with EST-0104
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# port registers that the tree clocks more than tolerance ps from their
# mean at SS move to the nearest leaf net of their own clock branch (never
# across a clock gate) whose registers arrive within half of that of the
# mean, with under 32 sinks, within 50 um. An arrival is taken midway
# between early and late, as sign-off takes it.
proc eco_arrival {pin} {
  return [expr {([clock_arrival $pin slow max] + [clock_arrival $pin slow min]) / 2.0}]
}

proc eco_port_clocks {block tolerance} {
  set dbu [$block getDbUnitsPerMicron]
  set ports [port_flops $block]
  set arrivals [dict create]
  dict for {name inst} $ports {
    dict set arrivals $name [eco_arrival [clock_pin $inst]]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  # leaf nets: the clock nets that reach register clock pins
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![clock_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] [eco_arrival [clock_pin $inst]]
  }
  set moved 0
  set left 0
  set sources [dict create]
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $tolerance} continue
    set inst [dict get $ports $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set branch [clock_branch $net]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set best ""
    set best_distance [expr {50.0 * $dbu}]
    dict for {leaf leaf_arrivals} $leaves {
      if {$leaf eq [$net getName] || [llength $leaf_arrivals] >= 32} continue
      set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
      if {abs($leaf_mean - $mean) > $tolerance / 2.0} continue
      set leaf_net [$block findNet $leaf]
      set driver ""
      foreach pin [$leaf_net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq ""} continue
      set distance [expr {abs(([[$driver getBBox] xMin] + [[$driver getBBox] xMax] - $x0 - $x1) / 2.0) + \
                          abs(([[$driver getBBox] yMin] + [[$driver getBBox] yMax] - $y0 - $y1) / 2.0)}]
      if {$distance >= $best_distance} continue
      if {[clock_branch $leaf_net] ne $branch} continue
      set best $leaf_net
      set best_distance $distance
    }
    if {$best eq ""} {
      incr left
      utl::warn FLW 972 [format "port register %s at %.1f ps (mean %.1f): no leaf of its branch nearby" $name $arrival $mean]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict lappend leaves [$best getName] $mean
    dict set sources [$net getName] 1
    incr moved
    utl::info FLW 973 [format "port register %s at %.1f ps (mean %.1f) moved from %s to %s, %.1f um away" \
      $name $arrival $mean [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  # a leaf left without registers goes, with its buffer: the router
  # takes no net that has a driver alone (DRT-0222)
  set removed 0
  dict for {name unused} $sources {
    set net [$block findNet $name]
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne ""} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 974 [format "%d port registers, mean %.1f ps at SS; %d moved to another leaf, %d left; %d emptied leaves removed" \
    [dict size $ports] $mean $moved $left $removed]
}

eco_extract $::env(OBJECTS_DIR)/eco_routed.spef
eco_report "routed, before repair"
source $::env(FLOW_SCRIPTS)/slack_util.tcl
write_slack_table $::env(REPORTS_DIR)/5_4_eco_routed_slack.csv

remove_fillers
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [dict size $insts_before]

source $::env(FLOW_SCRIPTS)/hold_cleanup.tcl
eco_port_clocks $block $port_tolerance
remove_spare_hold_buffers $hold_margin $setup_margin
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# the platform bars the delay cells, which hold repair needs
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
eco_report "after repair, changed nets unextracted"

# legalize the new and resized cells alone: the others are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} { continue }
  if {[dict get $insts_before $name] ne [[$inst getMaster] getName]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr wires
}
utl::info FLW 970 "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added; wires of $wires nets removed for the route again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
