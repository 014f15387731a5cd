# laypnr -threads 1 -exit tools/worst_paths.tcl from the checkout, with MCR_PLATFORM, MCR_ODB, MCR_SPEF,
# MCR_MODE (func, shift), MCR_CORNER (slow, typical, fast) and MCR_OUT set
set mode $::env(MCR_MODE)
set out $::env(MCR_OUT)
file mkdir $out

# load one corner
# A served session that already holds the layout skips this, so the reports can be repeated without a reload.
if {[ord::get_db_block] eq "NULL"} {
  set suffix [dict get {slow SS typical TT fast FF} $::env(MCR_CORNER)]
  foreach library [glob $::env(MCR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_${suffix}_nldm_*.lib*] {
    read_liberty $library
  }
  read_liberty $::env(MCR_PLATFORM)/lib/NLDM/fakeram_256x64.lib
  read_db $::env(MCR_ODB)
  read_spef $::env(MCR_SPEF)

  # the port budgets count from the mean arrival of the built tree
  set ::clock_tree_built 1
  read_sdc constraints/mcr_$mode.sdc
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# worst endpoints of every path group
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end -digits 2 > $out/${side}_ends.rpt
  report_checks -path_delay $side -group_path_count 25 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout net} -digits 2 > $out/${side}_paths.rpt
}

# endpoints named in MCR_ENDPOINTS, a line each: max or min, a tab and the pin
if {[info exists ::env(MCR_ENDPOINTS)] && [file exists $::env(MCR_ENDPOINTS)]} {
  set named [open $::env(MCR_ENDPOINTS)]
  file delete $out/named_ends.rpt $out/named_paths.rpt
  while {[gets $named line] >= 0} {
    lassign [split $line \t] side pin
    report_checks -to [get_pins $pin] -path_delay $side -format end -digits 2 >> $out/named_ends.rpt
    report_checks -to [get_pins $pin] -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout net} -digits 2 >> $out/named_paths.rpt
  }
  close $named
}

# where the time of the late paths goes
report_failing_paths -format tsv -bits -slack_max 1000 -max_count 60 -file $out/max_parts.tsv

if {$mode eq "func"} {
  # crossings between core_clk and lite_clk, scan paths and reset synchronizers included
  foreach {from to} {core_clk lite_clk lite_clk core_clk} {
    foreach side {max min} {
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 200 \
        -format end -digits 2 > $out/${from}_to_${to}_${side}_ends.rpt
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout net} -digits 2 > $out/${from}_to_${to}_${side}_paths.rpt
    }
  }

  # register port
  # Its delays are set against lite_clk, so these paths stay in one clock and are reported apart.
  set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
  set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
  set port_report $out/register_port.rpt
  report_checks -from $lite_inputs -path_delay min_max -group_path_count 3 -format end -digits 2 > $port_report
  report_checks -to $lite_outputs -path_delay min_max -group_path_count 3 -format end -digits 2 >> $port_report
  report_checks -from $lite_inputs -to [get_clocks core_clk] -path_delay min_max -format end -digits 2 >> $port_report
  report_checks -from [get_clocks core_clk] -to $lite_outputs -path_delay min_max -format end -digits 2 >> $port_report
}
