# laypnr -threads 1 -exit tools/trial_interp_region.tcl from the checkout, with MCR_PLATFORM, MCR_ODB, MCR_SPEF
# and MCR_OUT set
# The vertical fraction registers of the worst setup path move beside the vertical interpolation and onto the
# clock leaf of its output registers, in memory only, so that the gain of a placement region can be measured
# before the flow gets one. Nothing is written back to the database.
set platform $::env(MCR_PLATFORM)
set out $::env(MCR_OUT)
file mkdir $out
set rules $platform/rcx_patterns.rules

# load func at SS
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
read_spef $::env(MCR_SPEF)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/mcr_func.sdc
set_propagated_clock [all_clocks]

# before and after are both timed on the extraction of this session, which differs from the read SPEF
follow_edits
puts "before: [follow_edits -detailed -extract_args [list -ext_model_file $rules -exact]]"
set watched [get_pins {u_warp.u_interp.out_data[4]$_DFF_P_/D u_warp.tag[9]$_DFFE_PP_/D}]
set moved_clocks [get_pins {u_warp.u_interp.fraction_v_h[3]$_DFF_P_/CLK u_warp.u_interp.fraction_v_h[4]$_DFF_P_/CLK}]
report_checks -path_delay max -to $watched -group_path_count 2 -format end -digits 2 > $out/before.rpt
report_checks -path_delay max -from $moved_clocks -group_path_count 3 -format end -digits 2 >> $out/before.rpt

# fraction_v_h[3] and [4] beside the first cells of the vertical step, on the leaf of out_data[4]
set block [ord::get_db_block]
set leaf [$block findNet clknet_leaf_248_core_clk]
foreach {bit x y} {3 297.0 81.0 4 298.5 82.0} {
  set name "u_warp.u_interp.fraction_v_h\[$bit\]\$_DFF_P_"
  place_inst -name $name -location [list $x $y]
  set clock [[$block findInst $name] findITerm CLK]
  $clock disconnect
  $clock connect $leaf
}
puts "after: [follow_edits -detailed -extract_args [list -ext_model_file $rules -exact]]"

report_checks -path_delay max -to $watched -group_path_count 2 -format end -digits 2 > $out/after.rpt
report_checks -path_delay max -from $moved_clocks -group_path_count 3 -format end -digits 2 >> $out/after.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 2 >> $out/after.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format end -digits 2 >> $out/after.rpt
