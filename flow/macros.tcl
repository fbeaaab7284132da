source [file dirname [info script]]/geometry.tcl
global work_pitch wide_pitch

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set layout [columns [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# banks by master, then by group and index in the instance path
set work {}
set wide {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend work [$inst getName] }
    fakeram_256x128 { lappend wide [$inst getName] }
  }
}
set work [lsort -dictionary $work]
set anchor [lsort -dictionary [lsearch -all -inline $wide *anch*]]
set grad [lsort -dictionary [lsearch -all -inline $wide *grad*]]
set backward [lsort -dictionary [lsearch -all -inline $wide *back*]]
if {[llength $work] != 8 || [llength $anchor] != 4 || [llength $grad] != 2 || [llength $backward] != 5} {
  error "macros: expected 8 working, 4 anchor, 2 gradient and 5 backward banks, found [llength $work],\
    [llength $anchor], [llength $grad] and [llength $backward]"
}

# A macro's signal pins are on its west edge in R0, so MY turns them east. Each column faces its channel.
proc place_bank {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# working field: red banks 0 to 3 west of the lane channel, black banks 4 to 7 east of it, north to south
set field_y [dict get $layout field_y]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$field_y + (3 - $bank) * $work_pitch}]
  place_bank [lindex $work $bank] [dict get $layout red] $y MY
  place_bank [lindex $work [expr {$bank + 4}]] [dict get $layout black] $y R0
}

# backward field: three banks facing two across the outlier channel, flush with the south edge
foreach name $backward column {west west west east east} level {0 1 2 0 1} {
  set y [expr {$level * $wide_pitch}]
  if {$column eq "west"} {
    place_bank $name [dict get $layout backward_west] $y MY
  } else {
    place_bank $name [dict get $layout backward_east] $y R0
  }
}

# south band: anchor pairs at the mouth of the lane channel, then the gradient pair stacked
foreach name $anchor x [dict get $layout anchor] orient {MY R0 MY R0} {
  place_bank $name $x 0 $orient
}
foreach name $grad level {0 1} {
  place_bank $name [dict get $layout grad] [expr {$level * $wide_pitch}] MY
}
