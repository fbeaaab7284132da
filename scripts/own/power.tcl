# typical corner
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files [glob $libs/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]
lappend liberty_files $libs/fakeram7_64x256.lib $libs/fakeram_256x128.lib
source scripts/own/read_layout.tcl
read_sdc constraints/func.sdc

if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  puts "parasitics extracted, [file normalize $::env(LAYOUT_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, so every figure below is an estimate"
}

# the simulation records nets of the top only, so each net's activity goes on its driver pin
proc annotate {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION (\d+)\)} $text -> duration] || $duration == 0} {
    error "$path: no duration in ps"
  }
  set start [string first "(INSTANCE dut\n(NET\n" $text]
  if {$start < 0} {
    error "$path: no nets of the design"
  }
  set nets [string range $text $start [string first "\n)\n" $text $start]]
  set found 0
  set missing 0
  foreach {- name low high toggles} [regexp -all -inline -line {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $nets] {
    set net [sta::find_net [string map {\\ ""} $name]]
    if {$net eq "NULL" || $net eq ""} {
      incr missing
      continue
    }
    incr found
    # a net that stays unknown through the window does not toggle
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    foreach pin [sta::net_driver_pins $net] {
      sta::set_power_pin_activity $pin [expr {$toggles / ($duration * 1e-12)}] $duty
    }
  }
  set total [llength [$::block getNets]]
  if {$found < 0.99 * $total} {
    error "$path: $found of $total nets have an activity, $missing names not in the layout"
  }
  return [expr {$duration / 1000.0}]
}

set power {}
foreach run {idle partial sustained} {
  set path $::env(POWER_[string toupper $run])
  if {![dict exists $power $path]} {
    set window [annotate $path]
    set result [sta::design_power [sta::cmd_scene]]
    set macros [expr {[lindex $result 19] + [lindex $result 23]}]
    set cells [expr {[lindex $result 3] - $macros}]
    puts [format "%-9s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, window %.0f ns" \
      $run [expr {1e3 * $cells}] [expr {1e3 * [lindex $result 7]}] [expr {1e3 * [lindex $result 11]}] \
      [expr {1e3 * [lindex $result 15]}] [expr {1e3 * $macros}] $window]
    dict set power $path $cells
  }
  set cell_power($run) [dict get $power $path]
}

set failed 0
foreach run {idle partial} limit {15.0 52.0} {
  set ratio [expr {100.0 * $cell_power($run) / $cell_power(sustained)}]
  set figure [format "%s standard-cell power %.1f %% of sustained, limit %.0f %%" $run $ratio $limit]
  if {$ratio > $limit} {
    puts "FAIL $figure"
    set failed 1
  } else {
    puts "PASS $figure"
  }
}
exit $failed
