# SRAM clock pins onto the register tree
# A leaf net is one that drives register clock pins. Without any, a macro goes back on the net it came from.
set block [ord::get_db_block]

proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        set drives_registers 1
        continue
      }
      if {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  return {}
}

# Each macro gets a buffer of its own beside its clock pin, driven from the net above the nearest leaf
# buffer, so that it sees about the leaf arrival and adds no load to a leaf.
set joined 0
dict for {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set origin [$block findNet $net_name]
  set best ""
  set best_distance inf
  lassign [pin_place $pin] pin_x pin_y
  foreach leaf [clock_leaves $origin] {
    set place [driver_place $leaf]
    if {[llength $place] == 0} {
      continue
    }
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $origin
    continue
  }

  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set input [$leaf_driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    $pin connect $best
    incr joined
    continue
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "sram_clock_buffer_$joined"]
  set net [odb::dbNet_create $block "sram_clock_$joined"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr joined
}
utl::info FLW 832 "Gave $joined of [dict size $::sram_clock_nets] SRAM clock pins a buffer on the register tree."
