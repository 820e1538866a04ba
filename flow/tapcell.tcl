# Taps and end caps

# Cut the rows 2 um around every SRAM and place taps 25 um apart in a checkerboard, with a tap as end cap on every row
# segment. A cell is then never more than about 25 um from a tap in its own row or the next one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
