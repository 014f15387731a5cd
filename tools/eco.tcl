# repair on the routed database in both modes, with extracted wires at SS and FF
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

# functional mode on the corners above, shift mode on scenes of its own
# Shift times the three clocks from one tester source, so the pixel FIFO's word paths into the core
# domain need hold there, which the functional mode leaves out as asynchronous.
set ::clock_tree_built 1
read_sdc -mode func $::env(MCR_SDC)
set_mode func
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(MCR_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty [concat $slow_libraries $sram]
define_scene shift_fast -mode shift -liberty [concat $fast_libraries $sram]
set_mode func

# worst slack of each scene, in ps
proc report_scenes {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 1]
    utl::info FLW 840 "$label, $scene: setup $setup ps, hold $hold ps."
  }
  utl::info FLW 841 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations."
}

set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
report_scenes "Before the ECO"

remove_fillers

# weak buffers on the clock trunks
# The tree builder leaves a few BUFx2 and BUFx3 above the leaves. Behind the routed wires their branches
# come out late, and one carries the AXI read port's registers about 30 ps past the clock's mean. They
# are sized up to the trunk's usual cell, and the nets that this moves are routed again.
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
set old_shapes [net_shapes]
global_route -start_incremental
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name] \
      && [regexp {^BUFx[23]_} [[$inst getMaster] getName]]} {
    replace_cell $name BUFx12f_ASAP7_75t_L
    incr resized
  }
}
detailed_placement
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
detailed_route -droute_end_iter 64
utl::info FLW 844 "$resized trunk clock buffers sized up, $touched nets routed again."
extract_parasitics -for_timing {*}$extraction
report_scenes "After the trunk buffers"

# repair with the delay cells
# This extraction gives the nets about 12% more capacitance than sign-off's and reads hold up to 10 ps
# better at FF, so the block's 6 ps of hold is not aimed at here: the hold pass that follows
# (tools/eco_hold.tcl) pads the ends on sign-off's own extraction. This repair mends setup, the limits and
# the ends that miss hold by far, such as the scan shift paths, and keeps 3 ps in hand, so that the pass
# after it has few ends left to pad; on the head's layout it then added 526 cells (runs/hold_causes.rst,
# trial H). The delay cells are freed for hold repair, and the command's setup repair can't be kept off
# them.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_routed_timing -hold_margin 3 -extract_args $extraction \
  -repair_args {-copy_registers off} -hold_args {-copy_registers off -hold_missed_only} \
  -route_args [list -output_drc $::env(MCR_REPORTS)/eco_drc.rpt -droute_end_iter 64]
set_dont_use $delay_cells

extract_parasitics -for_timing {*}$extraction
report_scenes "After the ECO"
write_db $::env(MCR_ODB_OUT)
