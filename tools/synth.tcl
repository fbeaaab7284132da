lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# slow corner, every threshold; the first file sets the units and the macros come last
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]

# every flop must have a scan twin (SDFH), so the layout can swap it
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_rtl -top merapi_ofr $sources

# keep every register under its own name for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronisers keep the kit cells of their test-mode bypass, so case analysis can resolve it,
# instead of merging the reset port into the gates that the synchronised reset drives.
set_dont_touch {u_core_reset u_apb_reset}

read_sdc -read_dir /opt/signoff $sdc_file

# The constraints count port budgets from the registers' mean clock arrival. Without a latency gatesyn
# counts them from the clock's source, less the depth of the tree it foresees: it then found the output
# stage 131 ps short, took the clock as out of reach (FLOW-042), and let every other path miss by as much.
set_clock_latency 0 [get_clocks {clk pclk}]
# In function the reset ports reach the outputs only through the synchronisers' test-mode bypass, which
# case analysis closes at sign-off; synthesis timed presetn to apb_pready through it, 45 ps short.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
# Synthesis keeps no margin of its own, and the estimate that it meets leaves out what layout loses (clock
# skew, derates against a propagated tree), so its late derate is 5 % over the constraints' 1.05.
set_timing_derate -late 1.10

synthesize -effort high -stages $out_dir/stages

write_netlist -flat $out_dir/merapi_ofr.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_design_area > $out_dir/area.rpt
