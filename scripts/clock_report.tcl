# Clock tree figures at one corner: insertion delay, skew and clock-pin slew of each clock at its registers,
# how early each SRAM is clocked against the registers that drive its inputs with the hold buffers on its
# inputs, and the worst hold slack at each SRAM pin group. Run by openroad with LAYOUT_DEF, CORNER (slow, typical or fast) and optionally SPEF;
# without SPEF the wires are estimated from placement. Exits 1 when a figure misses its bound.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach file [glob $libs/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $file]} continue
    read_liberty $file
  }
}
read_liberty $libs/fakeram7_64x256.lib
read_liberty $libs/fakeram_256x128.lib
read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "corner $corner, wires $wires"

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# registers of each clock
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(SDFH|DFF|DLL)} $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend registers [get_property [lindex $clocks 0] name] $pin
}

# insertion delay, skew and slew
puts [format "%-6s %8s %8s %8s %8s %8s %8s" clock registers "min ps" "mean ps" "max ps" "skew ps" "slew ps"]
dict for {clock pins} $registers {
  set low 1e9
  set high -1e9
  set sum 0.0
  set slew 0.0
  set slews {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    set pin_slew [get_property $pin slew_max_rise]
    set slew [expr {max($slew, $pin_slew)}]
    lappend slews [list $pin_slew [get_full_name $pin]]
  }
  dict set slowest $clock [lrange [lsort -real -decreasing -index 0 $slews] 0 4]
  set mean [expr {$sum / [llength $pins]}]
  dict set mean_arrival $clock $mean
  puts [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock [llength $pins] $low $mean $high [expr {$high - $low}] $slew]
  if {$corner eq "typical" && $slew > 60.0} {
    fail "$clock clock-pin slew $slew ps at the typical corner, over 60 ps"
  }
}

foreach clock [dict keys $slowest] {
  foreach entry [dict get $slowest $clock] {
    puts [format "  slowest edge on %s: %.1f ps at %s" $clock {*}$entry]
  }
}

# SRAM clocks against the registers that drive their inputs, and the hold buffers on those inputs
proc hold_buffers {pin} {
  set count 0
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $cell]]} break
    incr count
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return $count
}

# self-test: one SRAM clock pin is fed through a chain of 20 buffers, so the report must fail at the
# fast corner
if {[info exists ::env(CLOCK_REPORT_SELFTEST)]} {
  set block [ord::get_db_block]
  set sram [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_macro] 0]]
  set term [$sram findITerm clk]
  set net [$term getNet]
  $term disconnect
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set index 0} {$index < 20} {incr index} {
    set buffer [odb::dbInst_create $block $master selftest_delay_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block selftest_delay_$index]
    [$buffer findITerm Y] connect $net
  }
  $term connect $net
  puts "self-test: [$sram getName]/clk fed through 20 buffers"
}

puts [format "%-44s %10s %12s %10s %8s" sram "clock ps" "drivers ps" "early ps" "hold buf"]
set all_hold_buffers 0
foreach sram [get_cells -hierarchical *u_macro] {
  set name [get_full_name $sram]
  set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $name/* -filter "direction==input"] -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    if {[get_property $start name] ne "CLK"} continue
    set sum [expr {$sum + [get_property $start arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    fail "$name: no register drives its inputs"
    continue
  }
  set buffers 0
  foreach pin [get_pins $name/* -filter "direction==input"] {
    incr buffers [hold_buffers $pin]
  }
  incr all_hold_buffers $buffers
  set early [expr {$sum / $count - $clock_arrival}]
  puts [format "%-44s %10.1f %12.1f %10.1f %8d" $name $clock_arrival [expr {$sum / $count}] $early $buffers]
  if {$corner eq "fast" && $early < 0.0} {
    fail "$name clocked [expr {-$early}] ps after its input registers at the fast corner"
  }
}
puts "hold buffers on SRAM inputs: $all_hold_buffers"

# hold at each SRAM pin group
puts [format "%-10s %10s" "pin group" "hold ps"]
foreach group {addr_in wd_in we_in ce_in} {
  set pins [get_pins -quiet -hierarchical "*u_macro/${group}*"]
  if {![llength $pins]} {
    fail "no SRAM pins of group $group"
    continue
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "%-10s %10.1f" $group $worst]
  if {$corner eq "fast" && $worst < 0.0} {
    fail "hold at SRAM pins $group misses by [expr {-$worst}] ps at the fast corner"
  }
}

if {$failures} {
  puts "clock report: $failures misses at the $corner corner"
  exit 1
}
puts "clock report: pass at the $corner corner"
