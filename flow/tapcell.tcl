# TAPS
# Rows are cut 10 um around each macro, and rows left shorter than 14 um are
# removed, because such rows beside a macro get no tap.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 10 \
  -halo_width_y 10 \
  -row_min_width 14
