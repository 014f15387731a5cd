# clock pin slew at the typical corner: laypnr -threads N -exit tools/report_clock_slew.tcl
# MCR_PARASITICS is placement or extraction.
set platform $::env(MCR_PLATFORM)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
set ::clock_tree_built 1
read_sdc $::env(MCR_ROOT)/constraints/mcr_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(MCR_PARASITICS) eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set report [open $::env(MCR_REPORTS)/clock_slew.rpt w]
puts $report [format "typical corner: largest clock pin slew %.1f ps at %s, %d pins over %.0f ps" \
  $worst $worst_pin $over $limit]
close $report
