# Spare clusters for metal-only changes, placed on the legal placement in free sites found row by row.
# Clusters stand on a square grid over the rows of both limbs, and more go wherever a site is still out of
# reach. Every spare is fixed, so that later legalisation leaves the clusters where their reach was
# measured.
source [file dirname [info script]]/scan_lib.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# cluster content: role, cell, level of its tied inputs
# Inputs sit at the level that does not decide the output where the gate has one, so a change that uses
# fewer inputs than the gate has moves only the wires it needs.
set ::spare_content {
  flop0 DFFHQNx1_ASAP7_75t_R low
  flop1 DFFHQNx1_ASAP7_75t_R low
  aoi0 AOI22x1_ASAP7_75t_R low
  oai0 OAI22x1_ASAP7_75t_R high
  nand0 NAND2x1_ASAP7_75t_R high
  nand1 NAND2x1_ASAP7_75t_R high
  nor0 NOR2x1_ASAP7_75t_R low
  nor1 NOR2x1_ASAP7_75t_R low
  inv0 INVx1_ASAP7_75t_R low
  inv1 INVx1_ASAP7_75t_R low
  inv2 INVx1_ASAP7_75t_R low
  inv3 INVx1_ASAP7_75t_R low
  tie_low TIELOx1_ASAP7_75t_R {}
  tie_high TIEHIx1_ASAP7_75t_R {}
}
set cluster_size [expr {[llength $::spare_content] / 3}]

# rows, and their free room as gaps between placed cells and hard blockages
set ::spare_rows {}
set ::spare_rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows_at [$box yMin] [llength $::spare_rows]
  lappend ::spare_rows [dict create y [$box yMin] left [$box xMin] right [$box xMax] \
    origin [lindex [$row getOrigin] 0] pitch [$row getSpacing] orient [$row getOrient] taken {}]
}
set ::spare_row_height [[[lindex [$block getRows] 0] getBBox] dy]
set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $::spare_rows_at]]

proc mark_taken {box} {
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
    if {![dict exists $::spare_rows_at $y]} continue
    foreach index [dict get $::spare_rows_at $y] {
      set row [lindex $::spare_rows $index]
      if {[$box xMax] <= [dict get $row left] || [$box xMin] >= [dict get $row right]} continue
      dict lappend row taken [list [$box xMin] [$box xMax]]
      lset ::spare_rows $index $row
    }
  }
}

set cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  mark_taken [$inst getBBox]
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    mark_taken [$blockage getBBox]
  }
}
for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
  set row [lindex $::spare_rows $index]
  set gaps {}
  set from [dict get $row left]
  foreach interval [lsort -integer -index 0 [dict get $row taken]] {
    lassign $interval left right
    if {$left > $from} { lappend gaps [list $from $left] }
    set from [expr {max($from, $right)}]
  }
  if {$from < [dict get $row right]} { lappend gaps [list $from [dict get $row right]] }
  dict set row gaps $gaps
  dict unset row taken
  lset ::spare_rows $index $row
}

# Stretches of sites out of reach of every cluster, as {row from to} over site centres. A cluster is a
# list of cell centres, and a site's distance to it is the distance to its farthest cell.
proc out_of_reach {clusters reach} {
  set bins [dict create]
  foreach cluster $clusters {
    set sum 0.0
    foreach centre $cluster { set sum [expr {$sum + [lindex $centre 1]}] }
    dict lappend bins [expr {int(floor($sum / [llength $cluster] / $reach))}] $cluster
  }
  set found {}
  set row_index -1
  foreach row $::spare_rows {
    incr row_index
    set y [expr {[dict get $row y] + $::spare_row_height / 2.0}]
    set half_site [expr {[dict get $row pitch] / 2.0}]
    set from [expr {[dict get $row left] + $half_site}]
    set to [expr {[dict get $row right] - $half_site}]
    set covered {}
    set bin [expr {int(floor($y / $reach))}]
    foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
      if {![dict exists $bins $near]} continue
      foreach cluster [dict get $bins $near] {
        set low -1e30
        set high 1e30
        foreach centre $cluster {
          lassign $centre x cell_y
          set dy [expr {abs($cell_y - $y)}]
          if {$dy > $reach} {
            set high -1e30
            break
          }
          set half [expr {sqrt($reach * $reach - $dy * $dy)}]
          set low [expr {max($low, $x - $half)}]
          set high [expr {min($high, $x + $half)}]
        }
        if {$high >= $low} { lappend covered [list $low $high] }
      }
    }
    set position $from
    foreach interval [lsort -real -index 0 $covered] {
      lassign $interval low high
      if {$low > $position} {
        lappend found [list $row_index $position [expr {min($low, $to)}]]
      }
      set position [expr {max($position, $high)}]
      if {$position >= $to} break
    }
    if {$position < $to} {
      lappend found [list $row_index $position $to]
    }
  }
  lmap piece $found { if {[lindex $piece 2] >= [lindex $piece 1]} { set piece } else { continue } }
}

# The point on a row nearest a given one, within window of it, or {}.
proc nearest_row_point {x y window} {
  set best {}
  set height $::spare_row_height
  set first [expr {$::spare_row_base + (($y - $window - $::spare_row_base) / $height) * $height}]
  for {set row_y $first} {$row_y <= $y + $window} {incr row_y $height} {
    if {![dict exists $::spare_rows_at $row_y]} continue
    set centre [expr {$row_y + $height / 2}]
    foreach index [dict get $::spare_rows_at $row_y] {
      set row [lindex $::spare_rows $index]
      set on_row [expr {min(max($x, [dict get $row left]), [dict get $row right])}]
      set distance [expr {hypot($on_row - $x, $centre - $y)}]
      if {$distance <= $window && (![llength $best] || $distance < [lindex $best 0])} {
        set best [list $distance $on_row $centre]
      }
    }
  }
  if {![llength $best]} { return {} }
  lrange $best 1 2
}

# Cluster centres for a grid pitch: each grid point, moved onto the nearest row where it falls on a macro,
# then more for the sites still out of reach, with the reach less the spread of a cluster. Rows are
# searched from the south, so the lowest stretch out of reach is the south edge of a stretch of rows out
# of reach, and its cluster goes as far north as still reaches both ends of the stretch.
proc plan {pitch reach} {
  set core [[ord::get_db_block] getCoreArea]
  set centres {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set point [nearest_row_point $x $y [expr {$pitch / 2}]]
      if {[llength $point]} { lappend centres $point }
    }
  }
  set grid [llength $centres]
  while {[llength [set missing [out_of_reach [lmap centre $centres { list $centre }] $reach]]]} {
    if {[llength $centres] > 4 * $grid} {
      error "spares: [llength $missing] stretches of sites still out of reach after [llength $centres] clusters"
    }
    lassign [lindex $missing 0] row_index from to
    set half [expr {min(($to - $from) / 2.0, $reach)}]
    set x [expr {round(($from + $to) / 2.0)}]
    set y [expr {[dict get [lindex $::spare_rows $row_index] y] + $::spare_row_height / 2}]
    # nine tenths of the way, so that the row found still reaches both ends
    set north [expr {round(sqrt($reach * $reach - $half * $half) * 0.9)}]
    set point [nearest_row_point $x [expr {$y + $north}] $north]
    if {![llength $point] || hypot([lindex $point 0] - $from, [lindex $point 1] - $y) > $reach
        || hypot([lindex $point 0] - $to, [lindex $point 1] - $y) > $reach} {
      set point [list $x $y]
    }
    lappend centres $point
  }
  list $grid $centres
}

# The amount sets the pitch: the widest grid whose clusters, with those added for reach, come to the
# amount. The pitch never exceeds what the reach allows: the corners of a square grid lie pitch / sqrt(2)
# from its points, and a cluster spreads over up to 2 um around its centre.
set spread [expr {2 * $dbu}]
set wanted [expr {int(ceil($::env(SPARE_CELLS) / double($cluster_size)))}]
set pitch [expr {int(($reach - $spread) * sqrt(2.0))}]
set step [expr {$dbu / 4}]
while {1} {
  lassign [plan $pitch [expr {$reach - $spread}]] on_grid centres
  if {[llength $centres] >= $wanted || $pitch <= 5 * $dbu} break
  incr pitch -$step
}

# The free slot nearest a point for a cell of the given width, within window of it in y, as
# {distance row gap x}, or {} if none fits.
proc nearest_slot {width x y window} {
  set best {}
  set height $::spare_row_height
  set first [expr {$::spare_row_base + (($y - $window - $::spare_row_base) / $height) * $height}]
  for {set row_y $first} {$row_y <= $y + $window} {incr row_y $height} {
    if {![dict exists $::spare_rows_at $row_y]} continue
    set centre [expr {$row_y + $height / 2}]
    if {abs($centre - $y) > $window} continue
    foreach index [dict get $::spare_rows_at $row_y] {
      set row [lindex $::spare_rows $index]
      set origin [dict get $row origin]
      set site [dict get $row pitch]
      set gap_index -1
      foreach gap [dict get $row gaps] {
        incr gap_index
        lassign $gap start end
        if {$end - $start < $width} continue
        set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set left [expr {$origin + (($left - $origin) / $site) * $site}]
        if {$left < $start} { incr left $site }
        if {$left + $width > $end} continue
        set distance [expr {hypot($left + $width / 2.0 - $x, $centre - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $index $gap_index $left]
        }
      }
    }
  }
  return $best
}

# Spare flops join the clock gate of the nearest gated flop of clk, so that the tree takes them into a
# leaf that is already there. A gate may stand far away, but one with more flops than CLOCK_GATE_FANOUT
# is split by place before the tree, and its copy then stands among them.
set ::spare_gated_flops {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  if {[catch {clock_source [[$gate findITerm CLK] getNet]} source] || $source ne "clk"} continue
  foreach term [$gated getITerms] {
    set inst [$term getInst]
    if {![is_flop $inst]} continue
    set box [$inst getBBox]
    lappend ::spare_gated_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gated $gate]
  }
}
if {![llength $::spare_gated_flops]} {
  error "spares: no flop behind a clock gate of clk, for the spare flops to join"
}

set ::spare_clusters {}
set ::spare_flop_distance 0.0
set ::spare_spread 0.0

# Builds one cluster around a point: widest cells first, each in the free slot nearest the point.
proc place_cluster {x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name spare_[llength $::spare_clusters]
  set centres {}
  set insts [dict create]
  foreach {role cell level} $::spare_content {
    set master [[ord::get_db] findMaster $cell]
    set width [$master getWidth]
    set slot {}
    foreach window {2 5 10 20} {
      set slot [nearest_slot $width $x $y [expr {$window * $dbu}]]
      if {[llength $slot]} break
    }
    if {![llength $slot]} {
      error [format "spares: no free slot for %s within 20 um of (%.1f, %.1f) um" $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign $slot distance row_index gap_index left
    set row [lindex $::spare_rows $row_index]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient [dict get $row orient]
    $inst setLocation $left [dict get $row y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $left || [$box yMin] != [dict get $row y]} {
      error "spares: ${name}_$role landed at [$box xMin] [$box yMin], not $left [dict get $row y]"
    }
    lassign [lindex [dict get $row gaps] $gap_index] start end
    set pieces {}
    if {$left > $start} { lappend pieces [list $start $left] }
    if {$left + $width < $end} { lappend pieces [list [expr {$left + $width}] $end] }
    dict set row gaps [lreplace [dict get $row gaps] $gap_index $gap_index {*}$pieces]
    lset ::spare_rows $row_index $row
    lappend centres [list [expr {$left + $width / 2.0}] [expr {[dict get $row y] + $::spare_row_height / 2.0}]]
    set ::spare_spread [expr {max($::spare_spread, $distance / $dbu)}]
    dict set insts $role $inst
  }

  # tie nets, one of each level
  set ties [dict create]
  foreach level {low high} tie {tie_low tie_high} pin {L H} {
    set net [odb::dbNet_create $block ${name}_$level]
    [[dict get $insts $tie] findITerm $pin] connect $net
    dict set ties $level $net
  }
  foreach {role cell level} $::spare_content {
    if {$level eq ""} continue
    foreach term [[dict get $insts $role] getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
      $term connect [dict get $ties $level]
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }

  # Gates and ties are kept from repair. The flops stay free, because the tree builder must move their
  # clock pins.
  set nearest {}
  foreach flop $::spare_gated_flops {
    lassign $flop flop_x flop_y net gate
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net $gate]
    }
  }
  lassign $nearest distance net gate
  set ::spare_flop_distance [expr {max($::spare_flop_distance, $distance / $dbu)}]
  dict for {role inst} $insts {
    if {[string match flop* $role]} {
      [$inst findITerm CLK] connect $net
    } else {
      $inst setDoNotTouch 1
    }
  }
  lappend ::spare_clusters $centres
}

foreach centre $centres {
  place_cluster {*}$centre
}

# the placed cells spread a little further than planned here and there
set added 0
while {[llength [set missing [out_of_reach $::spare_clusters $reach]]]} {
  if {$added >= 20} {
    error "spares: [llength $missing] stretches of sites still out of reach after $added added clusters"
  }
  lassign [lindex $missing 0] row_index from to
  place_cluster [expr {round(($from + $to) / 2.0)}] \
    [expr {[dict get [lindex $::spare_rows $row_index] y] + $::spare_row_height / 2}]
  incr added
}

global_connect
set count [llength $::spare_clusters]
utl::report [format "spares: %d clusters of %d cells on a %.2f um grid, %d on grid points and %d added for reach, %d cells, %.2f %% of %d placed cells" \
  $count $cluster_size [expr {$pitch / double($dbu)}] $on_grid [expr {$count - $on_grid}] \
  [expr {$count * $cluster_size}] [expr {100.0 * $count * $cluster_size / $cells}] $cells]
utl::report [format "spares: every site within %s um of a whole cluster; cells at most %.1f um from their cluster's centre, spare flops at most %.1f um from a flop of the gate they join" \
  $::env(SPARE_REACH) $::spare_spread $::spare_flop_distance]
