set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band_height 2.7

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $x $y $inst]
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 931 "only $total scan flops"
}

source [file join $::env(FLOW_SCRIPTS) scan_util.tcl]

# with SCAN_ORDER_BY_BRANCH = 1 the chain keeps each clock branch together:
# the flops of one clock net (the root or one clock gate's output) follow
# each other in the placement order, and the branches come in the order in
# which that placement order first meets them. After the tree, gated
# branches arrive tens of ps apart, so a chain that steps between them on
# every flop needs a hold buffer on nearly every scan input; kept together,
# it steps between branches once per branch.
set by_branch [expr {[info exists ::env(SCAN_ORDER_BY_BRANCH)] && $::env(SCAN_ORDER_BY_BRANCH)}]

# a port buffer goes inside the core next to its pin
proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# chains by placement: the flops are split by x into strips of equal count,
# and each chain climbs the west half of its strip and comes back down the
# east half, so that it starts and ends at the south edge with its scan pins
set primary_vt [lindex [split $::env(PRIMARY_VT_TAG)] 0]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$middle - 1}]] up $band_height] \
                    [serpentine [lrange $strip $middle end] down $band_height]]
  if {$by_branch} {
    set order [branch_order $order]
  }

  # scan input through a buffer at its pin
  set in_net [port_net "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at_pin $buffer [$block findBTerm "scan_in\[$chain\]"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # scan output: the chain's last flop takes the place of the tie cell
  # that held the port low, behind the port buffer; a port without one gets
  # its own at the pin, since sign-off wants a buffer at every port
  lassign [scan_out_tie $chain] sink net driver buffered
  $sink disconnect
  if {$buffered} {
    $sink connect $previous
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_at_pin $buffer $sink
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $port_net
    $sink connect $port_net
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  utl::info FLW 930 "chain $chain: [llength $order] flops"
}

global_connect
