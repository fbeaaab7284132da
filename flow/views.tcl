# Hand-off views at one corner: the timing model, and at the slow corner the abstract LEF. Each corner
# runs in its own session, since with several corners loaded the fast model takes the slow clock-to-output.
# The constraints are the functional ones without driving cells, which a model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model's arcs start at the clock pins, so the source latency stays out
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
