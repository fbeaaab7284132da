# Rows closer than 2 um to a macro are cut. Every channel is either abutted or at least 14 um wide, so no
# row beside a macro is left too short for a tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2
