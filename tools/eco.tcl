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
repair_routed_timing -hold_margin 5 -extract_args $extraction \
  -repair_args {-copy_registers off} -hold_args {-copy_registers off} \
  -route_args [list -output_drc $::env(MCR_REPORTS)/eco_drc.rpt -droute_end_iter 64]

extract_parasitics -for_timing {*}$extraction
report_scenes "After the ECO"
write_db $::env(MCR_ODB_OUT)
