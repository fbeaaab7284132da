source [file dirname [info script]]/geometry.tcl
global edge_clearance

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set layout [columns [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  return $names
}

# The gradient stream is spread at an even pitch over the south end of the west edge. Left to the io
# placer, its pins were packed into 17 um there, where their registers, input buffers and hold buffers
# pushed the clock leaves 25 um away (route-16).
set gradient [lsort -dictionary [ports {s_grad_*}]]
set pitch [expr {$::env(GRAD_PIN_SPAN) / double([llength $gradient])}]
set y [expr {$pitch / 2.0}]
foreach name $gradient {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# the flow stream and the core clock on the same edge
set_io_pin_constraint -region left:* -pin_names [ports {clk rst_n s_flow_*}]

# output stream on the south edge, at the mouth of the lane channel where the drain sits
set lane_west [dict get $layout lane_west]
set lane_east [dict get $layout lane_east]
set_io_pin_constraint -region bottom:$lane_west-$lane_east -pin_names [ports {m_out_*}]

# apb, its clock and the test ports on the north edge of the west limb, clear of the working field
set_io_pin_constraint -region top:$edge_clearance-[dict get $layout red] \
  -pin_names [ports {pclk presetn apb_* scan_* test_mode}]
