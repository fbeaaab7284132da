# ECO on the routed database, by the router's own repair of routed timing: setup, hold and the slew and
# capacitance limits on extracted wires, in both modes at both corners. Reads and writes 5_route.odb and
# keeps the input as 5_route_pre_eco.odb, so that the finishing stages follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb

# a build may change cells of the routed layout in place first (ECO_CELLS_TCL)
if {[info exists ::env(ECO_CELLS_TCL)]} {
  source $::env(ECO_CELLS_TCL)
}

# Port budgets count from the register nearest the mean clock arrival, which sign-off picks on extracted
# wires. Read before extraction, the constraints took a register 50 ps late of the mean on route-13, and the
# ECO read setup 57 ps worse than sign-off. So the wires are extracted first, exactly, as sign-off does.
set rules_args [list -ext_model_file $::env(RCX_RULES) -exact]
extract_parasitics -for_timing {*}$rules_args

# The shift mode times clk to pclk paths that are asynchronous in function, so hold is repaired with
# both modes loaded.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

# laypnr starts a net that case analysis holds constant from a zero slew at its driver, where sign-off
# propagates the driver's own. scan_en and test_mode are constant in both modes, so their trees read 0.15 ns
# here against 0.44 ns at sign-off. A third mode leaves them free and checks no path, only slew and load,
# at the slow corner.
read_sdc -mode limits $::env(SHIFT_SDC)
define_scene limits_slow -mode limits -liberty $::env(SLOW_LIB_FILES)
set_mode limits
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [all_clocks]
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
set_mode func
# a build may tighten constraints for the ECO's repair alone (ECO_SDC_TCL)
if {[info exists ::env(ECO_SDC_TCL)]} {
  source $::env(ECO_SDC_TCL)
}

# The repair prices area against period and stopped with the lanes 90 ps short while 21,000 um2 of the
# core stood free (route-23), so area is priced lower here.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
remove_fillers
repair_routed_timing -rounds $::env(ECO_ROUNDS) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args $rules_args \
  -design_args "-slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)"

# Chain ends that stand far from the port registers' mean clock arrival change places with a flop of their
# chain nearby; the few scan nets touched are routed again, and the repair runs once more for the hold of
# the new scan paths.
extract_parasitics -for_timing {*}$rules_args
global_route -start_incremental
source $::env(SCAN_ENDS_TCL)
# a build may also move the clock pins of port registers towards the sinks' mean here (flow/port_clock_eco.tcl)
if {[info exists ::env(PORT_CLOCK_ECO_TCL)]} {
  source $::env(PORT_CLOCK_ECO_TCL)
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
# The moves are foreseen on placement estimates. A build may give them more passes (PORT_ECO_PASSES, 1 unset),
# each on the wires just routed and extracted, until a pass moves nothing.
set port_passes [expr {[info exists ::env(PORT_ECO_PASSES)] ? $::env(PORT_ECO_PASSES) : 1}]
for {set pass 2} {[info exists ::env(PORT_CLOCK_ECO_TCL)] && $moved > 0 && $pass <= $port_passes} {incr pass} {
  utl::report "port clocks: pass $pass on extracted wires"
  extract_parasitics -for_timing {*}$rules_args
  global_route -start_incremental
  source $::env(PORT_CLOCK_ECO_TCL)
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$pass.rpt -verbose 1
}
# These rounds aim ECO_SETUP_MARGIN ps over zero: on route-31 the own route check, which times the flow's
# final extraction, read -0.0 ps where these rounds read +0.3 and sign-off +1.1.
# A build may give these rounds more (ECO_FINAL_ROUNDS, 2 unset).
set final_rounds [expr {[info exists ::env(ECO_FINAL_ROUNDS)] ? $::env(ECO_FINAL_ROUNDS) : 2}]
# A build may ask these rounds to go on for any gain (ECO_ALL_GAINS), where they stop short of the target.
set gains [expr {[info exists ::env(ECO_ALL_GAINS)] && $::env(ECO_ALL_GAINS) ? "-all_gains" : ""}]
repair_routed_timing -rounds $final_rounds {*}$gains -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args $rules_args \
  -design_args "-slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)"

# the repair leaves its working parasitics in the session
extract_parasitics -for_timing {*}$rules_args
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
