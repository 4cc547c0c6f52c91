# Hold repair works endpoint by endpoint and can put a later buffer ahead
# of an earlier one on a shared net, and the ECO's hold repair times the
# nets that it changed as unloaded wires, so some hold buffers stay on
# paths that no longer need them. On bnk-flow-14's routed block, 131 of
# the 346 hold buffers on failing setup paths each left 20 ps of hold at
# both corners without them (up to three on one SRAM write-data path);
# bypassing them took setup from -110.8 to -56.0 ps in a trial (bnk-eco-14c).
# On its tree, 20 of 4,163 were spare, so the tree stage does not run this.
# Buffers go one at a time and are timed again after each, worst setup
# slack first.

# hold slack of the worst path through a buffer at one corner, and the
# buffer's own delay on that path, in ps
proc hold_through {name corner} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set arrival_in ""
  set arrival_out ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set arrival_in [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      set arrival_out [get_property $point arrival]
    }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} {
    return {}
  }
  return [list [get_property $path slack] [expr {$arrival_out - $arrival_in}]]
}

# the buffer's loads go to its input net. remove_buffers refuses any pin
# that find_timing_paths -through has named (RSZ-0097), and given a name
# that matches nothing it removes every buffer, the clock tree too, so the
# database is edited directly. A buffer that drives a port stays.
proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# hold buffers with setup slack under setup_limit ps, removed where every
# corner keeps margin ps of hold without them
proc remove_spare_hold_buffers {margin setup_limit} {
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    if {![string match "HB*" [get_property $inst ref_name]] && ![string match "BUF*" [get_property $inst ref_name]]} {
      continue
    }
    set setup [get_property [get_pins $name/Y] slack_max]
    if {$setup eq "INF" || $setup >= $setup_limit} {
      continue
    }
    lappend candidates [list $setup $name]
  }

  set removed 0
  set kept 0
  foreach entry [lsort -real -index 0 $candidates] {
    set name [lindex $entry 1]
    set spare 1
    foreach corner $::env(CORNERS) {
      set through [hold_through $name $corner]
      if {$through eq {}} {
        set spare 0
        break
      }
      lassign $through slack delay
      if {$slack - $delay < $margin} {
        set spare 0
        break
      }
    }
    if {$spare && [bypass_buffer $name]} {
      incr removed
    } else {
      incr kept
    }
  }
  utl::info FLW 990 [format "hold buffers under %s ps of setup slack: %d removed, %d kept for %s ps of hold" \
    $setup_limit $removed $kept $margin]
  return $removed
}
