# The four-lane derivative: the two-lane block's settings, and what four lanes change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# Routed standard-cell and tap area over the synthesized cells with scan flops, as the four-lane layout
# x4-7 grew with the hold margin below (1.155 over 18,414 um2).
export CELL_AREA_GROWTH = 1.157
# No outline goal stands before the first routed layout, so the cap only stops a runaway box.
export OUTLINE_LIMIT = 100000
# Release 2.1's width, which revision B keeps, since its layout fills 61.6 % of the L (run rb-8x4).
export OUTLINE_WIDTH = 312.174

# placement
# about 1 % of the routed derivative (136,083 cells in release 2.1)
export SPARE_CELLS = 1360

# clock tree and repairs
# The flow's fast-corner hold agreed with sign-off's to 1 ps on x4-2 (+11.8 and +11.3 ps) and on release 1.2
# (+10.1 and +9.1), so a margin of 5 ps is kept in place of 10; on the placement of x4-4 it saved 2,900 hold
# buffers.
export HOLD_SLACK_MARGIN = 5

# port registers on the routed layout
# Sign-off holds port registers within 37 ps of the mean arrival of all sinks of clk. On x4-8 two gates of
# stream input registers stood 45 and 44 ps after it, because the balancing after the tree works on placement
# estimates and about the port registers' own mean. The ECO moves, on extracted wires, the clock pin of each
# gate or register whose port registers stand more than 25 ps from that mean on average, to a net of the same
# tree within 60 um that brings it at least 5 ps nearer.
export PORT_CLOCK_ECO_TCL = $(flow_dir)/port_clock_eco.tcl
export PORT_ECO_TOLERANCE = 25
export PORT_ECO_REACH = 60
export PORT_ECO_GAIN = 5
# The moves are foreseen on placement estimates, and on release 3.1's layout one of them was 16 ps out: the
# gradient ingress's pin-gate copy u_icg_copy494, foreseen at +24.0 ps after its move, stood at +39.8 ps on
# the routed wires in the ECO's timing, as its parent net took two more gates after it, and sign-off read
# its registers 37.7 ps after the mean. Up to two more passes move again on the wires routed and extracted.
export PORT_ECO_PASSES = 3
# A port register clocked early of the mean loses that much of its input budget. With the passes above,
# sign-off read s_flow_tuser[0] to u_flow_in.ready_q at -0.8 ps where the flow's extraction read +0.6 ps,
# and the flow's extraction had read that path 3.9 ps better than sign-off on release 3.1. So items whose
# inputs have less than 10 ps of setup in the ECO are clocked later (flow/port_clock_eco.tcl). No net of its
# tree within reach clocks u_flow_in.ready_q later than its own leaf, so a register alone may take a buffer
# before its clock pin.
export PORT_ECO_SETUP = 10
export PORT_ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
# The clock pins moved above leave new clock wires, and the repair after them ended its two rounds 14.7 ps
# short, the second undone (x4-15); up to four rounds are given.
export ECO_FINAL_ROUNDS = 4
# On rb-10x4 the rounds stopped with setup 0.1 ps short, as too little was to be won, so they go on for any
# gain.
export ECO_ALL_GAINS = 1
# output budgets of the ECO's repair, in ps looser than the specification's (flow/scan_port_guard.tcl)
export ECO_OUTPUT_RELIEF = 40
# The coarse clock gates take the SLVT flavour on the routed layout (flow/coarse_gates.tcl).
export ECO_CELLS_TCL = $(flow_dir)/coarse_gates.tcl
