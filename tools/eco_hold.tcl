# hold repair on sign-off's extraction, after the ECO: laypnr -exit tools/eco_hold.tcl with MCR_PLATFORM,
# MCR_SDC, MCR_SHIFT_SDC, MCR_DONT_USE, MCR_ODB, MCR_SPEF, MCR_ODB_OUT and MCR_REPORTS set
# The ECO times hold on laypnr's own extraction, which gives the nets about 12% more capacitance than the
# extraction that sign-off runs, and so reads hold up to 10 ps better at FF (README.rst, Extraction and its
# margin). This pass reads MCR_SPEF, which OpenROAD's extraction wrote from the ECO's layout as sign-off's
# does, for every scene, and pads the ends that miss the block's 6 ps of hold there.
set platform $::env(MCR_PLATFORM)
define_corners slow fast
set slow_libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]
set fast_libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*]
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
set sram $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner slow $sram
read_liberty -corner fast $sram
read_db $::env(MCR_ODB)
set_dont_use $::env(MCR_DONT_USE)
source $platform/setRC.tcl

# One file serves every scene, because sign-off's extraction gives the same wires at SS, TT and FF. It is
# read ahead of the constraints, since their port delays count from a register near the mean clock
# arrival, and that register is chosen on the wires that the session has when the SDC is read.
read_spef $::env(MCR_SPEF)
read_spef -name signoff $::env(MCR_SPEF)

set ::clock_tree_built 1
read_sdc -mode func $::env(MCR_SDC)
set_mode func
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(MCR_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty [concat $slow_libraries $sram] -spef signoff
define_scene shift_fast -mode shift -liberty [concat $fast_libraries $sram] -spef signoff
set_mode func


proc report_scenes {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 1]
    utl::info FLW 850 "$label, $scene: setup $setup ps, hold $hold ps."
  }
}
report_scenes "Before the hold pass"

# pins of each signal net, to find the nets that the repair changed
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

# The margin is the block's 6 ps and 1 ps for the new cells' short nets, which the file lacks and which
# are timed without wire until the next extraction.
set old_shapes [net_shapes]
set old_cells [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 7 -hold_missed_only -copy_registers off
set_dont_use $delay_cells
detailed_placement
utl::info FLW 851 "Placement violations [check_placement -verbose]."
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
detailed_route -droute_end_iter 64 -output_drc $::env(MCR_REPORTS)/eco_hold_drc.rpt
set added [expr {[llength [[ord::get_db_block] getInsts]] - $old_cells}]
utl::info FLW 852 "$added cells added, $touched nets routed again."
write_db $::env(MCR_ODB_OUT)
