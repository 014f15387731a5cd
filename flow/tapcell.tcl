# taps, and rows cut round the SRAMs with a keep-out on every side
# Row pieces under 14 um are dropped, because the kit's taps can't reach them.
set keep_out 1.08
tapcell -distance 24 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out \
  -row_min_width 14
