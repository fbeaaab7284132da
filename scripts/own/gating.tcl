source scripts/own/read_layout.tcl

# walks back from a clock pin through buffers, inverters and clock gates to a port
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set result {unknown 0}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set result [list [$term getName] 0]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [clock_source [[$inst findITerm CLK] getNet]]
      set result [list [lindex $upstream 0] 1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set result [clock_source [$input getNet]]
        }
      }
    }
  }
  set source_of($net) $result
  return $result
}

# flip-flops only: lockup latches and the clock gates' own latches are not counted
array set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    set source {unconnected 0}
  } else {
    set source [clock_source [$clock_pin getNet]]
  }
  set key [join $source " "]
  if {![info exists flops($key)]} { set flops($key) 0 }
  incr flops($key)
}

set total 0
set gated 0
foreach key [lsort [array names flops]] {
  lassign $key clock behind_gate
  puts [format "%-12s %-10s %6d flops" $clock [expr {$behind_gate ? "gated" : "ungated"}] $flops($key)]
  incr total $flops($key)
  if {$behind_gate} { incr gated $flops($key) }
}
if {$total == 0} {
  puts "FAIL no flip-flops found"
  exit 1
}
foreach key [array names flops] {
  if {[lindex $key 0] ni {clk pclk}} {
    puts "FAIL $flops($key) flops clocked from [lindex $key 0]"
    exit 1
  }
}

set target 92.0
set share [expr {100.0 * $gated / $total}]
set figure [format "%.1f %% of flops behind clock gates (%d of %d, clk and pclk), target at least %.0f %%" $share $gated $total $target]
if {$share < $target} {
  puts "FAIL $figure"
  exit 1
}
puts "PASS $figure"
