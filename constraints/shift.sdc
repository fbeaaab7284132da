source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clocks at 100 MHz from one source, so they are timed as synchronous here. A chain
# passes from pclk flops to clk flops only through a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every flop shifts through its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode opens the clock gates and takes each reset straight from its port
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 5 [all_outputs]
set_load 10 [get_ports m_out_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# core ports
set shift_period 10000
set clk_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n s_flow_tdata* s_flow_tvalid s_flow_tlast s_flow_tuser* s_grad_tdata* s_grad_tvalid s_grad_tlast s_grad_tuser* m_out_tready scan_en test_mode scan_in*}]
set core_outputs [get_ports {s_flow_tready s_grad_tready m_out_tdata* m_out_tvalid m_out_tlast m_out_tuser* scan_out*}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# In shift every flop takes its scan input and each reset comes through its bypass, which the tester holds
# steady, so the reset ports keep a bound of one shift period and no hold check at the synchronisers' data
# inputs.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb ports
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max [expr {0.40 * $shift_period}] $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max [expr {0.40 * $shift_period}] $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
