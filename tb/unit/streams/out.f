rtl/ofr_pkg.sv
rtl/ofr_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/ofr_out.sv
tb/unit/streams/ofr_out_tb.sv
