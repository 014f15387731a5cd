# scan chains by placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# reports
if {[info exists ::env(MCR_SCAN_REPORTS)]} {
  set report_dir $::env(MCR_SCAN_REPORTS)
} else {
  set report_dir $::env(REPORTS_DIR)
}
file mkdir $report_dir

# clock root and polarity of a net, through buffers, inverters and clock gates
proc trace_to_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $inverted]
    }
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops with their domain and place
set flops {}
set domain_of_net [dict create]
set enable_of_net [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $domain_of_net $clock_name]} {
    dict set domain_of_net $clock_name [lindex [trace_to_port $clock_net] 0]
  }
  set domain [dict get $domain_of_net $clock_name]
  if {$domain ni {core_clk pix_clk lite_clk}} {
    utl::error FLW 810 "[$inst getName] is clocked from '$domain', not a clock port."
  }

  set enable_net [[$inst findITerm SE] getNet]
  set enable_name [$enable_net getName]
  if {![dict exists $enable_of_net $enable_name]} {
    dict set enable_of_net $enable_name [trace_to_port $enable_net]
  }
  if {[dict get $enable_of_net $enable_name] ne {scan_en 0}} {
    utl::error FLW 811 "SE of [$inst getName] does not follow scan_en."
  }
  lassign [center $inst] x y
  dict set flops [$inst getName] [list $inst $domain $x $y]
}

# clock gates pass the clock in shift
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    if {[trace_to_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
      utl::error FLW 812 "SE of clock gate [$inst getName] does not follow scan_en."
    }
  }
}

# synchronizer stages stay together, first stage ahead of the second
# A synchronizer's first stage must feed its second stage and nothing else, so a chain never ends on it
# and never leaves it for another flop.
set units {}
set paired [dict create]
foreach name [dict keys $flops] {
  if {![regexp {sync\.first} $name]} {
    continue
  }
  regsub {sync\.first} $name {sync.second} second
  if {![dict exists $flops $second]} {
    utl::error FLW 813 "Synchronizer stage $name has no second stage $second."
  }
  lassign [dict get $flops $name] inst domain x y
  if {[lindex [dict get $flops $second] 1] ne $domain} {
    utl::error FLW 814 "Synchronizer stages $name and $second are in different domains."
  }
  lappend units [list $x $y $domain [list $name $second]]
  dict set paired $name 1
  dict set paired $second 1
}
foreach name [dict keys $flops] {
  if {![dict exists $paired $name]} {
    lassign [dict get $flops $name] inst domain x y
    lappend units [list $x $y $domain [list $name]]
  }
}

# chain lengths balanced to within one flop
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  utl::error FLW 815 "The design has no matching scan_in and scan_out ports."
}
set flop_count [dict size $flops]
set short_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]

# one vertical strip of equal count for each chain, west to east
# A synchronizer pair that would straddle two strips goes to the eastern one, and the next single flop
# takes its place.
set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
set strips {}
set strip {}
set strip_size 0
set deferred {}
set chain 0
set target [expr {$short_length + ($chain < $long_chains)}]
set position 0
set unit_count [llength $units]
while {$position < $unit_count || [llength $deferred] > 0} {
  if {[llength $deferred] > 0 && $strip_size + [llength [lindex $deferred 0 3]] <= $target} {
    set unit [lindex $deferred 0]
    set deferred [lrange $deferred 1 end]
  } elseif {$position < $unit_count} {
    set unit [lindex $units $position]
    incr position
    if {$strip_size + [llength [lindex $unit 3]] > $target} {
      lappend deferred $unit
      continue
    }
  } else {
    utl::error FLW 816 "Chain $chain cannot be filled to $target flops."
  }
  lappend strip $unit
  incr strip_size [llength [lindex $unit 3]]
  if {$strip_size == $target} {
    lappend strips $strip
    set strip {}
    set strip_size 0
    incr chain
    set target [expr {$short_length + ($chain < $long_chains)}]
  }
}
if {[llength $strips] != $chain_count} {
  utl::error FLW 817 "[llength $strips] strips for $chain_count chains."
}

# serpentine of narrow columns for each domain within a strip, lockup latches between domains
# The column count is even, so the walk ends at the south end, and near the square root of
# count * width / (3 * height), which balances the steps along and across a column.
proc serpentine {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, $x1 - $x0)}]
  set height [expr {max(1.0, $y1 - $y0)}]
  set columns [expr {2 * max(1, int(round(sqrt([llength $units] * $width / (3.0 * $height)) / 2.0)))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / $width))}]
    if {$column % 2 == 0} {
      set along $y
    } else {
      set along [expr {-$y}]
    }
    lappend keyed [list $column $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set domain_order {pix_clk lite_clk core_clk}
set chains {}
foreach strip $strips {
  set sequence {}
  foreach domain $domain_order {
    set members [lsearch -all -inline -exact -index 2 $strip $domain]
    if {[llength $members] == 0} {
      continue
    }
    foreach unit [serpentine $members] {
      foreach name [lindex $unit 3] {
        lappend sequence $name
      }
    }
  }
  lappend chains $sequence
}

# scan ports under their strips, clear of the other south pins
set die [$block getDieArea]
set pitch [[[$db getTech] findLayer M5] getPitch]
set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {$found && $y <= [$die yMin] + 2 * $pitch} {
    lappend taken $x
  }
}

proc free_spot {x taken spacing low high} {
  set x [expr {max($low, min($high, $x))}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$x + $step * $spacing}] [expr {$x - $step * $spacing}]] {
      if {$candidate < $low || $candidate > $high} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < $spacing} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free pin place near $x"
}

set spacing [expr {4 * $pitch}]
set low [expr {[$die xMin] + 10 * $pitch}]
set high [expr {[$die xMax] - 10 * $pitch}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence [lindex $chains $chain]
  foreach {port flop} [list scan_in [lindex $sequence 0] scan_out [lindex $sequence end]] {
    set x [free_spot [lindex [dict get $flops $flop] 2] $taken $spacing $low $high]
    lappend taken $x
    place_pin -pin_name "$port\[$chain\]" -layer M5 \
      -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary
  }
}

# stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst near} {
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence [lindex $chains $chain]
  set previous ""
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $sequence {
    lassign [dict get $flops $name] inst domain
    if {$previous ne ""} {
      lassign [dict get $flops $previous] previous_inst previous_domain
      set source_net [output_net $previous_inst QN]
      # The latch is clocked by the launching flop and open while its clock is low, so the next domain
      # sees the data half a period after the launch, clear of any skew between the two trees.
      if {$previous_domain ne $domain} {
        set lockup_name "scan_lockup_${chain}_[llength [lsearch -all -exact -index 0 $lockups $chain]]"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        place_beside $lockup $previous_inst
        [$lockup findITerm D] connect $source_net
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set source_net [odb::dbNet_create $block "${lockup_name}_q"]
        [$lockup findITerm Q] connect $source_net
        lappend lockups [list $chain $lockup_name $previous_domain $domain $previous $name]
      }
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source_net
    set previous $name
  }

  # scan_out takes the last flop in place of its tie
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last_inst [lindex [dict get $flops $previous] 0]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    if {![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
      utl::error FLW 818 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  place_beside $buffer $last_inst
  [$buffer findITerm A] connect [output_net $last_inst QN]
  [$buffer findITerm Y] connect $out_net
}

# no chain ends on a synchronizer's first stage
foreach sequence $chains {
  if {[regexp {sync\.first} [lindex $sequence end]]} {
    utl::error FLW 819 "A chain ends on synchronizer stage [lindex $sequence end]."
  }
}

# chain report and flop order
set report [open $report_dir/scan_chains.rpt w]
set order [open $report_dir/scan_order.txt w]
puts $report "scan flops $flop_count, chains $chain_count, lengths $short_length to [expr {$short_length + ($long_chains > 0)}]"
puts $report "lockup latches [llength $lockups]"
puts $report ""
puts $report [format "%-5s %-7s %-7s %-12s %-8s %-10s %s" chain length lockups wire_um inverted ports domains]
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence [lindex $chains $chain]
  set wire 0.0
  set domains {}
  set previous ""
  set position 0
  foreach name $sequence {
    lassign [dict get $flops $name] inst domain x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    if {[llength $domains] == 0 || [lindex $domains end-1] ne $domain} {
      lappend domains $domain 0
    }
    lset domains end [expr {[lindex $domains end] + 1}]
    puts $order "$chain $position $domain $name"
    incr position
    set previous $name
    set previous_x $x
    set previous_y $y
  }
  set wire [expr {$wire / $dbu}]
  set total_wire [expr {$total_wire + $wire}]
  set chain_lockups [llength [lsearch -all -exact -index 0 $lockups $chain]]
  set length [llength $sequence]
  puts $report [format "%-5d %-7d %-7d %-12.0f %-8s %-10s %s" $chain $length $chain_lockups $wire \
    [expr {$length % 2 ? "yes" : "no"}] "scan_in\[$chain\]->scan_out\[$chain\]" $domains]
}
puts $report ""
puts $report [format "flop to flop wire %.0f um" $total_wire]
puts $report ""
foreach lockup $lockups {
  lassign $lockup chain name from to after before
  puts $report "lockup $name chain $chain $from -> $to after $after before $before"
}
close $report
close $order
utl::info FLW 820 "Stitched $flop_count scan flops into $chain_count chains with [llength $lockups] lockup latches."
