# fill every row, tie every supply pin
read_db $::env(MCR_ODB)
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
utl::info FLW 850 "Placement violations [check_placement -verbose]."

# the stage stops on a supply shape or pin that the grid does not reach
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(MCR_ODB_OUT)
