# split the stock helper's repair into setup, then hold, so that only hold repair takes the HB delay cells
# (about twice the delay of a BUFx4 for its area) and setup repair keeps to the list of cells not to use
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
}

# hold repair mends only the ends that miss, because by default it also pads ends that already meet
proc repair_timing_helper {args} {
  stock_repair_timing_helper -setup {*}$args
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  stock_repair_timing_helper -hold -hold_missed_only {*}$args
  set_dont_use $delay_cells
}
