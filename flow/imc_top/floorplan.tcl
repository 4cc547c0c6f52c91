set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set bnk_master [$db findMaster imc_bnk]
set sch_master [$db findMaster imc_sch]
set bnk_width [expr {[$bnk_master getWidth] / double($dbu)}]
set bnk_height [expr {[$bnk_master getHeight] / double($dbu)}]
set sch_width [expr {[$sch_master getWidth] / double($dbu)}]
set sch_height [expr {[$sch_master getHeight] / double($dbu)}]

# BNK row, abutted in R0, neighbours pin to pin. Each copy's pins must
# meet the top's tracks, so the BNK width is a multiple of 0.432 um, the
# least common multiple of the site (0.054) and the vertical tracks (M3
# 0.036, M5 0.048): at 130 um the second and third copies' clock pins, 24 nm
# wide on M5, lay between tracks and the router found no access point
# (DRT-0073), and 32 nm gaps between the copies left the header bus, which
# crosses from pin to pin, with 9,469 violations on M6 and M7.
set west_strip $::env(TOP_WEST_STRIP)
set south_strip $::env(TOP_SOUTH_STRIP)
set channel $::env(TOP_CHANNEL)
set bnk_y [expr {$south_strip + $sch_height + $channel}]
set bnk_grid [expr {round($bnk_width * $dbu) % round(0.432 * $dbu)}]
if {$bnk_grid != 0} {
  utl::error FLW 953 [format "the BNK width %.3f um is not a multiple of 0.432 um, so its copies' pins miss the top's tracks" $bnk_width]
}

# the row's origin in y meets the rows (0.27 um) and the M4 and M6 tracks
# (0.048 and 0.064 um), whose least common multiple is 8.64 um
set bnk_row_grid [expr {round($bnk_y * $dbu) % round(8.64 * $dbu)}]
if {$bnk_row_grid != 0} {
  utl::error FLW 954 [format "the BNK row at y = %.3f um is off the 8.64 um grid of rows and M4 and M6 tracks, so the header pins miss the top's M6 tracks" $bnk_y]
}
set bnk_pitch $bnk_width
for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name u_bnk$k -location [list [expr {$west_strip + $k * $bnk_pitch}] $bnk_y] \
    -orientation R0 -exact
}

# SCH under the middle of the row
# Its origin stays on the 0.432 um grid of site and M5 pitch, so that its
# M5 pins meet the top's tracks.
set row_centre [expr {$west_strip + 2 * $bnk_pitch}]
set sch_x [expr {round(($row_centre - $sch_width / 2) / 0.432) * 0.432}]
place_macro -macro_name u_sch -location [list $sch_x $south_strip] -orientation R0 -exact

foreach name {u_bnk0 u_bnk1 u_bnk2 u_bnk3 u_sch} {
  [$block findInst $name] setPlacementStatus FIRM
}

# the partitions own M1 to M6 over their outlines. An abstract written
# before routing leaves some of those layers open, and the top's router
# then crossed BNKs on M3, so they are blocked here whatever the abstract
# says, short of the edges, where the partition pins are reached
set inset [expr {round(1.5 * $dbu)}]
foreach name {u_bnk0 u_bnk1 u_bnk2 u_bnk3 u_sch} {
  set box [[$block findInst $name] getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# strips and channel at most 12 um
set east_strip [expr {$die_x1 - $west_strip - 3 * $bnk_pitch - $bnk_width}]
set north_strip [expr {$die_y1 - $bnk_y - $bnk_height}]
foreach {name width} [list west $west_strip east $east_strip south $south_strip \
                        north $north_strip channel $channel] {
  if {$width < 0 || $width > 12.0} {
    utl::error FLW 951 "the $name strip is [format %.3f $width] um wide, outside 0 to 12 um"
  }
}
utl::info FLW 950 [format "strips: west %.3f, east %.3f, south %.3f, north %.3f, channel %.3f um" \
  $west_strip $east_strip $south_strip $north_strip $channel]

source [file join [file dirname [info script]] pins.tcl]
