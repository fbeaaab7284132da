source [file dirname [info script]]/geometry.tcl
global site_width row_height edge_clearance field_height wide_height wide_pitch backward_height

# placed area: cells as synthesized, each flop at the size of its scan twin, and the macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# height from the taller of the two stacks, width from the utilization over the L
set stack_height [expr {max($field_height + $wide_height + $edge_clearance, $backward_height + $edge_clearance,
  ($wide_pitch + $wide_height) / (1.0 - $::env(NOTCH_HEIGHT)))}]
# The field is 701.3 rows tall, so on the row grid its top stays a fraction of a row below the edge.
set field_y [snap [expr {$stack_height - $field_height}] $::macro_grid]
set die_height [snap [expr {$field_y + $field_height}] $row_height]
set l_share [expr {1.0 - $::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
# Taps, the clock tree and repair add to the cells between synthesis and the routed layout, and the
# utilization target counts the routed layout.
set placed_area [expr {$cell_area * $::env(CELL_AREA_GROWTH) + $macro_area}]
set outline_area [expr {$placed_area / $::env(TARGET_UTILIZATION)}]
set die_width [expr {max($outline_area / $l_share / $die_height, [least_width 40.0 14.0])}]
set die_width [snap $die_width $site_width]
set limit_width [snap [expr {$::env(OUTLINE_LIMIT) / $die_height}] $site_width floor]
if {$die_width > $limit_width} {
  utl::report [format "outline: %.3f um wide by the growth, %.3f um by the outline goal of %s um2" \
    $die_width $limit_width $::env(OUTLINE_LIMIT)]
  set die_width $limit_width
}

if {[info exists ::env(OUTLINE_WIDTH)]} {
  utl::report [format "outline: %.3f um wide by the growth, %s um kept" $die_width $::env(OUTLINE_WIDTH)]
  set die_width $::env(OUTLINE_WIDTH)
}

utl::report [format "outline: cells %.0f um2 with scan, %.0f um2 grown, macros %.0f um2, box %.3f x %.3f um, L %.0f um2" \
  $cell_area [expr {$cell_area * $::env(CELL_AREA_GROWTH)}] $macro_area $die_width $die_height \
  [expr {$l_share * $die_width * $die_height}]]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "0 0 $die_width $die_height"
