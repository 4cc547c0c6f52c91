# scan chains again after the tree, leaf by leaf
#
# The chains were stitched by location before the tree existed, so
# neighbours in a chain often hang on different leaves or gated branches,
# tens of ps apart, and hold repair then put a delay cell on most scan
# inputs (5,500 of 7,000 hold buffers in a BNK). Each chain keeps its flops
# and its ends; its flops are ordered again so that those of one clock leaf
# follow each other, and the leaves come in the order in which the old
# chain first met them.

source [file join $::env(FLOW_SCRIPTS) scan_util.tcl]

set block [ord::get_db_block]

# the next scan input after a net, through the buffers that placement
# repair may have put on it; the buffers passed are noted
proc scan_sink {net} {
  set found ""
  set nets [list $net]
  while {$found eq "" && [llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$found ne ""} {
          utl::error FLW 971 "[$net getName] drives two scan inputs"
        }
        set found $iterm
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend ::scan_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# the pin after the chain's last flop: the scan output port's first buffer
proc scan_out_sink {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set sink ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 972 "scan_out\[$chain\] has no driver"
    }
    if {[regexp {^SDFH} [[$driver getMaster] getName]]} {
      if {$sink eq ""} {
        utl::error FLW 973 "scan_out\[$chain\] has no buffer"
      }
      return [list $sink $driver]
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

set ::scan_buffers {}
set chain 0
while {[set start [$block findNet "scan_in_buffered_$chain"]] ne "NULL"} {
  lassign [scan_out_sink $chain] out_sink last

  # the chain as stitched
  set order {}
  set net $start
  while {[set sink [scan_sink $net]] ne ""} {
    set inst [$sink getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[lindex $order end] ne $last} {
    utl::error FLW 974 "chain $chain does not end at scan_out\[$chain\]"
  }

  set ordered [branch_order $order]
  if {[llength $ordered] != [llength $order]} {
    utl::error FLW 975 "chain $chain lost flops in its new order"
  }

  set previous $start
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }
  $out_sink disconnect
  $out_sink connect $previous
  utl::info FLW 970 "chain $chain: [llength $ordered] flops in leaf order"
  incr chain
}
if {$chain == 0} {
  utl::error FLW 976 "no scan chain found"
}

# buffers that served the old order alone are left without loads
set removed 0
set buffers [lsort -unique $::scan_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set buffers $kept
}
utl::info FLW 977 "$removed buffers of the old scan order removed"
