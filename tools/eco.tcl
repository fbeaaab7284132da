# ECO on the routed database, by the router's own repair of routed timing: setup, hold and the slew and
# capacitance limits on extracted wires, in both modes at both corners. Reads and writes 5_route.odb and
# keeps the input as 5_route_pre_eco.odb, so that the finishing stages follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb

# The shift mode times clk to pclk paths that are asynchronous in function, so hold is repaired with
# both modes loaded.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

remove_fillers
repair_routed_timing -rounds $::env(ECO_ROUNDS) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args "-slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
