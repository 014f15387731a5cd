# timing of a saved stage at SS and FF in functional mode: laypnr -threads N -exit tools/report_stage.tcl
# MCR_PARASITICS is placement, extraction (laypnr's own) or the path of a SPEF file.
set platform $::env(MCR_PLATFORM)
define_corners slow fast
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
  read_liberty -corner slow $library
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*] {
  read_liberty -corner fast $library
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
# A SPEF file is read ahead of the constraints: their port delays count from a register near the mean clock
# arrival, which is chosen on the wires that the session has when the SDC is read.
set parasitics $::env(MCR_PARASITICS)
if {$parasitics ni {placement extraction}} {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(MCR_ROOT)/constraints/mcr_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$parasitics eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set reports $::env(MCR_REPORTS)
set summary [open $reports/timing.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  hold TNS %10.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]]
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/hold_$corner.rpt
  report_clock_skew -corner $corner > $reports/skew_$corner.rpt
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr cells
  }
}
puts $summary "cells $cells, without fill, decap and taps"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
