set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_64x256.lef
read_lef $platform/fakeram_256x128.lef
read_def $::env(PLACE_DEF)

# cells, macros and blockages; the supply grid would hide them
save_image -resolution 0.15 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
