sim/ICGx1_ASAP7_75t_R.sv
sim/INVx1_ASAP7_75t_R.sv
sim/AO22x1_ASAP7_75t_R.sv
rtl/ofr_clock_gate.sv
rtl/ofr_sync.sv
rtl/ofr_reset_sync.sv
rtl/ofr_apb.sv
rtl/ofr_regs.sv
tb/unit/apb/tb_apb.sv
