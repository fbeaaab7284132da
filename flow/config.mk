export DESIGN_NAME = merapi_ofr
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)
asap7_dir := $(FLOW_HOME)/platforms/asap7

# synthesis view and timing corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(project_dir)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

macro_lefs = $(asap7_dir)/lef/fakeram7_64x256.lef $(asap7_dir)/lef/fakeram_256x128.lef
macro_libs = $(asap7_dir)/lib/NLDM/fakeram7_64x256.lib $(asap7_dir)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(macro_lefs)
export ADDITIONAL_LIBS = $(macro_libs)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_libs)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_libs)

# floorplan
export PRE_FLOORPLAN_TCL = $(flow_dir)/outline.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
# every macro is placed by script; a halo would only take rows from the channels
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(flow_dir)/taps.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/pdn_trim.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TARGET_UTILIZATION = 0.62
# Routed standard-cell and tap area over the synthesized cells with scan flops. Revision B's layout with
# the hold padding recovered and the spares (run rb-8) reached 16,113 over 13,875 um2, and left 61.2 % of
# the L in use with release 2.1's outline.
export CELL_AREA_GROWTH = 1.161
# The specification's outline goal, in um2, caps the box that the growth asks for.
export OUTLINE_LIMIT = 81700
export NOTCH_WIDTH = 0.30
export NOTCH_HEIGHT = 0.40

# placement
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
# length of the west edge, from the south corner, over which the gradient pins are spread, in um
export GRAD_PIN_SPAN = 50
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/pin_registers.tcl
# depth of the band along the south edge that holds the output stage's registers, in um
export OUT_STRIP_HEIGHT = 35
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export SCAN_CHAINS = 32
# Scan steps go from a later clock leaf to an earlier one. Among leaves whose arrivals lie within this many ps
# of the latest left, the next is the one that shares the deepest branch with the last.
export SCAN_BRANCH_TOLERANCE = 10
# Spare clusters go onto the legal placement, whose free sites are exact, before the timing repair and the
# clock tree. 1,000 spare cells are about 1 % of the routed block (102,556 cells in release 2.1), and every
# site must lie within 25 um of a whole cluster.
export POST_DETAIL_PLACE_TCL = $(flow_dir)/spares.tcl
export SPARE_CELLS = 1000
export SPARE_REACH = 25
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
# Repairs on estimated wires keep this share of the slew and load limits in hand for routing.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# clock tree
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
export CLOCK_GATE_FANOUT = 48
# Skew and register clock slew are bounded for the port budgets and the clock-pin slew limit. The slew aim
# is half the limit, since routed leaves read up to twice the tree builder's estimate (route-19: 99 ps at the
# slow corner against an aim of 45).
export CTS_ARGS = -buf_list "BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R" -max_skew 30 -max_slew 30 -sink_clustering_size 16 -sink_clustering_max_diameter 20
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
# SRAM clocks in ps ahead of their input registers at the fast corner, margin over the 45 of the plan. The lead
# about doubles at the slow corner, where the SRAM read data into the gather needed 5,053 hold buffers in
# release 2.1 with 70 ps here.
export SRAM_CLOCK_EARLY = 50
export SRAM_CLOCK_STEP = 12
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
export PCLK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
# port registers are moved on the tree to within this many ps of their mean arrival, by taps this many um
# from the gate or register
export PORT_CLOCK_TOLERANCE = 8
export PORT_CLOCK_REACH = 60
# clock slew, in ps at the slow corner as the flow estimates it, that a move may leave at a port register
export PORT_CLOCK_SLEW = 50
export SKIP_CTS_REPAIR_TIMING = 1
# The flow's fast-corner hold agreed with sign-off's to 1 ps on release 1.2 (+10.1 and +9.1 ps), so 5 ps is
# kept, as for the derivative.
export HOLD_SLACK_MARGIN = 5

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_layers.tcl

# ECO on extracted wires
# On route-13 sign-off read the slew of every pin over 0.2 ns at most 7 % above the flow's own extraction,
# and loads over 10 fF up to 23 % above it (6 % for all but one in a hundred). The ECO keeps that much of
# each limit in hand.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 20
# setup in ps that the ECO's repair keeps in hand on the scan ports (flow/scan_port_guard.tcl)
export ECO_SDC_TCL = $(flow_dir)/scan_port_guard.tcl
export SCAN_PORT_GUARD = 25
# percent of area that 1 % of the period is worth in the ECO's repair
export ECO_AREA_PER_PERIOD = 10
# setup slack in ps that the ECO's last rounds, after the scan ends move, aim for
export ECO_SETUP_MARGIN = 5

# port registers on the routed layout
# Sign-off holds port registers within 37 ps of the mean arrival of all sinks of clk. The release run
# release-B1-two-lane read 39.6 ps at the slow corner, u_grad_in.pin_data[4] at 595.3 ps against a mean of
# 555.7, with 22 of 1,021 port registers over (release 2.1: 33.3 ps), since the balancing after the tree
# works on placement estimates and about the port registers' own mean. The ECO moves, on extracted wires,
# the clock pin of each gate or register whose port registers stand more than 25 ps from the sinks' mean on
# average, to a net of the same tree within 60 um that brings it at least 5 ps nearer, as at four lanes.
# On rb-14 it moved two copies of the gradient pin gate and the ready register: 31.2 ps at sign-off.
export PORT_CLOCK_ECO_TCL = $(flow_dir)/port_clock_eco.tcl
export PORT_ECO_TOLERANCE = 25
export PORT_ECO_REACH = 60
export PORT_ECO_GAIN = 5
# The repair after moved clock pins ended two rounds 14.7 ps short at four lanes (x4-15); up to four are given.
export ECO_FINAL_ROUNDS = 4

# Chain ends further than this many ps from the port registers' mean clock arrival change places, in the
# ECO, with the nearest flop of their chain within SCAN_END_REACH um that is within as much of it.
export SCAN_ENDS_TCL = $(flow_dir)/scan_ends.tcl
export SCAN_END_TOLERANCE = 15
export SCAN_END_REACH = 80

# finishing
export PRE_FINAL_REPORT_TCL = $(flow_dir)/port_nets.tcl
