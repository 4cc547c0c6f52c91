# Further detailed routing passes on a routed block that detailed routing
# left with violations at its pass limit. A pass on a routed database can
# stop on a pin without an access point (DRT-1231) on a net that it never
# touched; that net's wires are removed and the passes run again, so that
# it is routed afresh from its global route guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set passes $::env(ROUTE_RESUME_PASSES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_resume_drc.rpt -droute_end_iter $passes -verbose 1]

set cleared {}
for {set attempt 0} {$attempt < 20} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  # the error's text carries only its number, so the pin is read from the log
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set lines [split [read $log] \n]
  close $log
  set pin_name ""
  foreach line $lines {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  if {![string match *DRT-1231* $message] || $pin_name eq ""} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {[lsearch $cleared [$net getName]] >= 0} {
    error "DRT-1231 again on [$net getName] after its wires were removed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend cleared [$net getName]
  utl::warn FLW 980 "no access point at $pin_name: wires of [$net getName] removed, passes run again"
}
if {$attempt == 20} {
  utl::error FLW 981 "detailed routing stopped on DRT-1231 twenty times"
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
utl::info FLW 982 "[llength $cleared] nets routed afresh: $cleared"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
