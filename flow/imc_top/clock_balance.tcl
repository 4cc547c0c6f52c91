# the tree builder takes the clock gates for macros and balances their CLK
# pins with the register leaves, so the registers behind a gate come late by
# the gate and its own subtree (80 to 125 ps). Late gates move to a new
# buffer on an earlier tree net nearby, early ones get delay buffers, and
# ungated leaves more than 40 ps late move the same way. Arrivals are taken
# at SS midway between early and late, as mean_clock_arrival takes them.
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set balance_block [ord::get_db_block]
set balance_tolerance [expr {[info exists ::env(CLOCK_BALANCE_TOLERANCE)] ? $::env(CLOCK_BALANCE_TOLERANCE) : 10.0}]
set balance_rounds 6
# a late gate takes its clock from a tree net whose driver lies within
# this many um; its CLK pin is then expected this many ps after the
# driver, and this many ps an um of the distance on top
set balance_radius 120.0
set balance_lead 20.0
set balance_wire_delay 0.3
# a leaf net whose registers come this many ps after the ungated mean is
# moved the same way, by its driver's input
set balance_leaf_late 40.0
set ::balance_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$::balance_master eq "NULL"} {
  utl::error FLW 1010 "no BUFx12f_ASAP7_75t_L for the clock gates' buffers"
}
set balance_port [$balance_block findBTerm clk]
if {$balance_port eq "NULL" || [$balance_port getNet] eq "NULL"} {
  utl::error FLW 1011 "no clock port clk with a net"
}
set balance_clock_net [$balance_port getNet]
set ::balance_index 0

# repair_clock_nets leaves wire buffers on the partitions, and the first
# legalization moves them off, which makes their nets far longer (a riser
# across a BNK came 45 ps later): the branches are measured once placed
detailed_placement
estimate_parasitics -placement

# the arrival of clk's rising edge at a pin, midway between early and late at SS, in ps
proc balance_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1013 "no pin $pin_name"
  }
  set late [clock_arrival $pin slow max]
  set early [clock_arrival $pin slow min]
  if {$late eq "" || $early eq ""} {
    utl::error FLW 1013 "no clock arrival at $pin_name at SS"
  }
  return [expr {($late + $early) / 2.0}]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock cells that pass one input to one output: buffers and inverters
proc balance_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [clock_flop $inst] || [regexp {^ICG} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the net at the top of a clock net's tree, through repeaters and clock gates
proc balance_top {net} {
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[balance_repeater $inst]} {
      set net [[balance_input $inst] getNet]
    } else {
      return $net
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc balance_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc balance_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# {branch {arrivals}}: the registers on clk's tree, each under its clock
# gate, or under root where it is behind none; those under root once more
# under "leaf" and their leaf net's driver
proc balance_measure {block clock_net} {
  sta::worst_slack_cmd max
  set branches {}
  foreach inst [$block getInsts] {
    if {![clock_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [balance_top $net] ne $clock_net} continue
    set branch [clock_branch $net]
    # the trunks' leaves are timed by clock_trunk_pad, against this mean
    if {$branch eq "root"} {
      set leaf "leaf [[[balance_driver $net] getInst] getName]"
      if {[dict exists $::clock_trunk_units $leaf]} continue
    }
    set arrival [balance_arrival "[$inst getName]/CLK"]
    dict lappend branches $branch $arrival
    if {$branch eq "root"} {
      dict lappend branches $leaf $arrival
    }
  }
  if {![dict exists $branches root]} {
    utl::error FLW 1014 "no register behind no clock gate on [$clock_net getName]"
  }
  return $branches
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# a new buffer between a net and one of its loads, at x y, named for its
# kind (tap or delay); its output net is returned
proc balance_buffer {block kind net load x y} {
  set buffer [odb::dbInst_create $block $::balance_master "clock_balance_${kind}_$::balance_index"]
  set new_net [odb::dbNet_create $block "clock_balance_$::balance_index"]
  incr ::balance_index
  $new_net setSigType CLOCK
  $load disconnect
  $load connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  balance_place $buffer $x $y
  return $new_net
}

# a buffer of this script's ahead of a load goes, and the load takes its input net
proc balance_unbuffer {load} {
  set net [$load getNet]
  set buffer [[balance_driver $net] getInst]
  set input [[$buffer findITerm A] getNet]
  $load disconnect
  $load connect $input
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# repeaters above a net that now drive nothing go, up the tree; the count is returned
proc balance_prune {net clock_net} {
  set removed 0
  while {$net ne $clock_net && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    set driver [balance_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![balance_repeater $inst]} break
    set input [[balance_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# the clock gates on clk's tree
set balance_gates {}
foreach inst [$balance_block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1012 "clock gate [$inst getName] has no clock net"
  }
  if {[balance_top $net] eq $balance_clock_net && ![dict exists $::clock_trunk_units [$inst getName]]} {
    lappend balance_gates [$inst getName]
  }
}
if {![llength $balance_gates]} {
  utl::error FLW 1012 "no clock gate on [$balance_clock_net getName]"
}

# the nets that a late gate may take its clock from: the tree's nets as
# the tree builder left them, each with its driver's arrival and place.
# Drivers that stand on a partition are left out, since a new buffer
# beside one would be legalized far off
set balance_blocks {}
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend balance_blocks [$inst getBBox]
  }
}
proc balance_on_block {inst blocks} {
  set box [$inst getBBox]
  foreach block_box $blocks {
    if {[$box xMax] > [$block_box xMin] && [$box xMin] < [$block_box xMax] \
        && [$box yMax] > [$block_box yMin] && [$box yMin] < [$block_box yMax]} {
      return 1
    }
  }
  return 0
}
sta::worst_slack_cmd max
set balance_taps {}
set level [list $balance_clock_net]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # the trunks run ahead of the root buffers, so none of their nets is offered
      if {![balance_repeater $inst] || [string match clock_trunk_* [$inst getName]]} continue
      set output [balance_output $inst]
      set out_net [$output getNet]
      lappend next $out_net
      if {[balance_on_block $inst $balance_blocks]} continue
      lassign [balance_center $inst] x y
      lappend balance_taps [list [$out_net getName] \
        [balance_arrival "[$inst getName]/[[$output getMTerm] getName]"] $x $y]
    }
  }
  set level $next
}
if {![llength $balance_taps]} {
  utl::error FLW 1015 "no buffer in the tree of [$balance_clock_net getName]"
}

set branches [balance_measure $balance_block $balance_clock_net]
set target [balance_mean [dict get $branches root]]
set balance_before $branches
utl::info FLW 1000 [format "%d registers behind no clock gate, mean %.1f ps at SS; %d clock gates, %d tree nets to take from" \
  [llength [dict get $branches root]] $target [llength $balance_gates] [llength $balance_taps]]

# the delay of one buffer ahead of a gate, in ps, learnt from each round's changes
set step 18.0
set padded {}
set padded_from {}
set stuck {}
set moves {}
set leads {}
set tap_buffers {}
# what each round moves: {name {instance pin}}, the gates by their CLK pins
# and the late leaves by their drivers' inputs
set units {}
foreach gate $balance_gates {
  dict set units $gate [list $gate CLK]
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set target [balance_mean [dict get $branches root]]
  dict for {key arrivals} $branches {
    if {![string match "leaf *" $key] || [dict exists $units $key] || [dict exists $::clock_trunk_units $key]} continue
    if {[balance_mean $arrivals] - $target <= $balance_leaf_late} continue
    set driver [$balance_block findInst [string range $key 5 end]]
    if {$driver eq "NULL" || ![balance_repeater $driver]} continue
    dict set units $key [list [$driver getName] [[[balance_input $driver] getMTerm] getName]]
  }
  set changes 0
  set pruned 0
  set steps {}
  dict for {gate added} $padded {
    set moved [expr {[balance_mean [dict get $branches $gate]] - [dict get $padded_from $gate]}]
    lappend steps [expr {$moved / $added}]
  }
  if {[llength $steps]} {
    set step [expr {min(40.0, max(8.0, [balance_mean $steps]))}]
  }
  set padded {}
  set padded_from {}
  foreach gate [dict keys $units] {
    if {![dict exists $branches $gate]} {
      utl::error FLW 1016 "no register behind $gate"
    }
    set mean [balance_mean [dict get $branches $gate]]
    set off [expr {$mean - $target}]
    if {abs($off) <= max($balance_tolerance, $step / 2.0)} continue
    lassign [dict get $units $gate] inst_name pin_name
    set inst [$balance_block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    set own [[[balance_output $inst] getNet] getName]
    lassign [balance_center $inst] gate_x gate_y
    set count [expr {max(1, round(abs($off) / $step))}]
    if {$off < 0} {
      # early: delay buffers ahead of its clock pin
      for {set index 0} {$index < $count} {incr index} {
        set net [balance_buffer $balance_block delay $net $pin $gate_x $gate_y]
      }
      dict set padded $gate $count
      dict set padded_from $gate $mean
      utl::info FLW 1001 [format "round %d: %s %.1f ps early, %d buffers ahead of its %s pin" $round $gate [expr {-$off}] $count $pin_name]
      incr changes
      continue
    }
    # late: first the delay buffers that this script gave it
    set removed 0
    while {$removed < $count \
           && [string match clock_balance_delay_* [[[balance_driver [$pin getNet]] getInst] getName]]} {
      balance_unbuffer $pin
      incr removed
    }
    if {$removed} {
      dict set padded $gate [expr {-$removed}]
      dict set padded_from $gate $mean
      utl::info FLW 1002 [format "round %d: %s %.1f ps late, %d of its delay buffers removed" $round $gate $off $removed]
      incr changes
      continue
    }
    # then a buffer on the tree net near it whose arrival, with the
    # buffer's delay and the wire's, comes closest to the wanted arrival
    # at its clock pin without passing it; once it has moved, that
    # estimate is corrected by what the move gave
    if {[dict exists $stuck $gate]} continue
    set clock_pin_arrival [balance_arrival $inst_name/$pin_name]
    set wanted [expr {$clock_pin_arrival - $off}]
    if {[dict exists $moves $gate]} {
      lassign [dict get $moves $gate] used_arrival used_distance
      dict set leads $gate [expr {$clock_pin_arrival - $used_arrival - $balance_wire_delay * $used_distance}]
    }
    set lead [expr {[dict exists $leads $gate] ? [dict get $leads $gate] : $balance_lead}]
    set best ""
    set earliest ""
    foreach tap $balance_taps {
      lassign $tap tap_name tap_arrival tap_x tap_y
      set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
      if {$distance > $balance_radius || $tap_name eq $own || [$balance_block findNet $tap_name] eq "NULL"} continue
      set estimate [expr {$tap_arrival + $lead + $balance_wire_delay * $distance}]
      if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
        set earliest [list $estimate $tap_name $tap_arrival $tap_x $tap_y $distance]
      }
      if {$estimate > $wanted} continue
      if {$best eq "" || $estimate > [lindex $best 0]} {
        set best [list $estimate $tap_name $tap_arrival $tap_x $tap_y $distance]
      }
    }
    if {$best eq ""} {
      if {$earliest eq "" || [lindex $earliest 0] > $clock_pin_arrival - $step} {
        dict set stuck $gate 1
        utl::warn FLW 1008 [format "round %d: %s %.1f ps late, and no tree net within %.0f um of it gives its %s pin less than %.1f ps" \
          $round $gate $off $balance_radius $pin_name [expr {$clock_pin_arrival - $step}]]
        continue
      }
      set best $earliest
    }
    lassign $best estimate tap_name tap_arrival tap_x tap_y distance
    set tap_net [$balance_block findNet $tap_name]
    set old_net [$pin getNet]
    # those that take the same tree net share its buffer, up to eight
    set shared ""
    if {[dict exists $tap_buffers $tap_name]} {
      set shared [$balance_block findNet [dict get $tap_buffers $tap_name]]
      if {$shared ne "NULL" && [llength [$shared getITerms]] < 9 && $shared ne $old_net} {
        $pin disconnect
        $pin connect $shared
      } else {
        set shared ""
      }
    }
    if {$shared eq ""} {
      $pin disconnect
      $pin connect $tap_net
      dict set tap_buffers $tap_name [[balance_buffer $balance_block tap $tap_net $pin [expr {$tap_x + 1.0}] $tap_y] getName]
    }
    incr pruned [balance_prune $old_net $balance_clock_net]
    dict set moves $gate [list $tap_arrival $distance]
    utl::info FLW 1003 [format "round %d: %s %.1f ps late, %s pin at %.1f ps moved to a buffer on %s (driver at %.1f ps, %.1f um away, %.1f ps expected)" \
      $round $gate $off $pin_name $clock_pin_arrival $tap_name $tap_arrival $distance $estimate]
    incr changes
  }
  if {$changes == 0} break
  detailed_placement
  estimate_parasitics -placement
  set branches [balance_measure $balance_block $balance_clock_net]
  set means {}
  foreach gate [dict keys $units] {
    lappend means [expr {[balance_mean [dict get $branches $gate]] - [balance_mean [dict get $branches root]]}]
  }
  utl::info FLW 1004 [format "round %d: %d gates and leaves changed, %d idle buffers removed; ungated mean %.1f ps, those moved %+.1f to %+.1f ps from it" \
    $round $changes $pruned [balance_mean [dict get $branches root]] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# the branches before and after, and those left out of tolerance
set left 0
set target [balance_mean [dict get $branches root]]
foreach gate [dict keys $units] {
  if {![dict exists $balance_before $gate]} continue
  set before [balance_mean [dict get $balance_before $gate]]
  set after [balance_mean [dict get $branches $gate]]
  utl::info FLW 1005 [format "%s: %d registers, %.1f ps before, %.1f ps after (%+.1f from the ungated mean)" \
    $gate [llength [dict get $branches $gate]] $before $after [expr {$after - $target}]]
  if {abs($after - $target) > max($balance_tolerance, $step / 2.0)} {
    incr left
  }
}
if {$left} {
  utl::warn FLW 1006 "$left of [dict size $units] gates and leaves left beyond [format %.1f [expr {max($balance_tolerance, $step / 2.0)}]] ps of the ungated mean"
}
set added 0
foreach inst [$balance_block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    incr added
  }
}
utl::info FLW 1007 [format "ungated mean %.1f ps before, %.1f ps after; %d buffers added" \
  [balance_mean [dict get $balance_before root]] $target $added]
