# Holds a placed DEF and the flow settings to the floorplan and scan targets. Run by openroad with
# PLACED_DEF set; it exits 1 on the first list of failures it has gathered.

proc setting {name} {
  set text [read [set file [open flow/config.mk]]]
  close $file
  if {![regexp -line "^export $name = (.*)\$" $text -> value]} {
    error "setting $name is missing from flow/config.mk"
  }
  string trim $value
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_64x256.lef
read_lef $platform/fakeram_256x128.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# notch, from the outline and the settings alone
set notch_x [expr {ceil($width * (1.0 - [setting NOTCH_WIDTH]) / 0.054 - 1e-9) * 0.054}]
set notch_y [expr {ceil($height * (1.0 - [setting NOTCH_HEIGHT]) / 0.27 - 1e-9) * 0.27 + 0.009}]
set keepout [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
proc in_notch {box} {
  lassign $::keepout x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box yMin] < $y2}
}

# utilization over the L
set cell_area 0.0
set unplaced 0
set notch_hits {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[in_notch $box]} {
    lappend notch_hits "cell [$inst getName]"
  }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {100.0 * $cell_area / $l_area}]
set target [expr {100.0 * [setting TARGET_UTILIZATION]}]
set summary [format "utilization %.1f %% of the L (%.0f um2 of %.0f), target %.0f %%" $utilization $cell_area $l_area $target]
if {abs($utilization - $target) > 3.0} { fail $summary } else { pass $summary }
if {$unplaced} { fail "$unplaced instances unplaced" } else { pass "every instance placed" }

# notch keep-out on every layer
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} { lappend notch_hits "row [$row getName]" }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} { lappend notch_hits "pin [$term getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[in_notch $box]} { lappend notch_hits "supply wire of [$net getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_notch [$wire getBBox]]} { lappend notch_hits "wire of [$net getName]" }
}
if {[llength $notch_hits]} {
  fail "notch holds [llength $notch_hits] objects, such as [lrange [lsort -unique $notch_hits] 0 4]"
} else {
  pass [format "notch %.1f x %.1f um empty" [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
}

# pin sides
set sides {
  left   {clk rst_n s_flow_* s_grad_*}
  bottom {m_out_*}
  top    {pclk presetn apb_* scan_* test_mode}
}
set wrong {}
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set ok [switch $side {
    left { expr {[$box xMin] == 0} }
    bottom { expr {[$box yMin] == 0} }
    top { expr {[$box yMax] == [$die yMax] && [$box xMax] <= round($notch_x * $dbu)} }
    default { expr 0 }
  }]
  if {!$ok} { lappend wrong $name }
}
if {[llength $wrong]} {
  fail "[llength $wrong] of $signal_pins pins off their side, such as [lrange $wrong 0 4]"
} else {
  pass "$signal_pins signal pins on their sides"
}

# macros: orientation, grid, edges, and a channel in front of the pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set clearance [expr {14.0 * $dbu}]
set grid_x [expr {round(0.054 * $dbu)}]
set grid_y [expr {round(0.27 * $dbu)}]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY MX R180}} { lappend faults "$name turned $orient" }
  if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} { lappend faults "$name off the placement grid" }
  foreach gap [list [$box xMin] [$box yMin] [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]] {
    if {$gap >= $grid_y && $gap < $clearance} { lappend faults "$name [expr {$gap / double($dbu)}] um from the edge" }
  }
  # the pin edge is west in R0 and MX, east in MY and R180
  if {$orient in {R0 MX}} {
    set front [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
  lassign $front x1 y1 x2 y2
  if {$x1 < 0 || $x2 > [$die xMax]} { lappend faults "$name faces the die edge" }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMax] > $x1 && [$obox xMin] < $x2 && [$obox yMax] > $y1 && [$obox yMin] < $y2} {
      lappend faults "$name faces [$other getName]"
    }
  }
}
if {[llength $macros] != 19} { lappend faults "[llength $macros] macros instead of 19" }
if {[llength $faults]} {
  fail "macros: [llength $faults] faults, such as [lrange $faults 0 4]"
} else {
  pass "[llength $macros] macros R0 or MY on the grid, flush or 14 um from each edge, pins toward a channel"
}

# channel density in front of each macro's pins, up to the next macro or the edge
set densest 0.0
set densest_name ""
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x2 [$box xMin]
    set x1 0
    foreach other $macros {
      set obox [$other getBBox]
      if {[$obox xMax] <= $x2 && [$obox xMax] > $x1 && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} { set x1 [$obox xMax] }
    }
  } else {
    set x1 [$box xMax]
    set x2 [$die xMax]
    foreach other $macros {
      set obox [$other getBBox]
      if {[$obox xMin] >= $x1 && [$obox xMin] < $x2 && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} { set x2 [$obox xMin] }
    }
  }
  set y1 [$box yMin]
  set y2 [$box yMax]
  set used 0.0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
    set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set used [expr {$used + [$cbox getDX] * double([$cbox getDY])}]
    }
  }
  set density [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]
  puts [format "  channel at %s: %.1f x %.1f um, %.0f %% cells" [$inst getName] \
    [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $density]
  if {$density > $densest} {
    set densest $density
    set densest_name [$inst getName]
  }
}
set summary [format "densest channel %.0f %% (at %s), limit 70 %%" $densest $densest_name]
if {$densest > 70.0} { fail $summary } else { pass $summary }

# routing layers: signals M2 to M7, nothing above M7
set bottom [setting MIN_ROUTING_LAYER]
set top [setting MAX_ROUTING_LAYER]
if {$bottom ne "M2" || $top ne "M7"} { fail "signal layers $bottom to $top, not M2 to M7" } else { pass "signal layers M2 to M7" }
set high {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > 7} { lappend high [$net getName] }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high [$term getName] }
    }
  }
}
if {[llength $high]} { fail "shapes above M7 on [lsort -unique $high]" } else { pass "nothing above M7" }

# scan chains, traced from each scan input through SI and QN; repair may have put buffers on the way
proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] { lappend found port [$term getName] }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $pin $inst
      }
    }
  }
  return $found
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] { return [$term getName] }
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { set next [[$inst findITerm CLK] getNet] }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  return ""
}
set chains [setting SCAN_CHAINS]
set lengths {}
set faults {}
set seen 0
for {set index 0} {$index < $chains} {incr index} {
  set term [$block findBTerm "scan_in\[$index\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$term getNet]
  set length 0
  set last ""
  set domain ""
  set end ""
  while {1} {
    set found [sinks $net]
    if {[dict exists $found port] && [string match scan_out* [dict get $found port]]} { set end [dict get $found port] }
    if {[dict exists $found D]} {
      set domain ""
      set net [[[dict get $found D] findITerm Q] getNet]
      continue
    }
    if {![dict exists $found SI]} break
    set flop [dict get $found SI]
    set flop_domain [clock_port [[$flop findITerm CLK] getNet]]
    if {$domain eq "pclk" && $flop_domain eq "clk"} { lappend faults "chain $index passes from pclk to clk at [$flop getName] without a lockup latch" }
    set domain $flop_domain
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} { lappend faults "chain $index ends on '$end', not scan_out\[$index\]" }
  if {[string match *stage1* $last]} { lappend faults "chain $index ends on the synchroniser stage $last" }
  lappend lengths $length
  incr seen $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $lengths] == $chains && $seen != $scan_flops} { lappend faults "chains hold $seen of $scan_flops scan flops" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {[llength $faults]} {
  fail "scan: [llength $faults] faults, such as [lrange $faults 0 4]"
} else {
  pass "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all $scan_flops"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failed"
  exit 1
}
puts "floorplan check: all passed"
