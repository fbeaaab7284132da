rtl/ofr_pkg.sv
rtl/ofr_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/ofr_flow_in.sv
rtl/ofr_grad_in.sv
tb/unit/streams/ofr_stream_in_tb.sv
