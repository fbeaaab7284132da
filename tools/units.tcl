lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the same build with every module kept, only to count cells by unit
set_thread_count 8
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
read_rtl -top merapi_ofr $sources
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc_file
synthesize
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/units.v
