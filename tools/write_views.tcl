# laypnr -exit tools/write_views.tcl with MCR_PLATFORM, MCR_ODB, MCR_SPEF, MCR_SDC, MCR_CORNER and MCR_LIB set
# One corner a session: with several loaded, every model takes the slow clock-to-output.
set platform $::env(MCR_PLATFORM)
set corner $::env(MCR_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${suffix}_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
read_spef $::env(MCR_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name mcr_$corner -cell_name mcr $::env(MCR_LIB)
