# clock figures shared by the clock report and the routed ECO

# latency of a clock pin's rising edge at one corner, late or early, in ps
proc clock_arrival {pin corner {min_max max}} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

proc clock_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
  return [sta::find_pin "[$inst getName]/CLK"]
}

# the clock gate above a clock net, through the tree's buffers and inverters
proc clock_branch {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return root
}

# port registers: the first flops behind each data input and ahead of each
# output, through buffers and gates
proc port_flops {block} {
  set port_flops {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_en|test_mode|scan_)} $name]} continue
    set nets [list [$bterm getNet]]
    if {[$bterm getIoType] eq "INPUT"} {
      lassign {isInputSignal isOutputSignal} toward onward
    } else {
      lassign {isOutputSignal isInputSignal} toward onward
    }
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$iterm $toward] ne 1} continue
          if {[clock_flop $inst]} {
            dict set port_flops [$inst getName] $inst
            continue
          }
          foreach pin [$inst getITerms] {
            if {[$pin $onward] eq 1 && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $port_flops
}
