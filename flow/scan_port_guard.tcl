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
