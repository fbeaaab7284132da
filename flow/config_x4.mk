# The four-lane derivative: the two-lane block's settings, and what four lanes change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# Routed standard-cell and tap area over the synthesized cells with scan flops, as the first four-lane
# layout grew (x4-2: 21,583 over 18,414 um2).
export CELL_AREA_GROWTH = 1.172
# No outline goal stands before the first routed layout, so the cap only stops a runaway box.
export OUTLINE_LIMIT = 100000

# global routing
export FASTROUTE_TCL = $(flow_dir)/fastroute_x4.tcl
