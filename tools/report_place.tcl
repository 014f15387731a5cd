# placed timing at SS in functional mode: laypnr -threads N -exit tools/report_place.tcl
set platform $::env(MCR_PLATFORM)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
read_sdc $::env(MCR_ROOT)/constraints/mcr_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max > $::env(MCR_REPORTS)/wns.rpt
report_tns > $::env(MCR_REPORTS)/tns.rpt
report_worst_slack -min > $::env(MCR_REPORTS)/hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(MCR_REPORTS)/paths.rpt
report_design_area > $::env(MCR_REPORTS)/area.rpt
