# Taps at most 25 um apart, and no rows in pieces under 14 um, which would get none.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
