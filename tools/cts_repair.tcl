# after the clock tree: SRAM clocks, scan order by leaf, lite_clk delay, constraints again, repair at both
# corners
source $::env(MCR_ROOT)/flow/cts_sram.tcl
source $::env(MCR_ROOT)/flow/scan_restitch.tcl
source $::env(MCR_ROOT)/flow/lite_clock_delay.tcl
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(MCR_ROOT)/flow/sram_clock_offset.tcl

# Port budgets count from the mean arrival at the registers, which the helper of the SDC takes from the
# built tree, so the SDC is read again once the SRAM clocks stand.
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]

# The functional SDC holds scan_en at 0, which hides the scan shift paths. They are freed here, so that
# hold repair covers them as well.
unset_case_analysis [get_ports scan_en]

source $::env(MCR_ROOT)/flow/port_buffers.tcl

estimate_parasitics -placement
set_opt_config -close_reachable 1
set_opt_config -area_per_period 10
set_opt_config -copy_registers off
source $::env(MCR_ROOT)/tools/hold_repair.tcl
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 833 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
