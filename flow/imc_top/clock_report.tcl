source $::env(FLOW_SCRIPTS)/clock_util.tcl

# the net at the top of a clock pin's tree, through buffers, inverters and clock gates
proc report_tree_top {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [clock_flop $driver]} {
      return $net
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "ENA" \
          && [[$iterm getMTerm] getName] ne "SE"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

proc report_stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# clk's registers by clock gate and, behind no gate, by leaf: mean and
# range at SS (midway between early and late, as the balancing takes
# them) and mean at FF, the skew over them at SS and FF, and the worst slacks
proc clock_report {stage} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  sta::worst_slack_cmd max
  set branches {}
  set fast_branches {}
  set slow_all {}
  set fast_all {}
  foreach inst [$block getInsts] {
    if {![clock_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [report_tree_top $net] ne $clock_net} continue
    set pin [clock_pin $inst]
    set late [clock_arrival $pin slow max]
    set early [clock_arrival $pin slow min]
    set fast [clock_arrival $pin fast max]
    if {$late eq "" || $early eq "" || $fast eq ""} continue
    set arrival [expr {($late + $early) / 2.0}]
    lappend slow_all $arrival
    lappend fast_all $fast
    set branch [clock_branch $net]
    if {$branch eq "root"} {
      set leaf ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [[$iterm getInst] getName]
        }
      }
      set keys [list root "leaf $leaf"]
    } else {
      set keys [list $branch]
    }
    foreach key $keys {
      dict lappend branches $key $arrival
      dict lappend fast_branches $key $fast
    }
  }
  lassign [report_stats [dict get $branches root]] count mean low high
  lassign [report_stats [dict get $fast_branches root]] count fast_mean
  utl::info FLW 1020 [format "%s: %d ungated registers, mean %.1f ps at SS, %.1f to %.1f ps, mean %.1f ps at FF" \
    $stage $count $mean $low $high $fast_mean]
  set late_leaves 0
  dict for {key arrivals} $branches {
    if {$key eq "root"} continue
    lassign [report_stats $arrivals] branch_count branch_mean branch_low branch_high
    set off [expr {$branch_mean - $mean}]
    if {[string match "leaf *" $key]} {
      if {abs($off) <= 10.0} continue
      incr late_leaves
    }
    set fast_off [expr {[lindex [report_stats [dict get $fast_branches $key]] 1] - $fast_mean}]
    utl::info FLW 1021 [format "%s: %s: %d registers, mean %.1f ps (%+.1f), %.1f to %.1f ps, %+.1f ps at FF" \
      $stage $key $branch_count $branch_mean $off $branch_low $branch_high $fast_off]
  }
  lassign [report_stats $slow_all] count slow_mean slow_low slow_high
  lassign [report_stats $fast_all] count fast_mean fast_low fast_high
  utl::info FLW 1022 [format "%s: %d registers on clk, skew %.1f ps at SS (%.1f to %.1f), %.1f ps at FF (%.1f to %.1f); %d leaves beyond 10 ps" \
    $stage $count [expr {$slow_high - $slow_low}] $slow_low $slow_high [expr {$fast_high - $fast_low}] $fast_low $fast_high $late_leaves]
  utl::info FLW 1023 [format "%s: setup %.1f ps at SS, hold %.1f ps at FF (%d endpoints), %d instances" \
    $stage [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min] [llength [$block getInsts]]]
}
