set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files [glob $libs/asap7sc7p5t_*_{RVT,LVT,SLVT}_${code}_nldm_2{11120,20122,20123}.lib*]
# the SRAMs have a typical view only, which every corner reads
lappend liberty_files $libs/fakeram7_64x256.lib $libs/fakeram_256x128.lib
source scripts/own/read_layout.tcl
read_sdc constraints/func.sdc
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# The simulation records the nets of the top only, so each net's toggle rate and duty go on its driver.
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
  foreach {- name low high toggles} [regexp -all -inline -line {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $nets] {
    set net [sta::find_net [string map {\\ ""} $name]]
    if {$net eq "NULL" || $net eq ""} continue
    incr found
    # a net that stays unknown all through the window counts as half high
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    foreach pin [sta::net_driver_pins $net] {
      sta::set_power_pin_activity $pin [expr {$toggles / ($duration * 1e-12)}] $duty
    }
  }
  set total [llength [$::block getNets]]
  if {$found < 0.99 * $total} {
    error "$path: only $found of $total nets found in the layout"
  }
  list [expr {$duration / 1000.0}] $found $total
}

# clock tree by level
# The walk starts at each clock port and passes through buffers, inverters and clock gates. An ungated
# buffer is sorted by what it drives down to the next gate: gates alone, registers alone (free-running),
# SRAM clock pins alone (the SRAM clock chains), or a mix (the trunk).
proc leaves {net} {
  set kinds {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend kinds gate
    } elseif {[dict exists $::tree_leaves $name]} {
      lappend kinds {*}[dict get $::tree_leaves $name]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend kinds sram
    } else {
      lappend kinds register
    }
  }
  lsort -unique $kinds
}

proc walk {net clock gated} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set output [[$inst findITerm GCLK] getNet]
      set level gate
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set output [[lindex [lmap t [$inst getITerms] { if {[$t isOutputSignal]} { set t } else { continue } }] 0] getNet]
      set level [expr {$gated ? "leaf" : "root"}]
    } else {
      continue
    }
    dict set ::tree_cells [$inst getName] [list $clock $level]
    if {$output ne "NULL"} {
      walk $output $clock [expr {$gated || $level eq "gate"}]
      dict set ::tree_leaves [$inst getName] [leaves $output]
    } else {
      dict set ::tree_leaves [$inst getName] {}
    }
  }
}

set ::tree_cells {}
set ::tree_leaves {}
foreach clock {clk pclk} {
  walk [[$block findBTerm $clock] getNet] $clock 0
}
set levels {trunk feed free sram gate leaf pclk}
foreach level $levels {
  set members($level) {}
}
dict for {name entry} $::tree_cells {
  lassign $entry clock level
  if {$clock eq "pclk"} {
    set level pclk
  } elseif {$level eq "root"} {
    set kinds [dict get $::tree_leaves $name]
    set level [expr {[llength $kinds] == 1 ? [dict get {gate feed register free sram sram} $kinds] : "trunk"}]
  }
  lappend members($level) [sta::find_instance $name]
}
puts [format "clock tree: %s" [join [lmap level $levels { format "%s %d cells" $level [llength $members($level)] }] ", "]]

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

set output [open $::env(OUT) w]
foreach load {idle partial sustained} {
  lassign [annotate $::env(POWER_[string toupper $load])] window found total
  set result [sta::design_power $scene]
  # groups: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
  set sequential [expr {[lindex $result 4] + [lindex $result 5]}]
  set combinational [expr {[lindex $result 8] + [lindex $result 9]}]
  set clock [expr {[lindex $result 12] + [lindex $result 13]}]
  set leakage [expr {[lindex $result 6] + [lindex $result 10] + [lindex $result 14]}]
  set cells [expr {[lindex $result 7] + [lindex $result 11] + [lindex $result 15]}]
  set srams [expr {[lindex $result 19] + [lindex $result 23]}]
  set line [format "power %s %s clock %.3f sequential %.3f combinational %.3f leakage %.3f cells %.3f srams %.3f macros %d window %.0f nets %d %d" \
    $corner $load [expr {1e3 * $clock}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $cells}] [expr {1e3 * $srams}] $macros $window $found $total]
  puts $line
  puts $output $line

  set line "tree $corner $load"
  set sum 0.0
  foreach level $levels {
    set power 0.0
    foreach inst $members($level) {
      set power [expr {$power + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    set sum [expr {$sum + $power}]
    append line [format " %s %.3f %d" $level [expr {1e3 * $power}] [llength $members($level)]]
  }
  # whatever the timer counts as clock network beyond the walk
  append line [format " other %.3f 0" [expr {1e3 * ([lindex $result 15] - $sum)}]]
  puts $line
  puts $output $line
}
close $output
