set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
set failures {}
set start [clock seconds]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc finish {} {
  note [format "runtime %d s" [expr {[clock seconds] - $::start}]]
  if {[llength $::failures]} {
    note "FLAT_TIMING FAIL: [join $::failures {; }]"
    exit 1
  }
  note "FLAT_TIMING PASS"
  exit 0
}

proc fail_now {reason} {
  lappend ::failures $reason
  finish
}

proc read_report {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# one path to each endpoint, from a limit that no query is expected to reach
proc paths {delay args} {
  set limit 200000
  set path_ends [find_timing_paths {*}$args -path_delay $delay -group_path_count $limit -endpoint_path_count 1]
  if {[llength $path_ends] >= $limit} {
    fail_now "path limit of $limit reached"
  }
  return $path_ends
}

proc endpoint_slacks {path_ends {slacks {}}} {
  foreach path_end $path_ends {
    set pin [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# worst slack, TNS, violating endpoints and endpoints, in ps
proc slack_figures {slacks} {
  if {![dict size $slacks]} {
    return {- - 0 0}
  }
  set worst 1.0
  set total 0.0
  set violating 0
  foreach slack [dict values $slacks] {
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violating
    }
  }
  return [list [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $total]] \
    $violating [dict size $slacks]]
}

# the late paths of clk at a leaf pin
proc clk_paths {pin} {
  # the slack query makes the timer find the required times at the pin
  get_property $pin slack_max
  set vertex [lindex [$pin vertices] 0]
  set paths {}
  foreach edge {rise fall} {
    set iterator [$vertex path_iterator $edge max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ \S+ \S+ clk } [$path tag]]} {
        lappend paths $path
      }
    }
    $iterator finish
  }
  return $paths
}

# port groups: name, direction, ports
set partitions {u_bnk0 imc_bnk u_bnk1 imc_bnk u_bnk2 imc_bnk u_bnk3 imc_bnk u_sch imc_sch}
set groups(imc_bnk) {
  wr0_* input {wr0_*}
  wr1_* input {wr1_*}
  fp_req input {fp_req*}
  {fp_*, crd_return} output {fp_valid* fp_addr* fp_level* crd_return*}
  {rd_*, free_*} input {rd_valid rd_addr* free_valid free_addr*}
  {rd_data_*, free_drop} output {rd_data* free_drop}
  hdr_in_* input {hdr_in_*}
  hdr_out_* output {hdr_out_*}
  rst_n input {rst_n}
}
set groups(imc_sch) {}
foreach bnk {b0 b1 b2 b3} {
  lappend groups(imc_sch) ${bnk}_* output [list ${bnk}_wr0_* ${bnk}_wr1_* ${bnk}_fp_req*]
  lappend groups(imc_sch) ${bnk}_* input [list ${bnk}_fp_valid* ${bnk}_fp_addr* ${bnk}_fp_level* ${bnk}_crd_return*]
}
lappend groups(imc_sch) \
  ing_* input {ing_*} \
  dsc_* output {dsc_valid* dsc_data*} \
  dsc_* input {dsc_credit*} \
  evt_* output {evt_*} \
  rb_* input {rb_valid rb_we rb_addr* rb_wdata*} \
  rb_* output {rb_ack rb_rdata*} \
  rst_n input {rst_n}

# development switch: FLAT_DEV=1 takes netlists written from placed
# databases by flat_dev_inputs.tcl, which have no clock tree, so clocks stay
# ideal and parasitics are optional; such a run never passes
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
if {$development} {
  note "DEVELOPMENT RUN: placed netlists, ideal clocks"
  lappend failures "development run"
}

# a tool error ends the run with its message as the reason
if {[catch {
  if {$mode ni {func shift} || $corner ni {slow fast}} {
    fail_now "mode $mode or corner $corner unknown"
  }
  note "mode $mode, corner $corner"

  # inputs
  set spef_instances [dict keys $partitions]
  if {[info exists ::env(FLAT_SPEF_INSTANCES)]} {
    set spef_instances $::env(FLAT_SPEF_INSTANCES)
  }
  set netlists [list $::env(FLAT_BNK_NETLIST) $::env(FLAT_SCH_NETLIST) $::env(FLAT_TOP_NETLIST)]
  set spef(top) $::env(FLAT_TOP_SPEF)
  set spef(imc_bnk) $::env(FLAT_BNK_SPEF)
  set spef(imc_sch) $::env(FLAT_SCH_SPEF)
  set read_parasitics [expr {!$development || $spef(top) ne ""}]

  if {![llength $::env(FLAT_LIBS)]} {
    fail_now "no Liberty files given"
  }
  set inputs [concat $::env(FLAT_LIBS) $netlists $::env(FLAT_SDC)]
  if {$read_parasitics} {
    lappend inputs $spef(top) $spef(imc_bnk) $spef(imc_sch)
  }
  foreach file $inputs {
    if {$file eq "" || ![file readable $file]} {
      fail_now "missing file '$file'"
    }
  }

  foreach file $::env(FLAT_LIBS) {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
    note "netlist $file"
  }

  # hierarchical link: a module without a netlist or Liberty cell becomes a
  # black box, which only the physical cells may be
  sta::redirect_string_begin
  link_design imc_top
  set link_log [sta::redirect_string_end]
  puts -nonewline $link_log
  foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      lappend failures "black box $module in the link"
    }
  }
  dict for {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]
        || [llength [get_cells -quiet $instance/*]] == 0} {
      fail_now "$instance is not linked to the netlist of $module"
    }
  }
  note "instances [llength [get_cells -hierarchical *]]"

  # parasitics: the partitions' SPEF under each instance, the BNK's four
  # times. Read once only: a second read of the top's SPEF drops the
  # parasitics of the nets that cross into the partitions.
  if {$read_parasitics} {
    read_spef $spef(top)
    note "spef top $spef(top)"
    foreach instance $spef_instances {
      set file $spef([dict get $partitions $instance])
      read_spef -path $instance $file
      note "spef $instance $file"
    }
  } else {
    note "spef none"
  }

  # constraints
  # The top's port delays count from the mean clock arrival at its own
  # registers, as in its own sign-off, where the partitions are macros. The
  # partitions' clock inputs are held at 0 while the SDC is read, so that
  # their registers stay out of that mean.
  set ::env(SIGNOFF_MODE) $mode
  set partition_clock_pins {}
  if {!$development} {
    foreach instance [dict keys $partitions] {
      foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[get_property $pin direction] eq "input"} {
          lappend partition_clock_pins $pin
        }
      }
    }
    set_case_analysis 0 $partition_clock_pins
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLAT_SDC)
  if {!$development} {
    unset_case_analysis $partition_clock_pins
    set_propagated_clock [all_clocks]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      note "port delays count from [join [split $key ,] { at }]"
    }
  }

  # In mode shift the clock gates' SE pins are at 1, and OpenSTA then keeps
  # only the falling arc from CLK to GCLK, which leaves every gated register
  # without a clock. SE is held at 0 on the gates instead, which restores the
  # unconditional arc, and their ENA checks, which SE at 1 overrides, are off.
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    set_disable_timing -from CLK -to ENA $gates
    note "clock gates opened by SE 0 and ENA checks off: [llength $gates]"
  }

  # the memories have only a typical view
  set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
  if {[llength $memories] != 3} {
    fail_now "memory Liberty not read"
  }
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories

  # annotation
  if {$read_parasitics} {
    sta::redirect_file_begin $reports/annotation.rpt
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    # each driver is listed after one space, and a partly annotated one's
    # loads after two; the tree's dummy loads (clkload*) drive no net, so
    # they have no parasitics to read, and are left out of the count
    set found {}
    set entries {}
    foreach line [split [read_report $reports/annotation.rpt] \n] {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
        set counter [expr {$partially eq "" ? "unannotated" : "partial"}]
        dict set found $counter $count
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend entries [list $counter $name {}]
      } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $entries] > 0} {
        set entry [lindex $entries end]
        lset entries end 2 [concat [lindex $entry 2] [list $name]]
      } elseif {$line ne ""} {
        fail_now "unparsed line in annotation.rpt: $line"
      }
    }

    # neighbouring BNK copies meet pin to pin, so a net from one copy to the
    # next has no wire at the top and only its two ends in the SPEF read
    set unannotated 0
    set partial 0
    set netless 0
    set abutted 0
    set listed {}
    foreach entry $entries {
      lassign $entry counter name loads
      dict incr listed $counter
      set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
      set from -1
      set across [expr {$counter eq "partial" && [llength $loads] > 0 && [regexp {^u_bnk(\d)/} $name -> from]}]
      foreach load $loads {
        if {![regexp {^u_bnk(\d)/} $load -> to] || $to == $from} {
          set across 0
        }
      }
      if {$pin ne "" && [$pin net] eq "NULL"} {
        incr netless
      } elseif {$across} {
        incr abutted
      } else {
        incr $counter
      }
    }
    foreach counter {unannotated partial} {
      if {![dict exists $found $counter]} {
        fail_now "no $counter count in annotation.rpt"
      }
      if {[dict get $found $counter] != [expr {[dict exists $listed $counter] ? [dict get $listed $counter] : 0}]} {
        fail_now "annotation.rpt lists other $counter drivers than it counts"
      }
    }
    note "unannotated drivers $unannotated, partially unannotated $partial, drivers without a net $netless, nets between abutted BNK copies $abutted"
    if {$unannotated + $partial > 0} {
      lappend failures "unannotated nets in the SPEF read (annotation.rpt)"
    }
  }

  # overall
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  note [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  note [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

  foreach {check delay} {setup max hold min} {
    sta::redirect_file_begin $reports/$check.rpt
    report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1
    sta::redirect_file_end
  }

  # unconstrained endpoints
  sta::redirect_file_begin $reports/unconstrained.rpt
  set constrained [check_setup -verbose -unconstrained_endpoints]
  sta::redirect_file_end
  set unconstrained 0
  if {!$constrained && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} \
      [read_report $reports/unconstrained.rpt] -> unconstrained]} {
    fail_now "check_setup failed without an endpoint count (unconstrained.rpt)"
  }
  note "unconstrained endpoints $unconstrained"
  if {$unconstrained > 0} {
    lappend failures "unconstrained endpoints: $unconstrained (unconstrained.rpt)"
  }

  # the session's own check: setup at the slow corner, hold at the fast one
  if {$corner eq "slow"} {
    set check setup
    set delay max
    set wns $setup_wns
  } else {
    set check hold
    set delay min
    set wns $hold_wns
  }
  if {$wns < 0} {
    lappend failures [format "%s WNS %.1f ps" $check $wns]
  }

  # port groups and instances: paths through the hierarchical pins, and for
  # an instance every path that starts or ends inside it
  set group_file [open $reports/port_groups.csv w]
  puts $group_file "check,level,group,direction,instance,pins,wns_ps,tns_ps,violating,endpoints"
  set instance_file [open $reports/instances.csv w]
  puts $instance_file "check,instance,wns_ps,tns_ps,violating,endpoints"
  set port_file [open $reports/groups.csv w]
  puts $port_file "level,group,direction,port"
  set group_pins {}
  dict for {instance level} $partitions {
    foreach {group direction patterns} $groups($level) {
      set pins [get_pins [lmap pattern $patterns {string cat $instance/ $pattern}]]
      foreach pin $pins {
        if {[get_property $pin direction] ne $direction} {
          fail_now "[get_full_name $pin] is no $direction of group $group"
        }
        if {$instance in {u_bnk0 u_sch}} {
          set port [string range [get_full_name $pin] [string length $instance/] end]
          puts $port_file [join [list $level "\"$group\"" $direction $port] ,]
        }
      }
      dict set group_pins $instance $group $direction $pins
      set figures [slack_figures [endpoint_slacks [paths $delay -through $pins]]]
      puts $group_file [join [list $check $level "\"$group\"" $direction $instance [llength $pins] {*}$figures] ,]
      if {[lindex $figures 2] > 0} {
        note [format "%s %s %s (%s): WNS %s ps, TNS %s ps" $check $instance $group $direction {*}[lrange $figures 0 1]]
      }
    }

    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set slacks [endpoint_slacks [paths $delay -to [get_cells $instance/*]]]
    set slacks [endpoint_slacks [paths $delay -through $outputs] $slacks]
    set figures [slack_figures $slacks]
    puts $instance_file [join [list $check $instance {*}$figures] ,]
    note [format "%s %s: WNS %s ps, TNS %s ps, %d of %d endpoints violate" $check $instance {*}$figures]
  }
  close $group_file
  close $instance_file
  close $port_file

  # budget figures, in mode func at the slow corner: the mean clk arrival at
  # each level's registers, the latest arrival at the first cells behind
  # each input pin, and the earliest required time at the cell that drives
  # each output pin
  if {$mode eq "func" && $corner eq "slow"} {
    set latencies [dict get [::clock_arrival::latencies {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}] clk]
    set arrivals {}
    dict for {pin corners} $latencies {
      set owner top
      regexp {^(u_bnk\d|u_sch)/} [get_full_name $pin] -> owner
      set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
      dict lappend arrivals $owner $arrival
      dict lappend arrivals all $arrival
    }
    set mean {}
    dict for {owner values} $arrivals {
      if {$development} {
        dict set mean $owner 0.0
      } else {
        dict set mean $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      note [format "mean clk arrival %s %.1f ps over %d registers" $owner [dict get $mean $owner] [llength $values]]
    }

    set budget_file [open $reports/budgets.csv w]
    puts $budget_file "level,group,direction,instance,pins,timed,mean_clock_ps,time_ps,pin"
    set untimed_file [open $reports/untimed_pins.txt w]
    dict for {instance level} $partitions {
      dict for {group directions} [dict get $group_pins $instance] {
        dict for {direction pins} $directions {
          set worst {}
          set worst_pin -
          set timed 0
          foreach pin $pins {
            set inside [string map {[ \[ ] \]} [get_full_name $pin]]
            set found 0
            foreach cell_pin [get_pins -quiet -of_objects [get_nets -quiet $inside]] {
              if {[get_property $cell_pin direction] ne $direction} continue
              foreach path [clk_paths $cell_pin] {
                if {$direction eq "input"} {
                  set time [sta::time_sta_ui [$path arrival]]
                  set worse [expr {$worst eq "" || $time > $worst}]
                } else {
                  set time [sta::time_sta_ui [$path required]]
                  if {abs($time) > 1e6} continue
                  set worse [expr {$worst eq "" || $time < $worst}]
                }
                set found 1
                if {$worse} {
                  set worst $time
                  set worst_pin [get_full_name $pin]
                }
              }
            }
            incr timed $found
            if {!$found} {
              puts $untimed_file [get_full_name $pin]
            }
          }
          if {$worst ne ""} {
            set worst [format %.1f $worst]
          } else {
            set worst -
          }
          puts $budget_file [join [list $level "\"$group\"" $direction $instance [llength $pins] $timed \
            [format %.1f [dict get $mean $instance]] $worst $worst_pin] ,]
        }
      }
    }
    close $budget_file
    close $untimed_file
    note "budget figures in budgets.csv"
  }
} message]} {
  lappend failures "stopped: [lindex [split $message \n] 0]"
}

finish
