# Row pieces narrower than the bank channel, such as those between page-bank
# pairs, are dropped: they would hold cells that no tap reaches. Every piece
# left gets a tap at each end.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)
