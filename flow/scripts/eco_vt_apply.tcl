# The threshold voltage swaps that eco_vt.tcl chose, applied to the routed
# block in a session of the database alone, which keeps every wire
read_db $::env(RESULTS_DIR)/$::env(ECO_VT_SOURCE).odb
set db [ord::get_db]
set block [ord::get_db_block]

proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired_nets $block]

# each swap must be to a twin of the cell that is there
set swapped 0
set list_path [expr {[info exists ::env(ECO_VT_SWAPS)] ? $::env(ECO_VT_SWAPS) : "$::env(OBJECTS_DIR)/eco_vt_swaps.txt"}]
set list [open $list_path]
foreach line [split [read $list] "\n"] {
  # names keep their backslashes, so the line is split, not read as a list
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 2} {
    utl::error FLW 967 "swap list: cannot read '$line'"
  }
  set name [lindex $fields 0]
  set master_name [lindex $fields 1]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 970 "swap list: no instance $name or no cell $master_name"
  }
  set before [[$inst getMaster] getName]
  if {$before eq $master_name} {
    continue
  }
  if {[regsub {_(SL|L|R)$} $master_name {}] ne [regsub {_(SL|L|R)$} $before {}]} {
    utl::error FLW 963 "$name would change from $before to $master_name, which is not a threshold voltage twin"
  }
  $inst swapMaster $master
  incr swapped
}
close $list

set unwired [unwired_nets $block]
if {$unwired != $unwired_before} {
  utl::error FLW 968 "$unwired nets without wires after the swaps, $unwired_before before"
}
utl::info FLW 969 "$swapped cells swapped to a threshold voltage twin; $unwired nets without wires"
write_db [expr {[info exists ::env(ECO_VT_TARGET)] ? $::env(ECO_VT_TARGET) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
