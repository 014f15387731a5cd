# scan chains reordered along the clock tree leaves
# The chains were stitched by place before the tree existed, so consecutive flops often sit on two leaf
# nets and their skew costs hold buffers. Each domain segment keeps its flops and is reordered here by
# leaf net. Ports, pin places, lockup latches and the chains' flop sets stay as they are.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {[info exists ::env(MCR_SCAN_REPORTS)]} {
  set report_dir $::env(MCR_SCAN_REPORTS)
} else {
  set report_dir $::env(REPORTS_DIR)
}
file mkdir $report_dir

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# scan loads of a net, through buffers and inverter pairs
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^scan_lockup_} [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp {^scan_out_[0-9]+_buffer$} [$inst getName]]} {
        lappend found [list out $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

# chains as stitched
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set domain_of_net [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments [list {}]
  set lockups {}
  set out_buffer ""
  for {set step 0} {$out_buffer eq ""} {incr step} {
    set found [scan_loads $net]
    if {[llength $found] != 1 || $step > 100000} {
      utl::error FLW 870 "Chain $chain has [llength $found] scan loads after step $step."
    }
    lassign [lindex $found 0] kind inst inverted
    if {$inverted} {
      utl::error FLW 877 "Chain $chain reaches [$inst getName] through an odd number of inverters."
    }
    if {$kind eq "flop"} {
      set segment [lindex $segments end]
      lappend segment $inst
      lset segments end $segment
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      lappend lockups $inst
      lappend segments {}
      set net [[$inst findITerm Q] getNet]
    } else {
      set out_buffer $inst
    }
  }
  if {[$out_buffer getName] ne "scan_out_${chain}_buffer"} {
    utl::error FLW 871 "Chain $chain ends at [$out_buffer getName]."
  }

  set domains {}
  foreach segment $segments {
    set domain ""
    foreach inst $segment {
      set clock_net [[$inst findITerm CLK] getNet]
      set clock_name [$clock_net getName]
      if {![dict exists $domain_of_net $clock_name]} {
        dict set domain_of_net $clock_name [clock_port $clock_net]
      }
      if {$domain eq ""} {
        set domain [dict get $domain_of_net $clock_name]
      } elseif {[dict get $domain_of_net $clock_name] ne $domain} {
        utl::error FLW 872 "Chain $chain mixes $domain and [dict get $domain_of_net $clock_name] without a lockup latch."
      }
    }
    lappend domains $domain
  }
  lappend chains [dict create segments $segments lockups $lockups out $out_buffer domains $domains \
    head [[[lindex $segments 0 0] findITerm SI] getNet]]
}

# group centres in nearest neighbour order, then 2-opt, from a start point and to an optional finish point
proc order_groups {centres start finish} {
  set remaining [lsort -integer [dict keys $centres]]
  set order {}
  set here $start
  while {[llength $remaining] > 0} {
    set best ""
    foreach key $remaining {
      set gap [distance $here [dict get $centres $key]]
      if {$best eq "" || $gap < $best_gap} {
        set best $key
        set best_gap $gap
      }
    }
    lappend order $best
    set here [dict get $centres $best]
    set remaining [lsearch -all -inline -not -exact $remaining $best]
  }

  set points [list $start]
  foreach key $order {
    lappend points [dict get $centres $key]
  }
  set count [llength $order]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
        set after [distance [lindex $points [expr {$i - 1}]] [lindex $points $j]]
        if {$j < $count} {
          set next [lindex $points [expr {$j + 1}]]
        } else {
          set next $finish
        }
        if {$next ne ""} {
          set before [expr {$before + [distance [lindex $points $j] $next]}]
          set after [expr {$after + [distance [lindex $points $i] $next]}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set order [concat [lrange $order 0 [expr {$i - 2}]] [lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]] \
            [lrange $order $j end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# serpentine of narrow columns, west to east or mirrored
proc serpentine {units mirror} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, int(round(sqrt([llength $units] * $width / (3.0 * $height)))))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / $width))}]
    if {$mirror} {
      set column [expr {$columns - 1 - $column}]
    }
    if {$column % 2 == 0} {
      set along $y
    } else {
      set along [expr {-$y}]
    }
    lappend keyed [list $column $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# new order of each domain segment
# A synchronizer pair moves as one unit, first stage ahead of the second, so no chain can end on a first
# stage. The unit goes with the leaf of its first stage.
proc pin_place {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments [dict get [lindex $chains $chain] segments]
  set here [pin_place [$block findBTerm "scan_in\[$chain\]"]]
  set new_segments {}
  set segment_count [llength $segments]
  for {set index 0} {$index < $segment_count} {incr index} {
    set segment [lindex $segments $index]
    set groups [dict create]
    for {set i 0} {$i < [llength $segment]} {incr i} {
      set inst [lindex $segment $i]
      set members [list $inst]
      if {[regexp {sync\.first} [$inst getName]]} {
        regsub {sync\.first} [$inst getName] {sync.second} second
        incr i
        if {$i >= [llength $segment] || [[lindex $segment $i] getName] ne $second} {
          utl::error FLW 873 "Synchronizer stage [$inst getName] is not followed by $second."
        }
        lappend members [lindex $segment $i]
      }
      lassign [center $inst] x y
      dict lappend groups [leaf $inst] [list $x $y $members]
    }

    set keys [dict keys $groups]
    set centres [dict create]
    for {set key 0} {$key < [llength $keys]} {incr key} {
      set units [dict get $groups [lindex $keys $key]]
      set sum_x 0
      set sum_y 0
      foreach unit $units {
        incr sum_x [lindex $unit 0]
        incr sum_y [lindex $unit 1]
      }
      dict set centres $key [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
    }
    if {$index == $segment_count - 1} {
      set finish [pin_place [$block findBTerm "scan_out\[$chain\]"]]
    } else {
      set finish ""
    }
    set order [order_groups $centres $here $finish]

    # each group enters near the previous exit and leaves towards the next group
    set sequence {}
    for {set position 0} {$position < [llength $order]} {incr position} {
      set units [dict get $groups [lindex $keys [lindex $order $position]]]
      if {$position + 1 < [llength $order]} {
        set target [dict get $centres [lindex $order [expr {$position + 1}]]]
      } else {
        set target $finish
      }
      set best ""
      foreach mirror {0 1} {
        set forward [serpentine $units $mirror]
        foreach candidate [list $forward [lreverse $forward]] {
          set cost [distance $here [lrange [lindex $candidate 0] 0 1]]
          if {$target ne ""} {
            set cost [expr {$cost + [distance [lrange [lindex $candidate end] 0 1] $target]}]
          }
          if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
          }
        }
      }
      foreach unit $best {
        lappend sequence {*}[lindex $unit 2]
      }
      set here [center [lindex $sequence end]]
    }
    lappend new_segments $sequence
  }
  lappend new_chains $new_segments
}

# links that cross leaves and flop to flop wire
proc chain_figures {segments} {
  set crossing 0
  set wire 0
  set previous ""
  foreach segment $segments {
    set start 1
    foreach inst $segment {
      if {$previous ne ""} {
        set wire [expr {$wire + [distance [center $previous] [center $inst]]}]
        if {!$start && [leaf $previous] ne [leaf $inst]} {
          incr crossing
        }
      }
      set start 0
      set previous $inst
    }
  }
  return [list $crossing $wire]
}

# restitching
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [regexp {^scan_out_} [$inst getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc place_beside {inst near} {
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

set instances_before [llength [$block getInsts]]
set released {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old [lindex $chains $chain]
  set segments [lindex $new_chains $chain]
  set lockups [dict get $old lockups]

  foreach segment $segments {
    foreach inst $segment {
      set iterm [$inst findITerm SI]
      lappend released [[$iterm getNet] getName]
      $iterm disconnect
    }
  }

  for {set index 0} {$index < [llength $segments]} {incr index} {
    set segment [lindex $segments $index]
    if {$index == 0} {
      set source [dict get $old head]
    } else {
      set source [[[lindex $lockups [expr {$index - 1}]] findITerm Q] getNet]
    }
    foreach inst $segment {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }

    # the lockup latch follows the segment's new last flop
    set last [lindex $segment end]
    if {$index < [llength $lockups]} {
      set lockup [lindex $lockups $index]
      foreach pin {D CLK} {
        set iterm [$lockup findITerm $pin]
        lappend released [[$iterm getNet] getName]
        $iterm disconnect
      }
      [$lockup findITerm D] connect [[$last findITerm QN] getNet]
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      place_beside $lockup $last
    }
  }

  set out_buffer [dict get $old out]
  set iterm [$out_buffer findITerm A]
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [[[lindex $segments end end] findITerm QN] getNet]
  place_beside $out_buffer [lindex $segments end end]
}

# buffers and inverters left without loads
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dangling $net
  }
}
set removed [expr {$instances_before - [llength [$block getInsts]]}]

# chain report and flop order, as the stitching writes them
set report [open $report_dir/scan_chains.rpt w]
set order [open $report_dir/scan_order.txt w]
set figures [open $report_dir/scan_restitch.rpt w]
set lengths {}
set lockup_lines {}
foreach segments $new_chains {
  lappend lengths [llength [concat {*}$segments]]
}
set flop_count [tcl::mathop::+ {*}$lengths]
set lockup_count [tcl::mathop::+ {*}[lmap old $chains {llength [dict get $old lockups]}]]
puts $report "scan flops $flop_count, chains $chain_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "lockup latches $lockup_count"
puts $report ""
puts $report [format "%-5s %-7s %-7s %-12s %-8s %-10s %s" chain length lockups wire_um inverted ports domains]
puts $figures [format "%-5s %-7s %-7s %-9s %-9s %-9s %-10s %-10s" chain length leaves crossing crossing least wire_um wire_um]
puts $figures [format "%-5s %-7s %-7s %-9s %-9s %-9s %-10s %-10s" "" "" "" before after "" before after]
set totals {0 0 0 0 0 0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old [lindex $chains $chain]
  set segments [lindex $new_chains $chain]
  set domains {}
  set position 0
  set leaves 0
  set least 0
  for {set index 0} {$index < [llength $segments]} {incr index} {
    set segment [lindex $segments $index]
    set domain [lindex [dict get $old domains] $index]
    lappend domains $domain [llength $segment]
    foreach inst $segment {
      puts $order "$chain $position $domain [$inst getName]"
      incr position
    }
    set segment_leaves [llength [lsort -unique [lmap inst $segment {leaf $inst}]]]
    incr leaves $segment_leaves
    incr least [expr {$segment_leaves - 1}]
    if {$index > 0} {
      set lockup [lindex [dict get $old lockups] [expr {$index - 1}]]
      set from [lindex [dict get $old domains] [expr {$index - 1}]]
      lappend lockup_lines "lockup [$lockup getName] chain $chain $from -> $domain after\
        [[lindex $segments [expr {$index - 1}] end] getName] before [[lindex $segment 0] getName]"
    }
  }
  lassign [chain_figures [dict get $old segments]] crossing_before wire_before
  lassign [chain_figures $segments] crossing_after wire_after
  set length [lindex $lengths $chain]
  set wire_before [expr {double($wire_before) / $dbu}]
  set wire_after [expr {double($wire_after) / $dbu}]
  puts $report [format "%-5d %-7d %-7d %-12.0f %-8s %-10s %s" $chain $length [llength [dict get $old lockups]] \
    $wire_after [expr {$length % 2 ? "yes" : "no"}] "scan_in\[$chain\]->scan_out\[$chain\]" $domains]
  puts $figures [format "%-5d %-7d %-7d %-9d %-9d %-9d %-10.0f %-10.0f" $chain $length $leaves \
    $crossing_before $crossing_after $least $wire_before $wire_after]
  set totals [lmap total $totals value [list $leaves $crossing_before $crossing_after $least $wire_before $wire_after] {
    expr {$total + $value}
  }]
}
lassign $totals leaves crossing_before crossing_after least wire_before wire_after
puts $report ""
puts $report [format "flop to flop wire %.0f um" $wire_after]
puts $report ""
foreach line $lockup_lines {
  puts $report $line
}
puts $figures [format "%-5s %-7d %-7d %-9d %-9d %-9d %-10.0f %-10.0f" all $flop_count $leaves \
  $crossing_before $crossing_after $least $wire_before $wire_after]
puts $figures ""
puts $figures "links within a domain segment whose flops have different CLK nets; least is one per leaf change"
puts $figures "buffers removed from the old links $removed"
close $report
close $order
close $figures
utl::info FLW 874 "Scan links across leaves $crossing_before before, $crossing_after after (at least $least)."
utl::info FLW 875 [format "Scan flop to flop wire %.0f um before, %.0f um after." $wire_before $wire_after]
utl::info FLW 876 "Restitched $flop_count scan flops, $lockup_count lockup latches, $removed buffers removed."
