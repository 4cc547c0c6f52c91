source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/imc_top/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

repair_clock_nets -max_wire_length 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# own trunks to the registers north of the BNK row and risers beside it,
# then the gated branches, before the root delay and the partitions'
# branches take the top registers' mean as given
source $::env(PROJECT_ROOT)/flow/imc_top/clock_trunk.tcl
source $::env(PROJECT_ROOT)/flow/imc_top/clock_balance.tcl
clock_trunk_trim

# slow-corner arrival of a pin's rising clock edge, in ps
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 992 "no slow clock arrival at $pin_name"
  }
  return $found
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# each partition's mean register latency at SS, from its view
set partition_latency {}
foreach entry $::top_partition_clocks {
  lassign $entry inst_name
  set master [[[$block findInst $inst_name] getMaster] getName]
  set file_name $::env(TOP_VIEWS)/${master}_slow.latency
  if {![file exists $file_name]} {
    utl::error FLW 993 "no clock latency for $master at $file_name"
  }
  set channel [open $file_name]
  dict set partition_latency $inst_name [string trim [read $channel]]
  close $channel
}

# the clock port and the tree's first buffer
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# each partition gets a chain of buffers from the port to its pin, one
# every 60 um along the path, which runs north from the port across the
# south strip, then east or west in the channel under the BNK row
set channel_y [expr {$::env(TOP_SOUTH_STRIP) + [[[$block findInst u_sch] getMaster] getHeight] / double($dbu) \
  + $::env(TOP_CHANNEL) / 2.0}]
set branches {}
foreach entry $::top_partition_clocks {
  lassign $entry inst_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  if {$inst_name eq "u_sch"} {
    set corner_x $pin_x
    set corner_y [expr {$port_y + 2.0}]
  } else {
    set corner_x $port_x
    set corner_y $channel_y
  }
  # the first leg crosses SCH or the south strip without a stop
  set points [list [list $port_x [expr {$port_y + 1.0}]] [list $corner_x $corner_y]]
  set length [expr {abs($pin_x - $corner_x) + abs($pin_y - $corner_y)}]
  set steps [expr {max(1, int(ceil($length / 60.0)))}]
  for {set step 1} {$step < $steps} {incr step} {
    lappend points [list [expr {$corner_x + ($pin_x - $corner_x) * $step / $steps}] \
      [expr {$corner_y + ($pin_y - $corner_y) * $step / $steps}]]
  }
  set driver_net $port_net
  set buffers {}
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $buffer_master "${inst_name}_clock_buffer_$index"]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "${inst_name}_clock_$index"]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
    place_at $buffer {*}$point
    lappend buffers $buffer
    incr index
  }
  $pin connect $driver_net
  dict set branches $inst_name [dict create buffers $buffers point [lindex $points end]]
}
detailed_placement
estimate_parasitics -placement

# the target is the latest that any partition's registers or the trunks'
# registers can be clocked, which the top's own registers then match. The
# trunks' registers stay out of the top's mean until their delay buffers
# are in.
set top_latency [clock_trunk_ungated_mean]
set target [expr {max($top_latency, [clock_trunk_latest])}]
dict for {inst_name branch} $branches {
  set arrival [slow_arrival $inst_name/clk]
  set target [expr {max($target, $arrival + [dict get $partition_latency $inst_name])}]
}
utl::info FLW 994 [format "top register latency %.1f ps, target %.1f ps" $top_latency $target]

# the top's registers are delayed at the root by buffers between the port
# and the tree, until their mean latency comes within a buffer of the target
set root_loads {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {![string match *_clock_buffer_0 $name] && ![string match clock_trunk_* $name]} {
    lappend root_loads $iterm
  }
}
set root_index 0
while {$top_latency < $target - 10.0 && $root_index < 24} {
  set buffer [odb::dbInst_create $block $buffer_master "clock_root_buffer_$root_index"]
  set net [odb::dbNet_create $block "clock_root_$root_index"]
  $net setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  place_at $buffer $port_x [expr {$port_y + 1.0}]
  set root_loads [list [$buffer findITerm A]]
  detailed_placement
  estimate_parasitics -placement
  set top_latency [clock_trunk_ungated_mean]
  incr root_index
}
utl::info FLW 995 [format "%d root buffers, top register latency %.1f ps" $root_index $top_latency]

# each branch then gets delay buffers at its end until the partition's
# registers come within a buffer of the top's
dict for {inst_name branch} $branches {
  set pin [[$block findInst $inst_name] findITerm clk]
  set goal [expr {$top_latency - [dict get $partition_latency $inst_name]}]
  set arrival [slow_arrival $inst_name/clk]
  set index [llength [dict get $branch buffers]]
  while {$arrival < $goal - 10.0 && $index < 24} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master "${inst_name}_clock_buffer_$index"]
    set new_net [odb::dbNet_create $block "${inst_name}_clock_$index"]
    $new_net setSigType CLOCK
    $pin disconnect
    $pin connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    place_at $buffer {*}[dict get $branch point]
    detailed_placement
    estimate_parasitics -placement
    set arrival [slow_arrival $inst_name/clk]
    incr index
  }
  utl::info FLW 996 [format "%s: clock pin at %.1f ps for a goal of %.1f ps, registers at %.1f ps" \
    $inst_name $arrival $goal [expr {$arrival + [dict get $partition_latency $inst_name]}]]
}
clock_trunk_pad $top_latency
global_connect

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LEVEL_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report tree

# the platform bars the delay cells (HB*), and without them hold repair
# runs out of buffers on the scan and port paths; they are freed for it alone
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup {*}$::env(TOP_SETUP_REPAIR_ARGS)
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper -hold
} else {
  utl::warn FLW 997 "hold repair after the tree is left out (TOP_HOLD_REPAIR = 0)"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
global_connect
estimate_parasitics -placement
clock_report final
