set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster $::env(BNK_MEMORY_CLOCK_BUFFER)]
set memory_lead [expr {$::env(BNK_MEMORY_CLOCK_LEAD) * 1e-12}]
set lead_corner $::env(BNK_MEMORY_CLOCK_CORNER)

# latency of a clock pin's rising edge at one corner, in seconds
proc bnk_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set found [$path arrival]
    }
  }
  $paths finish
  return $found
}

proc bnk_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc bnk_flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc bnk_latencies {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [bnk_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# the tree builder drives each clock gate's cluster buffers from one net of
# up to 320 um, which took 290 ps once routed against 35 ps estimated here.
# Those nets are cut into buffered pieces before anything is measured.
repair_clock_nets -max_wire_length 60

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_pins [bnk_flop_clock_pins]
set flop_latency [bnk_mean [bnk_latencies $flop_pins $lead_corner]]
set target [expr {$flop_latency - $memory_lead}]

# buffers of the ungated tree, with the arrival at each output at the lead's corner
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    sta::worst_slack_cmd max
    set arrival [bnk_arrival [sta::find_pin "[$inst getName]/Y"] $lead_corner]
    lappend tree [list [$output getNet] $x $y $arrival]
    lappend nets [$output getNet]
  }
}
utl::info FLW 942 [format "flop latency %.1f ps at %s, branch target %.1f ps, %d tree buffers" \
  [expr {$flop_latency * 1e12}] $lead_corner [expr {$target * 1e12}] [llength $tree]]

# each memory gets a buffer of its own on a nearby tree net whose arrival,
# plus the buffer, comes nearest the target. Nearby nets keep the branch as
# short as the tree's own, so that the lead scales with the tree between
# corners. The buffer stands beside the net's driver.
# first estimates of a branch buffer and its wire, in s and s/um, at each corner
set branch_delays {slow {45e-12 0.5e-12} fast {25e-12 0.3e-12}}
lassign [dict get $branch_delays $lead_corner] buffer_delay wire_delay
set ::bnk_branch [dict create buffer_delay $buffer_delay wire_delay $wire_delay reach 60.0 target $target dbu $dbu]
set memories {}
foreach entry $::bnk_memory_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend memories $inst_name $pin_name
}

# candidates within reach of a pin, or the nearest few if none is
proc bnk_candidates {tree x y} {
  dict with ::bnk_branch {}
  set near {}
  set all {}
  foreach candidate $tree {
    lassign $candidate net driver_x driver_y arrival
    if {$arrival eq ""} continue
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    lappend all [list $distance $estimate $candidate]
    if {$distance <= $reach} {
      lappend near [list $distance $estimate $candidate]
    }
  }
  if {[llength $near] < 4} {
    set near [lrange [lsort -real -index 0 $all] 0 3]
  }
  return $near
}

# the untried candidate whose corrected estimate comes nearest the target
proc bnk_pick {candidates offset tried} {
  set target [dict get $::bnk_branch target]
  set best ""
  set best_error 0
  foreach entry $candidates {
    lassign $entry distance estimate candidate
    if {[lindex $candidate 0] in $tried} continue
    set error [expr {abs($estimate + $offset - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $entry
      set best_error $error
    }
  }
  return $best
}

proc bnk_connect {buffer candidate} {
  lassign $candidate net driver_x driver_y
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
}

set branches {}
set index 0
dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] ok x y
  set branch_net [odb::dbNet_create $block "memory_clock_$index"]
  $branch_net setSigType CLOCK
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $branch_net
  }
  set buffer [odb::dbInst_create $block $branch_master "memory_clock_buffer_$index"]
  [$buffer findITerm Y] connect $branch_net
  set candidates [bnk_candidates $tree $x $y]
  dict set branches $inst_name [dict create buffer $buffer pin [lindex $pin_names 0] \
    candidates $candidates offset 0.0 tried {} current [bnk_pick $candidates 0.0 {}] best {} best_error 1.0]
  incr index
}

# a few rounds: each measures the current pick, keeps the best so far and
# corrects the estimate of the next by the error it measured
for {set round 0} {$round < 5} {incr round} {
  dict for {inst_name branch} $branches {
    set current [dict get $branch current]
    if {$current ne ""} {
      bnk_connect [dict get $branch buffer] [lindex $current 2]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set worst 0
  dict for {inst_name branch} $branches {
    set current [dict get $branch current]
    if {$current eq ""} continue
    set arrival [bnk_arrival [sta::find_pin "$inst_name/[dict get $branch pin]"] $lead_corner]
    set error [expr {$arrival - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) < [dict get $branch best_error]} {
      dict set branch best $current
      dict set branch best_error [expr {abs($error)}]
    }
    dict set branch offset [expr {$arrival - [lindex $current 1]}]
    dict lappend branch tried [lindex $current 2 0]
    if {[dict get $branch best_error] < 8e-12} {
      dict set branch current ""
    } else {
      dict set branch current [bnk_pick [dict get $branch candidates] [dict get $branch offset] [dict get $branch tried]]
    }
    dict set branches $inst_name $branch
  }
  utl::info FLW 943 [format "memory clock round %d: worst error %.1f ps" $round [expr {$worst * 1e12}]]
}
dict for {inst_name branch} $branches {
  bnk_connect [dict get $branch buffer] [lindex [dict get $branch best] 2]
  dict set branches $inst_name size $::env(BNK_MEMORY_CLOCK_BUFFER)
}

# the tree's steps are coarse, so the buffer's size trims what is left
foreach size {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $size]
  dict for {inst_name branch} $branches {
    if {[dict get $branch best_error] >= 8e-12} {
      [dict get $branch buffer] swapMaster $master
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {inst_name branch} $branches {
    if {[dict get $branch best_error] < 8e-12} continue
    set arrival [bnk_arrival [sta::find_pin "$inst_name/[dict get $branch pin]"] $lead_corner]
    if {abs($arrival - $target) < [dict get $branch best_error]} {
      dict set branches $inst_name best_error [expr {abs($arrival - $target)}]
      dict set branches $inst_name size $size
    }
  }
}
set worst 0
dict for {inst_name branch} $branches {
  [dict get $branch buffer] swapMaster [[ord::get_db] findMaster [dict get $branch size]]
  set worst [expr {max($worst, [dict get $branch best_error])}]
}
utl::info FLW 944 [format "memory clock branches sized: worst error %.1f ps" [expr {$worst * 1e12}]]
global_connect
detailed_placement

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LEVEL_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the platform bars every fractional drive, the delay cells too. Hold
# repair gets them back, since each gives about twice the delay of a
# BUFx2 and the port and scan paths need thousands otherwise.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set cells_before [llength [$block getInsts]]
# the repair's own cap is 20% of the cells in buffers; with the memory
# channels kept free of logic the tree is longer and hold needs more
if {[info exists ::env(CTS_REPAIR_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(CTS_REPAIR_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
global_connect
estimate_parasitics -placement
utl::info FLW 945 "[expr {[llength [$block getInsts]] - $cells_before}] cells added by repair after the tree"
