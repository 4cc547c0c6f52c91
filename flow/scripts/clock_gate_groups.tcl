# one clock gate per physical register group
#
# Synthesis gives each enable one gate, however far apart its registers are
# placed; the staging entries of a BNK bank spread over the whole block,
# so each gate drove a net of about 320 um that the tree could only buffer
# as one long branch. Each gate's registers are split here by location, and
# every group gets a copy of the gate (same clock, enable and test enable)
# at its centre. The first group keeps the original gate and net.

proc gate_group_split {sinks max_span max_sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count < 2 * $::gate_group_min || ($span_x + $span_y <= $max_span && $count <= $max_sinks)} {
    return [list $sinks]
  }

  # median cut across the longer side
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {$count / 2}]
  return [concat [gate_group_split [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_sinks] \
    [gate_group_split [lrange $sorted $half end] $max_span $max_sinks]]
}

proc gate_group_centre {block group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $group]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set ::gate_group_min 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_span [expr {$::env(CLOCK_GATE_GROUP_SPAN) * $dbu}]
set max_sinks $::env(CLOCK_GATE_GROUP_SINKS)

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set added 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] == 0} continue
  set groups [gate_group_split $sinks $max_span $max_sinks]

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gclk
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_group$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    lassign [gate_group_centre $block $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 960 "[llength $gates] clock gates, $added copies added for their register groups"

# the enables now reach several gates, and the copies stand on no site yet
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
