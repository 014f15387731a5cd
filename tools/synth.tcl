# gatesyn tools/synth.tcl PLATFORM_DIR SDC OUT_FOLDER THREADS RTL_FILES..
lassign $argv platform sdc out threads
set rtl [lrange $argv 4 end]
set_thread_count $threads

# libraries at SS, LVT only, the SRAM last because the first library sets the units
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib
read_liberty {*}$libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x64.lef

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that can become an SDFH after the floorplan.
# Fractional drives are barred as the layout flow bars them.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, stored upright, so that the equivalence and register checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top mcr {*}$rtl
link_design mcr

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium

write_netlist $out/mcr.v
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
