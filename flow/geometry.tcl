# Shared by the floorplan hooks: the outline and the macro columns, all in um from the die origin.
# Columns are derived from the macro masters, so the numbers follow the LEF. The flow sources hooks inside a
# procedure, so the sizes are global.

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macro master $name is not loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid {round ceil}} {
  if {$round eq "ceil"} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
  }
  expr {floor($value / $grid + 1e-9) * $grid}
}

set ::site_width 0.054
set ::row_height 0.270
set ::rail_width 0.018
set ::edge_clearance 14.0
set ::outlier_channel 24.0
set ::band_channel_max 40.0
lassign [master_size fakeram7_64x256] ::work_width ::work_height
lassign [master_size fakeram_256x128] ::wide_width ::wide_height

# the working field sits flush with the north edge, the anchor and gradient band flush with the south edge,
# with one tapped channel between them
# Macros stand on a grid of 2.16 um, the least common multiple of the row height and the M4 track pitch
# (0.048 um), so that their M4 pins stay on tracks and the router can reach them. Stacked macros step by it.
set ::macro_grid 2.160
# Side by side, macros keep the wide-metal spacing of M4 (0.072 um) between their obstructions.
set ::macro_gap 0.072
set ::work_pitch [snap $::work_height $::macro_grid]
set ::wide_pitch [snap $::wide_height $::macro_grid]
set ::field_height [expr {3 * $::work_pitch + $::work_height}]
set ::backward_height [expr {2 * $::wide_pitch + $::wide_height}]

proc columns {die_width die_height} {
  global site_width row_height edge_clearance outlier_channel band_channel_max
  global work_width work_height wide_width wide_height field_height
  set notch_x [snap [expr {$die_width * (1.0 - $::env(NOTCH_WIDTH))}] $site_width]
  set notch_y [snap [expr {$die_height * (1.0 - $::env(NOTCH_HEIGHT))}] $row_height]

  # west limb: pin strip, backward field, working field
  set backward_west [snap $edge_clearance $site_width]
  set backward_east [snap [expr {$backward_west + $wide_width + $outlier_channel}] $site_width]
  set red [snap [expr {$backward_east + $wide_width + $::macro_gap}] $site_width]
  set black [snap [expr {$notch_x - $work_width}] $site_width floor]
  set field_y [snap [expr {$die_height - $field_height}] $::macro_grid floor]

  # south band: the anchor pairs face the lane channel and their own, the gradient pair stands stacked
  # beside them with its pins toward the east edge
  set band_west [expr {$black + 2 * $wide_width}]
  set band_channel [expr {min($band_channel_max, ($die_width - $band_west - 2 * $wide_width) / 2.0)}]
  set anchor0 [snap [expr {$red + $work_width - $wide_width}] $site_width floor]
  set anchor1 $black
  set anchor2 [snap [expr {$black + $wide_width + $::macro_gap}] $site_width]
  set anchor3 [snap [expr {$anchor2 + $wide_width + $band_channel}] $site_width]
  set grad [snap [expr {$anchor3 + $wide_width + $::macro_gap}] $site_width]

  dict create notch_x $notch_x notch_y $notch_y \
    backward_west $backward_west backward_east $backward_east red $red black $black field_y $field_y \
    lane_west [expr {$red + $work_width}] lane_east $black band_channel $band_channel \
    anchor [list $anchor0 $anchor1 $anchor2 $anchor3] grad $grad
}

# narrowest die that holds the columns with channels of their least width
proc least_width {lane_channel band_channel} {
  global edge_clearance outlier_channel work_width wide_width
  set limb [expr {$edge_clearance + 2 * $wide_width + $outlier_channel + 2 * $work_width + $lane_channel}]
  set band [expr {(4 * $wide_width + 2 * $band_channel - $work_width) / $::env(NOTCH_WIDTH)}]
  expr {max($limb / (1.0 - $::env(NOTCH_WIDTH)), $band)}
}
