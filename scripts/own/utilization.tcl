source scripts/own/read_layout.tcl

# the notch is the keep-out, on a layer or for placement, that reaches the north-east corner of the die
set die [$block getDieArea]
set notch ""
foreach keepout [concat [$block getObstructions] [$block getBlockages]] {
  set box [$keepout getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch $box
  }
}
if {$notch eq ""} {
  puts "FAIL no keep-out at the north-east corner, so the L outline is unknown"
  exit 1
}
set outline [expr {[area $die] - [area $notch]}]

# fill and decap only pad the rows, so they are left out
set macros 0.0
set cells 0.0
set taps 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [area [$inst getBBox]]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $size}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    set fill [expr {$fill + $size}]
  } else {
    set cells [expr {$cells + $size}]
  }
}

set target 62.0
set utilization [expr {100.0 * ($cells + $taps + $macros) / $outline}]
puts [format "outline %.0f um2 (die %.0f less notch %.0f)" $outline [area $die] [area $notch]]
puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, fill and decap %.0f um2 not counted" $cells $taps $macros $fill]
puts [format "standard cells over the outline less macros %.1f %%" [expr {100.0 * ($cells + $taps) / ($outline - $macros)}]]
set figure [format "utilization %.1f %% of the L outline, target %.0f %%" $utilization $target]
if {round($utilization) != $target} {
  puts "FAIL $figure"
  exit 1
}
puts "PASS $figure"
