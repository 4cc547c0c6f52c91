# write registers at their pins
# Left free, the write registers of BNK 2 and BNK 3 sat beside the take
# registers, 60 to 120 um west of their pins, and their 1,024 data nets
# overflowed the block's upper middle at the global route (sch-flow-20).
# Each register that drives a write port is fixed near its pin for global
# placement only, at a third density so that its inverter and data select
# can sit beside it, and place_post.tcl releases it. At half density the
# north-east corner, where the registers of BNK 2's and BNK 3's four ports
# meet, was placed at 88% and its global route did not converge
# (sch-flow-25).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      return constant
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# rows by height, with their occupied site spans
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend rows [list $row_y $row_x [$row getSiteCount] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y0 [lindex $rows 0 0]
set site [lindex $rows 0 3]
set used [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend used $y [list [$box xMin] [$box xMax]]
  }
}

# nearest free x in a row for a span of width, or "" if none
proc free_x {spans row_x0 row_x1 target width site} {
  set best ""
  set starts [list $row_x0]
  foreach span $spans {
    lappend starts [lindex $span 1]
    lappend starts [expr {[lindex $span 0] - $width}]
  }
  lappend starts [expr {$row_x1 - $width}] $target
  foreach start $starts {
    set x [expr {$row_x0 + int(round(($start - $row_x0) / double($site))) * $site}]
    if {$x < $row_x0 || $x + $width > $row_x1} continue
    set clear 1
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

# targets inside the core next to each pin
set targets {}
set constants 0
foreach bterm [$block getBTerms] {
  if {![regexp {^b[0-3]_wr[01]_} [$bterm getName]]} continue
  set register [port_register $bterm]
  if {$register eq "constant"} {
    incr constants
    continue
  }
  if {$register eq ""} {
    utl::error FLW 950 "no register drives [$bterm getName]"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y - $row_height / 2))}]
  lappend targets [list $register $x $y]
}

# nearest legal place, each register holding three times its width
set fixed 0
foreach target $targets {
  lassign $target register target_x target_y
  set width [[$register getMaster] getWidth]
  set hold [expr {3 * $width}]
  set best ""
  set best_cost 0
  set nearby [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs([lindex $row 0] - $target_y)}] $row
  }]]
  foreach entry $nearby {
    lassign $entry dy row
    lassign $row row_y row_x sites site orient
    if {$best ne "" && $dy >= $best_cost} break
    set spans [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]
    set x [free_x $spans $row_x [expr {$row_x + $sites * $site}] \
      [expr {$target_x - $width / 2}] $hold $site]
    if {$x eq ""} continue
    set cost [expr {$dy + abs($x - $target_x + $width / 2)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list [expr {$x + $width / 2 / $site * $site}] $row_y $orient]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "no place near its pin for [$register getName]"
  }
  lassign $best x y orient
  dict lappend used $y [list [expr {$x - $width / 2 / $site * $site}] \
    [expr {$x - $width / 2 / $site * $site + $hold}]]
  $register setOrient $orient
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  incr fixed
}
utl::info FLW 952 "$fixed write registers fixed at their pins, $constants write port bits constant"
