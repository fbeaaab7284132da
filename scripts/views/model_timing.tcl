set corner $::env(CORNER)
set side $::env(SIDE)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ports {
  s_flow_tdata[0] clk in
  s_grad_tdata[0] clk in
  m_out_tready clk in
  m_out_tdata[0] clk out
  apb_paddr[2] pclk in
  apb_psel pclk in
  apb_penable pclk in
  apb_pwrite pclk in
  apb_pwdata[0] pclk in
  apb_pstrb[0] pclk in
  apb_prdata[0] pclk out
  apb_pready pclk out
  apb_pslverr pclk out
}

if {$side eq "block"} {
  # the routed netlist with the corner's libraries and the extracted parasitics
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach file [glob $libs/asap7sc7p5t_*_{RVT,LVT,SLVT}_${code}_nldm_2{11120,20122,20123}.lib*] {
    read_liberty $file
  }
  read_liberty $libs/fakeram7_64x256.lib
  read_liberty $libs/fakeram_256x128.lib
  read_verilog $::env(NETLIST)
  link_design merapi_ofr
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
} else {
  # the model in a top of its own, with the block's ports
  read_liberty $::env(MODEL_LIB)
  set netlist [open $::env(NETLIST)]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [file join [file dirname $::env(OUT)] model_top_$corner.v]
  set file [open $wrapper w]
  puts $file "module model_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  merapi_ofr u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_top
  create_clock -name clk -period 740.7 [get_ports clk]
  create_clock -name pclk -period 5000 [get_ports pclk]
  set_clock_uncertainty -setup 22 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load 5 [all_outputs]
  set_load 10 [get_ports m_out_*]

  # The model's delay arcs carry no derate and its checks do, so the chip's 5 % derate on cells is applied
  # here as the chip would apply it.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}
set_propagated_clock [all_clocks]

# Each port is timed against the ideal edge at its clock port, the reference of the model's arcs, with no
# delay outside.
proc worst {direction port delay} {
  set ends [find_timing_paths {*}[expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $port] -path_delay $delay -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

set output [open $::env(OUT) w]
foreach {port clock direction} $ports {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
foreach {port clock direction} $ports {
  set period [get_property [get_clocks $clock] period]
  set late [worst $direction $port max]
  set early [worst $direction $port min]
  if {$late eq "" || $early eq ""} {
    puts $output "$port $direction $clock none none"
    continue
  }
  # setup and hold of an input, latest and earliest clock-to-output of an output, in ps
  if {$direction eq "in"} {
    set first [expr {$period - 22 - $late}]
    set second [expr {-$early - 8}]
  } else {
    set first [expr {$period - 22 - $late}]
    set second [expr {$early + 8}]
  }
  puts $output [format "%s %s %s %.1f %.1f" $port $direction $clock $first $second]
}
close $output
puts "model timing: $side at the $corner corner written to $::env(OUT)"
