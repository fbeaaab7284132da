set platform $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram7_64x256.lef
read_lef $platform/fakeram_256x128.lef
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
