# Sign-off times the scan ports against the register nearest the sinks' mean clock arrival, as the ECO does,
# yet read less setup than the ECO's last round on the path from a scan input to its chain head: -9.0 ps
# against +4.4 ps on rb-10, -13 ps against +5.8 ps on rb-12x4. The ECO's repair therefore times the scan
# ports against a budget SCAN_PORT_GUARD ps tighter than the specification's, which leaves that much in
# hand. Sign-off and the own checks read the constraints as specified.
set clk_outside [at_mean_arrival clk]
set guarded [expr {0.40 * [get_property [get_clocks clk] period] + $::env(SCAN_PORT_GUARD)}]
set_input_delay {*}$clk_outside -max $guarded [get_ports scan_in*]
set_output_delay {*}$clk_outside -max $guarded [get_ports scan_out*]
utl::report [format "scan ports: timed against %.1f ps of the period in the ECO" $guarded]

# The ECO's timer starts an output's budget from the reference register's clock with the early derate,
# which sign-off does not, so it reads outputs 60 to 75 ps short of sign-off. On the four-lane layout of
# f909f4d the last rounds read s_flow_tready at -9.3 ps against +54.2 ps at sign-off, and took back each
# round that left it worse, with the repairs of four registers that sign-off read up to 2.8 ps short. A
# build may time the clk outputs in the ECO against a budget ECO_OUTPUT_RELIEF ps looser.
if {[info exists ::env(ECO_OUTPUT_RELIEF)]} {
  set relief $::env(ECO_OUTPUT_RELIEF)
  set relieved [expr {0.50 * [get_property [get_clocks clk] period] - $relief}]
  set_output_delay {*}$clk_outside -max $relieved [get_ports {s_flow_tready s_grad_tready m_out_tdata* m_out_tvalid m_out_tlast m_out_tuser*}]
  set_output_delay {*}$clk_outside -max [expr {$guarded - $relief}] [get_ports scan_out*]
  utl::report [format "outputs: timed against %.1f ps of the period in the ECO, scan outputs %.1f ps" $relieved [expr {$guarded - $relief}]]
}
