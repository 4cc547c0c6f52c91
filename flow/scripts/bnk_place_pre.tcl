# soft blockages over the pin channels between the memories keep global
# placement out of them. Filled with logic, the channels of the south row
# overflowed M5 and M3 where they open onto the bands, and the read paths
# detoured round them. Legalization and the repair after the tree may still
# put cells there, next to the memory pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]

# memory outlines and row bottoms
set outlines {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend row_bottoms [$box yMin]
  }
}
set row_bottoms [lsort -integer -unique $row_bottoms]

foreach row_bottom $row_bottoms {
  set row_top [expr {$row_bottom + $memory_height}]

  # columns of the row, with abutted memories merged
  set spans {}
  foreach outline $outlines {
    lassign $outline x0 x1 y0 y1
    if {$y0 >= $row_bottom && $y1 <= $row_top} {
      lappend spans [list $x0 $x1]
    }
  }
  set columns {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $columns] > 0 && [lindex $columns end 1] + $dbu >= [lindex $span 0]} {
      lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
    } else {
      lappend columns $span
    }
  }

  # one blockage per channel, the full height of the row
  for {set index 1} {$index < [llength $columns]} {incr index} {
    set x0 [lindex $columns [expr {$index - 1}] 1]
    set x1 [lindex $columns $index 0]
    set blockage [odb::dbBlockage_create $block $x0 $row_bottom $x1 $row_top]
    $blockage setSoft
    utl::info FLW 903 [format "channel blockage %.3f %.3f %.3f %.3f" \
      [expr {$x0 / double($dbu)}] [expr {$row_bottom / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$row_top / double($dbu)}]]
  }
}
