set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_xm [expr {($die_x0 + $die_x1) / 2}]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# track coordinates in um between low and high
proc layer_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set track [expr {$coordinate / double($dbu)}]
    if {$track >= $low && $track <= $high} {
      lappend tracks $track
    }
  }
  return $tracks
}

# count evenly spaced tracks, centred in the span
proc spread_tracks {layer_name low high count} {
  set tracks [layer_tracks $layer_name $low $high]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    utl::error FLW 941 "$count pins need [expr {2 * $count}] $layer_name tracks, the span has [llength $tracks]"
  }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {$first + $index * $step}]]
  }
  return $chosen
}

# one pin per name and track, long enough for the layer's minimum area
proc place_on_edge {names edge layer_name tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(4 * $width, [$layer getArea] / $width)}]
  set length [expr {ceil($length * 1000 / 2) * 2 / 1000.0}]
  foreach name $names track $tracks {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 942 "port $name not found"
    }
    switch $edge {
      south { set location [list $track [expr {$die_y0 + $length / 2}]] }
      north { set location [list $track [expr {$die_y1 - $length / 2}]] }
      west  { set location [list [expr {$die_x0 + $length / 2}] $track] }
      east  { set location [list [expr {$die_x1 - $length / 2}] $track] }
    }
    if {$edge in {south north}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# side edge, M4 and M6 shared by track count
proc place_on_side {names edge low high} {
  set m4_count [llength [layer_tracks M4 $low $high]]
  set m6_count [llength [layer_tracks M6 $low $high]]
  set on_m4 [expr {int(round([llength $names] * $m4_count / double($m4_count + $m6_count)))}]
  set m4_names {}
  set m6_names {}
  set index 0
  foreach name $names {
    if {$index * $on_m4 / [llength $names] < ($index + 1) * $on_m4 / [llength $names]} {
      lappend m4_names $name
    } else {
      lappend m6_names $name
    }
    incr index
  }
  place_on_edge $m4_names $edge M4 [spread_tracks M4 $low $high [llength $m4_names]]
  place_on_edge $m6_names $edge M6 [spread_tracks M6 $low $high [llength $m6_names]]
}

# south edge pins of the BNK abstract, as {x pin} from west to east, and its width
proc bnk_south_pins {lef} {
  set found {}
  set pin ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width]} {
      set bnk_width $width
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set seen 0
    } elseif {$pin ne "" && !$seen && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1]} {
      if {$y0 == 0} {
        lappend found [list [expr {($x0 + $x1) / 2.0}] $pin]
      }
      set seen 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $file
  return [list $bnk_width [lsort -real -index 0 $found]]
}

# one BNK group as {x port}, in the order of the BNK's pins
proc bnk_group {prefix bnk_pins} {
  set block [ord::get_db_block]
  set group {}
  foreach entry $bnk_pins {
    lassign $entry x pin
    if {[$block findBTerm ${prefix}_$pin] ne "NULL"} {
      lappend group [list $x ${prefix}_$pin]
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}_* [$bterm getName]]} {
      incr ports
    }
  }
  if {[llength $group] != $ports} {
    utl::error FLW 945 "the BNK abstract has [llength $group] of the $ports pins of group $prefix"
  }
  return $group
}

# tracks in line with the targets, in order and on distinct tracks, moved
# inward where a target lies beyond the span
proc aligned_tracks {layer_name low high targets} {
  set tracks [layer_tracks $layer_name $low $high]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set last [expr {[llength $tracks] - 1}]
  set indices {}
  foreach target $targets {
    set index [expr {int(round(($target - [lindex $tracks 0]) / $pitch))}]
    lappend indices [expr {max(0, min($last, $index))}]
  }
  for {set i 1} {$i < [llength $indices]} {incr i} {
    lset indices $i [expr {max([lindex $indices $i], [lindex $indices [expr {$i - 1}]] + 1)}]
  }
  lset indices end [expr {min([lindex $indices end], $last)}]
  for {set i [expr {[llength $indices] - 2}]} {$i >= 0} {incr i -1} {
    lset indices $i [expr {min([lindex $indices $i], [lindex $indices [expr {$i + 1}]] - 1)}]
  }
  if {[lindex $indices 0] < 0} {
    utl::error FLW 946 "[llength $targets] pins do not fit on $layer_name from $low to $high um"
  }
  return [lmap index $indices {lindex $tracks $index}]
}

lassign [bnk_south_pins $::env(SCH_BNK_LEF)] bnk_width bnk_pins

# margin at the corners
# The side groups and the ingress keep 12 um clear of the south corners,
# since where they met there the corner's routes stalled detailed routing
# (2,900 violations after five passes, half of them within 15 um of the
# south-west corner).
set margin 1.0
set south_corner 12.0

# outer BNKs on the side edges
# Each group leaves sideways and turns north, so the pin nearest the BNK row
# leads to the end of the BNK nearest SCH, and the routes do not cross.
set group [lmap entry [bnk_group b0 $bnk_pins] {lindex $entry 1}]
place_on_side $group west [expr {$die_y0 + $south_corner}] [expr {$die_y1 - $margin}]
set group [lmap entry [bnk_group b3 $bnk_pins] {lindex $entry 1}]
place_on_side [lreverse $group] east [expr {$die_y0 + $south_corner}] [expr {$die_y1 - $margin}]

# inner BNKs on the north halves, each pin under its BNK pin
# BNK 1 ends and BNK 2 begins over SCH's centre, so that the channel
# between them needs no horizontal jogs.
foreach {prefix bnk_x0 low high} [list \
    b1 [expr {$die_xm - $bnk_width}] [expr {$die_x0 + $margin}] [expr {$die_xm - $margin}] \
    b2 $die_xm [expr {$die_xm + $margin}] [expr {$die_x1 - $margin}]] {
  set names {}
  set targets {}
  foreach entry [bnk_group $prefix $bnk_pins] {
    lassign $entry x name
    lappend names $name
    lappend targets [expr {$bnk_x0 + $x}]
  }
  place_on_edge $names north M5 [aligned_tracks M5 $low $high $targets]
}

# ingress, then the top's control groups at the east end
set ingress {}
for {set port 0} {$port < 4} {incr port} {
  lappend ingress "ing_valid\[$port\]" "ing_sop\[$port\]" "ing_eop\[$port\]" "ing_mirror\[$port\]"
  lappend ingress {*}[lrange [bus_bits ing_bytes 24] [expr {6 * $port}] [expr {6 * $port + 5}]]
  lappend ingress {*}[lrange [bus_bits ing_queue 24] [expr {6 * $port}] [expr {6 * $port + 5}]]
  lappend ingress {*}[lrange [bus_bits ing_session 16] [expr {4 * $port}] [expr {4 * $port + 3}]]
  lappend ingress {*}[lrange [bus_bits ing_data 1024] [expr {256 * $port}] [expr {256 * $port + 255}]]
}
set control [concat clk rst_n scan_en test_mode [bus_bits scan_in 4] [bus_bits scan_out 4] \
  rb_valid rb_we [bus_bits rb_addr 4] [bus_bits rb_wdata 32] rb_ack [bus_bits rb_rdata 32] \
  [bus_bits evt_admit 4] [bus_bits evt_drop 4] [bus_bits evt_orig_cell 4] \
  [bus_bits evt_orig_trunc 4] [bus_bits evt_orig_full 4] [bus_bits evt_copy_start 4] \
  [bus_bits evt_copy_skip 4] [bus_bits evt_copy_trunc 4] [bus_bits evt_copy_full 4] \
  [bus_bits evt_session 16] [bus_bits dsc_credit 5] [bus_bits dsc_valid 5] [bus_bits dsc_data 240]]

set split [expr {$die_x1 - $::env(SCH_CONTROL_EDGE)}]
place_on_edge $ingress south M5 \
  [spread_tracks M5 [expr {$die_x0 + $south_corner}] [expr {$split - $margin}] [llength $ingress]]
place_on_edge $control south M5 \
  [spread_tracks M5 [expr {$split + $margin}] [expr {$die_x1 - $margin}] [llength $control]]

# every port has its pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::warn FLW 943 "[$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 944 "$unplaced ports have no pin"
}
