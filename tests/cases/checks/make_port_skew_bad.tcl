# placed DEF of port_skew_bad.v: openroad -exit make_port_skew_bad.tcl, with PLATFORM and OUTPUT set
set platform $::env(PLATFORM)
set here [file dirname [file normalize [info script]]]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $here/port_skew_bad.v
link_design port_skew_bad
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# cells in one row, 0.864 um apart
set x 1080
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 1080
  $inst setPlacementStatus PLACED
  incr x 864
}
write_def $::env(OUTPUT)
