# The four-lane derivative: the two-lane block's settings, and what four lanes change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# Routed standard-cell and tap area over the synthesized cells with scan flops, as the four-lane layout
# x4-7 grew with the hold margin below (1.155 over 18,414 um2).
export CELL_AREA_GROWTH = 1.157
# No outline goal stands before the first routed layout, so the cap only stops a runaway box.
export OUTLINE_LIMIT = 100000

# global routing
export FASTROUTE_TCL = $(flow_dir)/fastroute_x4.tcl

# clock tree and repairs
# The flow's fast-corner hold agreed with sign-off's to 1 ps on x4-2 (+11.8 and +11.3 ps) and on release 1.2
# (+10.1 and +9.1), so a margin of 5 ps is kept in place of 10; on the placement of x4-4 it saved 2,900 hold
# buffers.
export HOLD_SLACK_MARGIN = 5
