rtl/ofr_pkg.sv
rtl/ofr_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/ofr_edge_slice.sv
rtl/ofr_lane.sv
tb/unit/lane/ofr_lane_tb.sv
