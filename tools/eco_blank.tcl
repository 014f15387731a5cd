# ECO of release 1.2 (CTRL.blank_untracked) on the routed 1.1 database, one step a session:
# laypnr -exit tools/eco_blank.tcl with MCR_STEP (place, repair, hold, fill or report), MCR_PLATFORM, MCR_ROOT,
# MCR_THREADS, MCR_SDC, MCR_SHIFT_SDC, MCR_DONT_USE, MCR_STEPS (the folder of the steps' databases), MCR_BASE_ODB and
# MCR_BASE_ORDER (place), MCR_ODB, MCR_SPEF and MCR_REPORTS (report) set
set platform $::env(MCR_PLATFORM)
set steps $::env(MCR_STEPS)
set step $::env(MCR_STEP)

define_corners slow typical fast
set sram $platform/lib/NLDM/fakeram_256x64.lib
foreach {corner tag} {slow SS typical TT fast FF} {
  set libraries($corner) [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_*.lib*] $sram]
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
set inputs {place "" repair place.odb hold repair.odb fill hold.odb report ""}
if {$step eq "place"} {
  read_db $::env(MCR_BASE_ODB)
} elseif {$step eq "report"} {
  read_db $::env(MCR_ODB)
} else {
  read_db $steps/[dict get $inputs $step]
}
set_dont_use $::env(MCR_DONT_USE)
source $platform/setRC.tcl
set block [ord::get_db_block]

set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# new registers, their clock, and the flop that follows each on its scan chain
# Chains 0 to 14 hold 1,719 flops and chain 15 holds 1,718. The lite_clk register goes between two
# lite_clk flops of chain 5, the fit unit's flag on chain 9 and the warp's blank bit on chain 15, so the
# chains end at 1,719 or 1,720 and no chain changes clock domain at a new flop.
set registers {
  {u_regs.cfg_blank_untracked$_DFFE_PP_} lite_clk 5 {u_regs.cfg_window_y\[9\]$_DFFE_PP_}
  {u_fit.ovl_untracked$_SDFFE_PP0P_} core_clk 9 {u_warp.plane_low\[24\]$_DFFE_PP_}
  {u_warp.blank$_SDFFE_PP0P_} core_clk 15 {u_corr_array.lane\[11\].u_lane.sum_tw\[8\]$_DFFE_PP_}
}

# timing in both modes, every corner a scene of each
# The parasitics come ahead of the constraints, since their port delays count from a register near the
# mean clock arrival, which is chosen on the wires that the session has when the SDC is read.
proc read_constraints {spef} {
  set parasitics {}
  if {$spef ne ""} {
    read_spef $spef
    read_spef -name extracted $spef
    set parasitics {-spef extracted}
  }
  set ::clock_tree_built 1
  read_sdc -mode func $::env(MCR_SDC)
  set_mode func
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(MCR_SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  foreach corner {slow typical fast} {
    define_scene shift_$corner -mode shift -liberty $::libraries($corner) {*}$parasitics
  }
  set_mode func
}

set scenes {slow typical fast shift_slow shift_typical shift_fast}
proc report_scenes {label} {
  foreach scene $::scenes {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 1]
    utl::info FLW 870 "$label, $scene: setup $setup ps, hold $hold ps."
  }
  utl::info FLW 871 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations."
}

# pins of each signal net, to find the nets whose wires must go
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc route_changed_nets {old_shapes report} {
  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $old_shapes $name] && [dict get $old_shapes $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -output_drc $report
  return $touched
}

proc base_cells {} {
  set file [open $::steps/base_cells.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set cells [dict create]
  foreach name $names {
    dict set cells $name 1
  }
  return $cells
}

# Cells of release 1.1 are LOCKED while the placer runs, so only the ECO's own cells move.
proc place_new_cells {base} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 872 "Placement violations [check_placement -verbose]."
}

# parasitics of the layout as sign-off extracts them, by OpenROAD from a DEF of this session
proc extract {name} {
  write_def $::steps/$name.def
  set ::env(MCR_DEF) $::steps/$name.def
  set ::env(MCR_SPEF) $::steps/$name.spef
  exec openroad -no_splash -threads $::env(MCR_THREADS) -exit $::env(MCR_ROOT)/flow/extract.tcl \
    > $::steps/$name.spef.log 2>@1
  file delete $::steps/$name.def
  return $::steps/$name.spef
}

if {$step eq "place"} {
  # fill aside, its cells listed to be put back where the ECO leaves their sites free
  set fill [open $steps/base_fill.txt w]
  set cells [open $steps/base_cells.txt w]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} {
      puts $fill "[$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]"
      odb::dbInst_destroy $inst
      incr removed
    } else {
      puts $cells [$inst getName]
    }
  }
  close $fill
  close $cells
  utl::info FLW 873 "$removed fill cells set aside."
  set base [base_cells]

  read_constraints ""
  set old_shapes [net_shapes]
  global_route -start_incremental

  # New nets take the prefix eco_blank_net_, since a Verilog netlist can't give a net and a cell one name.
  # The nets of 1.1 are found by the cells they join, as follows.
  #   _089305_ CTRL write or lite reset (the select of cfg_resp_enable), _089306_ its inverse
  #   net2334, net2329 lite reset inverted; net6056 read load or lite reset
  #   _031855_ and net13634 write_strobe[1] and its inverse; _000284_ write_data[12] inverted
  #   _007809_ to _007818_ read_address[2] to [11] inverted; _100950_ next state of read_data[12]
  #   net11536 and net17926 hold of ovl_phase, _061857_ its load; _027016_ fe_tracked inverted
  #   _060828_ and net5302 the warp's acceptance enable (ready_q and first_seen) and its inverse
  #   net16617 core reset inverted in the warp; _059993_ the valid bit of the phase-table entry
  set new_cells {
    {u_regs.cfg_blank_untracked$_DFFE_PP_} SDFHx1_ASAP7_75t_L _191858_ {D eco_blank_net_ctrl_d QN eco_blank_net_ctrl_n}
    eco_blank_ctrl_q INVx1_ASAP7_75t_L _191858_ {A eco_blank_net_ctrl_n Y eco_blank_net_ctrl_q}
    eco_blank_write_bit INVx1_ASAP7_75t_L _191858_ {A _000284_ Y eco_blank_net_write_bit}
    eco_blank_ctrl_next AO22x1_ASAP7_75t_L _191858_
      {A1 eco_blank_net_ctrl_q A2 net13634 B1 eco_blank_net_write_bit B2 _031855_ Y eco_blank_net_ctrl_next}
    eco_blank_ctrl_d AO32x1_ASAP7_75t_L _191858_
      {A1 _089305_ A2 eco_blank_net_ctrl_next A3 net2334 B1 eco_blank_net_ctrl_q B2 _089306_ Y eco_blank_net_ctrl_d}
    eco_blank_read_low AND5x1_ASAP7_75t_L _187383_
      {A _007810_ B _007811_ C _007812_ D _007813_ E _007814_ Y eco_blank_net_read_low}
    eco_blank_read_bit2 INVx1_ASAP7_75t_L _187383_ {A _007809_ Y eco_blank_net_read_bit2}
    eco_blank_read_high AND5x1_ASAP7_75t_L _187383_
      {A _007815_ B _007816_ C _007817_ D _007818_ E eco_blank_net_read_bit2 Y eco_blank_net_read_high}
    eco_blank_read_ctrl AND5x1_ASAP7_75t_L _187383_
      {A eco_blank_net_read_low B eco_blank_net_read_high C net6056 D net2329 E eco_blank_net_ctrl_q Y eco_blank_net_read_ctrl}
    eco_blank_read_d OR2x2_ASAP7_75t_L _187383_ {A _100950_ B eco_blank_net_read_ctrl Y eco_blank_net_read_d}
    {u_fit.ovl_untracked$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L _149867_ {D eco_blank_net_untracked_d QN eco_blank_net_untracked_n}
    eco_blank_untracked_q INVx1_ASAP7_75t_L _149867_ {A eco_blank_net_untracked_n Y eco_blank_net_untracked_q}
    eco_blank_untracked_d AO32x1_ASAP7_75t_L _149867_
      {A1 net11536 A2 net17926 A3 eco_blank_net_untracked_q B1 _027016_ B2 _061857_ Y eco_blank_net_untracked_d}
    {u_warp.blank$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L _173858_ {D eco_blank_net_warp_d QN eco_blank_net_warp_n}
    eco_blank_warp_q INVx1_ASAP7_75t_L _173858_ {A eco_blank_net_warp_n Y eco_blank_net_warp_q}
    eco_blank_warp_load AND2x2_ASAP7_75t_L _173858_ {A _060828_ B net16617 Y eco_blank_net_warp_load}
    eco_blank_warp_hold AND2x2_ASAP7_75t_L _173858_ {A net5302 B net16617 Y eco_blank_net_warp_hold}
    eco_blank_warp_d AO32x1_ASAP7_75t_L _173858_
      {A1 eco_blank_net_warp_load A2 eco_blank_net_ctrl_q A3 eco_blank_net_untracked_q B1 eco_blank_net_warp_q B2 eco_blank_net_warp_hold Y eco_blank_net_warp_d}
    eco_blank_entry_valid AND2x2_ASAP7_75t_L _173858_ {A _059993_ B eco_blank_net_warp_n Y eco_blank_net_entry_valid}
  }
  set rewired {
    {u_regs.read_data\[12\]$_DFFE_PP_} D eco_blank_net_read_d
    _173858_ A3 eco_blank_net_entry_valid
  }

  # cells at their anchors, then legal sites
  foreach {name master anchor pins} $new_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      [$inst findITerm $pin] connect $net
    }
    set location [[$block findInst $anchor] getLocation]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  foreach {name pin net_name} $rewired {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
  }
  place_new_cells $base

  # clock leaf nearest each new register
  foreach {name clock chain next} $registers {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
      if {![string match "clkbuf_leaf_*_$clock" [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm Y] getNet]
    [$flop findITerm CLK] connect $leaf
    utl::info FLW 874 "$name joins [$leaf getName], [format %.2f [expr {$best_distance / 1000.0}]] um from its buffer."
  }

  # scan: each new register goes ahead of the flop named for it, on that flop's enable
  foreach {name clock chain next} $registers {
    set flop [$block findInst $name]
    set follower [$block findInst $next]
    set scan_in [[$follower findITerm SI] getNet]
    [$flop findITerm SE] connect [[$follower findITerm SE] getNet]
    [$flop findITerm SI] connect $scan_in
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect [[$flop findITerm QN] getNet]
  }

  # scan order of release 1.1 with the new registers
  set file [open $::env(MCR_BASE_ORDER)]
  set order [split [string trim [read $file]] "\n"]
  close $file
  set inserted [dict create]
  foreach {name clock chain next} $registers {
    dict set inserted $next [list $name $clock]
  }
  set file [open $steps/scan_order.txt w]
  set previous_chain -1
  foreach line $order {
    regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain index clock name
    if {$chain != $previous_chain} {
      set position 0
      set previous_chain $chain
    }
    if {[dict exists $inserted $name]} {
      lassign [dict get $inserted $name] new_name new_clock
      puts $file "$chain $position $new_clock $new_name"
      incr position
    }
    puts $file "$chain $position $clock $name"
    incr position
  }
  close $file

  set touched [route_changed_nets $old_shapes $steps/place_drc.rpt]
  utl::info FLW 875 "[expr {[llength $new_cells] / 4}] cells added, $touched nets routed."
  write_db $steps/place.odb
}

if {$step in {repair hold}} {
  set spef [extract ${step}_in]
  read_constraints $spef
  report_scenes "Before $step"
  set base [base_cells]

  # Only new cells may change: every cell of 1.1 is held as it is, so the repair can only add cells to
  # the nets of 1.1.
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set old_shapes [net_shapes]
  set old_count [llength [$block getInsts]]
  global_route -start_incremental
  if {$step eq "repair"} {
    repair_design
    repair_timing -setup -skip_cell_moves -skip_buffer_removal -skip_pin_swap -copy_registers off
  }

  # The hold pass covers SS, TT and FF of both modes, with 1 ps over the block's 6 ps for the new cells'
  # short nets, which are timed without wire until the next extraction.
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 7 -hold_missed_only -skip_cell_moves -copy_registers off
  set_dont_use $delay_cells
  place_new_cells $base
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set touched [route_changed_nets $old_shapes $steps/${step}_drc.rpt]
  utl::info FLW 876 "[expr {[llength [$block getInsts]] - $old_count}] cells added, $touched nets routed again."
  write_db $steps/$step.odb
}

if {$step eq "fill"} {
  # fill of 1.1 back where its sites are still free, the gaps filled anew
  set base [base_cells]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set file [open $steps/base_fill.txt]
  set kept 0
  set dropped 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name master x y orient status source
    set master [[ord::get_db] findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    incr kept
  }
  close $file
  set before [llength [$block getInsts]]
  filler_placement -prefix ECO_FILLER_ $fill_masters
  set added [expr {[llength [$block getInsts]] - $before}]
  utl::info FLW 877 "Fill of 1.1: $kept cells kept, $dropped removed. $added fill cells added."
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  utl::info FLW 878 "Placement violations [check_placement -verbose]."
  check_power_grid -net VDD
  check_power_grid -net VSS
  write_db $steps/fill.odb
}

if {$step eq "report"} {
  read_constraints $::env(MCR_SPEF)
  set reports $::env(MCR_REPORTS)
  set summary [open $reports/timing.rpt w]
  foreach scene $scenes {
    set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    set corner [string map {shift_ ""} $scene]
    puts $summary [format "%-5s %-7s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  hold TNS %10.1f ps" \
      $mode $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]}]]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/hold_$scene.rpt
    report_clock_skew -scenes $scene > $reports/skew_$scene.rpt
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $summary "cells $cells, without fill, decap and taps"

  # clock of each new register against the other registers on its leaf, at SS in the functional mode
  foreach {name clock chain next} $registers {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    set own [get_property [get_pins "$name/CLK"] arrival_max_rise]
    set others {}
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] ne $name && [[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {[string is double -strict $arrival]} {
          lappend others $arrival
        } else {
          utl::warn FLW 879 "No clock arrival at [$inst getName]/CLK ($arrival)."
        }
      }
    }
    set others [lsort -real $others]
    set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    puts $summary [format "%s on %s: clock arrival %.1f ps, leaf from %.1f to %.1f ps (mean %.1f), %+.1f ps from the mean" \
      $name [$leaf getName] $own [lindex $others 0] [lindex $others end] $mean [expr {$own - $mean}]]
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_design_area > $reports/area.rpt
}
