# SRAM clocks ahead of their wrapper registers
# The macro asks 50 ps of hold on every input at every corner, more than a register's clock to output, so
# at the leaf arrival each of its 74 inputs needs delay cells. Each macro's clock buffer is therefore fed
# from higher in the register tree, up to the net whose arrival brings the macro sram_clock_offset ahead of
# its wrapper registers at FF. Only a net that already passes within sram_clock_reach of the macro's clock
# pin is taken, because a longer branch slows the rest of the tree. The macro's 218 ps clock to output
# keeps its read data clear of hold at the earlier clock.
set sram_clock_offset 45
set sram_clock_reach 20
set block [ord::get_db_block]
set reach [expr {$sram_clock_reach * [$block getDefUnits]}]

proc early_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-\d.]+):} $line -> early]} {
      return $early
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers that drive the macro's inputs, through buffers and the scan flops' output inverters
proc wrapper_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}

proc wrapper_arrival {macro} {
  set arrivals {}
  foreach register [wrapper_registers $macro] {
    set arrival [early_arrival [get_pins $register/CLK]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 837 "No clock arrival at the wrapper registers of [$macro getName]."
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set moved 0
set macros {}
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  if {$macro eq ""} {
    continue
  }
  lappend macros $macro
  set target [expr {[wrapper_arrival $macro] - $sram_clock_offset}]
  set delay [expr {[early_arrival [get_pins [$buffer getName]/Y]] - [early_arrival [get_pins [$buffer getName]/A]]}]
  lassign [pin_centre [$macro findITerm clk]] macro_x macro_y

  # up through the tree's buffers, never past a clock gate
  set input [$buffer findITerm A]
  set net [$input getNet]
  set chosen $net
  for {set level 0} {$level < 12} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      lassign [pin_centre $iterm] x y
      if {abs($x - $macro_x) + abs($y - $macro_y) <= $reach} {
        set near 1
      }
    }
    if {!$near} {
      break
    }
    set chosen $net
    set arrival [early_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival ne "" && $arrival + $delay <= $target} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$chosen ne [$input getNet]} {
    $input disconnect
    $input connect $chosen
    incr moved
  }
}

estimate_parasitics -placement
set offsets {}
foreach macro $macros {
  lappend offsets [format %.1f [expr {[wrapper_arrival $macro] - [early_arrival [get_pins [$macro getName]/clk]]}]]
}
set offsets [lsort -real $offsets]
utl::info FLW 834 "Fed $moved of [llength $macros] SRAM clock buffers from higher in the tree."
utl::info FLW 835 "SRAM clock pins ahead of their wrapper registers at FF: [lindex $offsets 0] to [lindex $offsets end] ps, median [lindex $offsets [expr {[llength $offsets] / 2}]] ps."
