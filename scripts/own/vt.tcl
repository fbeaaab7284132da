source scripts/own/read_layout.tcl

# standard cells that carry logic: macros, taps, fill and decap are left out
set cells 0
set cells_area 0.0
set slvt 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "FAIL cell $name of [$inst getName] has no threshold flavour"
    exit 1
  }
  set size [area [$inst getBBox]]
  incr cells
  set cells_area [expr {$cells_area + $size}]
  if {$flavour eq "SL"} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells found"
  exit 1
}

set target 25.0
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT area %.0f of %.0f um2, %.1f %%" $slvt_area $cells_area [expr {100.0 * $slvt_area / $cells_area}]]
set figure [format "SLVT %.1f %% of cells (%d of %d), target at most %.0f %%" $share $slvt $cells $target]
if {$share > $target} {
  puts "FAIL $figure"
  exit 1
}
puts "PASS $figure"
