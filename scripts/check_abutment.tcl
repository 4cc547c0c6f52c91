# usage: CHECK_DESIGN=imc_top.odb|case.def [CHECK_LEFS="block LEFs"] \
#          openroad -no_init -no_splash -exit scripts/check_abutment.tcl

source [file join [file dirname [info script]] checks_common.tcl]

# a pin's shapes in the top's coordinates; the partitions stand in R0
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not placed in R0"
  }
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

proc boxes_touch {first second} {
  foreach a $first {
    foreach b $second {
      lassign $a layer_a ax0 ay0 ax1 ay1
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

run_check abutment {
  set block [read_block [setting CHECK_DESIGN]]
  puts "design [$block getName] from [setting CHECK_DESIGN]"

  # nets between block pins with no wire of the top's own
  set abutted 0
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set blocks_only 1
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set blocks_only 0
      }
    }
    if {!$blocks_only} continue

    # every pin must touch a pin of another instance on the same layer
    set joined 1
    foreach iterm $iterms {
      set touched 0
      foreach other $iterms {
        if {[$other getInst] eq [$iterm getInst]} continue
        if {[boxes_touch [pin_boxes $iterm] [pin_boxes $other]]} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        set joined 0
      }
    }
    if {$joined} {
      incr abutted
    } else {
      lappend open [$net getName]
    }
  }
  puts "nets joined by abutment: $abutted"
  if {[llength $open] > 0} {
    fail "[llength $open] nets between block pins have no wire and pins that do not meet: [lrange $open 0 4]"
  }
}
