# setup repair on the legal placement, then legal places again
# Register copies are barred, because the register and equivalence checks pair registers by name.
# The few ends that no repair can reach are set apart, so that the others are closed. A percent of
# the period is priced at ten percent of area, because the block is sized by its SRAMs, not its cells.
estimate_parasitics -placement
set_opt_config -close_reachable 1
set_opt_config -area_per_period 10
repair_timing -setup -copy_registers off
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
