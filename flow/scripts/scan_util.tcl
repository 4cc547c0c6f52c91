# procedures that the scan stitch scripts of every level share

# net of a port, created if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# net on an output pin, created if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# flops grouped by their clock net, the groups in the order in which
# the given order first meets them
proc branch_order {order} {
  set branches {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 935 "[$inst getName] has no clock net"
    }
    dict lappend branches [$net getName] $inst
  }
  set ordered {}
  dict for {name members} $branches {
    lappend ordered {*}$members
  }
  utl::info FLW 936 "[dict size $branches] clock branches in a chain of [llength $order] flops"
  return $ordered
}

# serpentine order in bands of band_height, upward or downward
proc serpentine {members direction band_height} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {int(floor($y / $band_height))}]
    if {$direction eq "down"} {
      set band [expr {-$band}]
    }
    if {$band % 2 == 0} {
      set along $x
    } else {
      set along [expr {-$x}]
    }
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# a plain flop becomes the SDFH of its drive and Vt under the same name,
# with SE on scan_enable and SI open; returns 1 if it was swapped
proc scan_swap_flop {inst scan_enable} {
  set block [ord::get_db_block]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return 0
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  return 1
}

# the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the tie cell that holds scan_out[chain] low, behind any port buffers:
# returns the pin or port that it drives, its net, the tie cell, and
# whether a buffer stands between it and the port
proc scan_out_tie {chain} {
  set block [ord::get_db_block]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  set buffered 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 933 "scan_out\[$chain\] has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[regexp {^TIELO} $driver_master]} {
      return [list $sink $net $driver $buffered]
    }
    if {![regexp {^BUF} $driver_master]} {
      utl::error FLW 934 "scan_out\[$chain\] is driven by $driver_master"
    }
    set buffered 1
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}
