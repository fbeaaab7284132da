source [file dirname [info script]]/geometry.tcl

# The core grid spans the bounding box. Its wires in the notch are cut back to the L.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set layout [columns [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set notch_x [expr {round([dict get $layout notch_x] * $dbu)}]
set notch_y [expr {round([dict get $layout notch_y] * $dbu)}]
set trimmed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
      incr trimmed
      if {[$box isVia] || ([$box xMin] >= $notch_x && [$box yMin] >= $notch_y)} {
        odb::dbSBox_destroy $box
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDir]
      if {[$box xMin] < $notch_x && [$box yMin] < $notch_y} {
        # crosses the notch corner: keep the part below and the part beside
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] $notch_y $shape
        odb::dbSBox_create $wire $layer [$box xMin] $notch_y $notch_x [$box yMax] $shape
      } elseif {[$box xMin] < $notch_x} {
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] $notch_x [$box yMax] $shape
      } else {
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] $notch_y $shape
      }
      odb::dbSBox_destroy $box
    }
  }
}
utl::report "grid: $trimmed shapes cut back from the notch"
