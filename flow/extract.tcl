# parasitics of a routed layout, by OpenROAD's extraction, with MCR_PLATFORM, MCR_DEF and MCR_SPEF set
# The layout comes as DEF, and the session reads no Liberty, so the via resistances of the platform's
# setRC.tcl, which are in kilohms there, are set on the cut layers here in ohms.
set platform $::env(MCR_PLATFORM)
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(MCR_DEF)

set cuts 0
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "setRC.tcl names the cut layer $layer, which the technology LEF lacks"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts != 6} {
  error "setRC.tcl gave resistances for $cuts cut layers, and the stack has 6"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(MCR_SPEF)
