# TAPS
# Every row piece gets taps, the 14 um rows in the pair channels too. The keep-out around the
# banks cuts the rows.
set tap_master TAPCELL_ASAP7_75t_L

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(BANK_HALO_UM) \
  -halo_width_y $::env(BANK_HALO_UM)
