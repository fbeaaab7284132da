source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional operation, so each reset comes from its synchroniser
set_case_analysis 0 [get_ports test_mode]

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

# input streams
set clk_period 740.7
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_flow_tdata* s_flow_tvalid s_flow_tlast s_flow_tuser* s_grad_tdata* s_grad_tvalid s_grad_tlast s_grad_tuser*}]
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports {s_flow_tready s_grad_tready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {s_flow_tready s_grad_tready}]

# output stream
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports m_out_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_out_tready]
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports {m_out_tdata* m_out_tvalid m_out_tlast m_out_tuser*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_out_tdata* m_out_tvalid m_out_tlast m_out_tuser*}]

# apb
set pclk_period 5000
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_input_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test ports
# Scan ports are timed against clk, which clocks nearly every chain. A chain head or tail on pclk falls under
# the crossing bound below, which the 40 % budget leaves room for.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# resets
# rst_n and presetn are asynchronous and enter only their two-flop synchronisers. Each is tied to its clock
# at the pin so that the path is timed, and bounded by one clk period instead of a port budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on the asynchronous resets, because their synchronisers resolve any arrival
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous. Every path between them ends on a two-flop synchroniser or on data that the
# request and acknowledge hold stable, so it is bounded by one clk period, which keeps the skew between bits
# well inside the two synchroniser cycles.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check from pclk to clk, because the receiving synchroniser or handshake resolves any arrival
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the acknowledge, read data and core reset into the bridge, bounded as above
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check from clk to pclk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
