source [file dirname [info script]]/own/read_layout.tcl

foreach name {CONGESTION CROSSING_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(CONGESTION)]} {
  puts "FAIL no congestion report $::env(CONGESTION)"
  exit 1
}
file mkdir $::env(CROSSING_OUT)

proc um {value} {
  expr {$value / double($::dbu)}
}

# macro columns
set work {}
set anchor {}
set gradient {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    lappend work $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {[string match *anch* [$inst getName]]} { lappend anchor $inst }
    if {[string match *grad* [$inst getName]]} { lappend gradient $inst }
  }
}
if {[llength $work] != 8 || [llength $anchor] != 4 || [llength $gradient] != 2} {
  puts "FAIL expected 8 working, 4 anchor and 2 gradient banks, found [llength $work], [llength $anchor] and\
    [llength $gradient]"
  exit 1
}

set work_x [lsort -integer -unique [lmap inst $work {[$inst getBBox] xMin}]]
if {[llength $work_x] != 2} {
  puts "FAIL the working banks stand in [llength $work_x] columns, not two"
  exit 1
}
set field_bottom [tcl::mathfunc::min {*}[lmap inst $work {[$inst getBBox] yMin}]]
set field_top [tcl::mathfunc::max {*}[lmap inst $work {[$inst getBBox] yMax}]]
set sample [lindex $work [lsearch -exact [lmap inst $work {[$inst getBBox] xMin}] [lindex $work_x 0]]]
set red_west [[$sample getBBox] xMin]
set red_east [[$sample getBBox] xMax]
set sample [lindex $work [lsearch -exact [lmap inst $work {[$inst getBBox] xMin}] [lindex $work_x 1]]]
set black_west [[$sample getBBox] xMin]
set black_east [[$sample getBBox] xMax]
set band_top [tcl::mathfunc::max {*}[lmap inst $anchor {[$inst getBBox] yMax}]]
set band_west [tcl::mathfunc::min {*}[lmap inst [concat $anchor $gradient] {[$inst getBBox] xMin}]]
set band_east [tcl::mathfunc::max {*}[lmap inst [concat $anchor $gradient] {[$inst getBBox] xMax}]]

# The face cuts lie 1 um inside the channel, so that their tracks are those of the channel and not the macro's
# edge.
set face_offset [expr {round(1.0 * $dbu)}]

# Each cut is a line at a fixed x (vertical) or y (horizontal) over a span. A net crosses it when its pins lie
# on both sides of the line and its pin box overlaps the span.
set cuts [list \
  [list "red face" x [expr {$red_east + $face_offset}] $field_bottom $field_top] \
  [list "channel middle" x [expr {($red_east + $black_west) / 2}] $band_top $field_top] \
  [list "black face" x [expr {$black_west - $face_offset}] $field_bottom $field_top] \
  [list "band edge" y $band_top $band_west $band_east] \
  [list "over red column" x [expr {($red_west + $red_east) / 2}] $field_bottom $field_top] \
  [list "over black column" x [expr {($black_west + $black_east) / 2}] $field_bottom $field_top]]

puts [format "field %.2f to %.2f um, red column %.2f to %.2f, black column %.2f to %.2f, band top %.2f from %.2f\
  to %.2f" [um $field_bottom] [um $field_top] [um $red_west] [um $red_east] [um $black_west] [um $black_east] \
  [um $band_top] [um $band_west] [um $band_east]]

# units by instance name
proc unit_of {name} {
  if {![regexp {^(g_[a-z]+|u_[a-z_]+)} $name -> head]} {
    return ""
  }
  switch -glob $head {
    g_lane { return lane }
    g_work { return work }
    g_anch - g_grad { return band }
    g_back { return backward }
    u_gather { return gather }
    u_seq { return sequencer }
    u_out { return output }
    u_outlier { return check }
    u_flow_in - u_grad_in { return ingress }
    u_regs - u_apb - u_apb_reset { return registers }
    u_core_reset { return reset }
    default { return other }
  }
}

proc repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

# Nets joined by buffers and inverters form one signal, so that a repeated net keeps the kind of its source
# and loads.
set parent [dict create]
proc find {net} {
  global parent
  set root $net
  while {[dict exists $parent $root]} {
    set root [dict get $parent $root]
  }
  while {$net ne $root} {
    set next [dict get $parent $net]
    dict set parent $net $root
    set net $next
  }
  return $root
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master_name]} continue
  if {![repeater $master_name]} {
    lappend logic $inst
    continue
  }
  set ends {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend ends [$net getName]
  }
  if {[llength $ends] == 2} {
    set a [find [lindex $ends 0]]
    set b [find [lindex $ends 1]]
    if {$a ne $b} {
      dict set parent $a $b
    }
  }
}

# signal roles of each joined net
set members [dict create]
set flags [dict create]
set drivers [dict create]
set labels [dict create]
foreach inst $logic {
  set name [$inst getName]
  set unit [unit_of $name]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$unit ne "" && ![string match _* $name]} {
    dict set labels $name $unit
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set signal [find [$net getName]]
    set pin [[$term getMTerm] getName]
    set io [$term getIoType]
    dict lappend members $signal $name
    if {$io eq "OUTPUT"} {
      dict lappend drivers $signal $name
    }
    set flag ""
    if {[$master isBlock]} {
      switch -glob "$unit $pin" {
        "work rd_out*" { set flag read }
        "work wd_in*" { set flag write }
        "work *" { if {$pin ne "clk"} { set flag address } }
        "band *" { if {$pin ne "clk"} { set flag band } }
        "backward *" { if {$pin ne "clk"} { set flag backward } }
      }
      if {$pin eq "clk"} { set flag clock }
    } elseif {[[$term getMTerm] getSigType] eq "CLOCK" || $pin eq "GCLK"} {
      set flag clock
    } elseif {$pin eq "ENA"} {
      set flag enable
    } elseif {$pin eq "SI"} {
      set flag scan_in
    } elseif {$pin eq "SE"} {
      set flag scan_enable
    } elseif {$io eq "INPUT"} {
      set flag load
    }
    if {$flag ne ""} {
      dict set flags $signal $flag 1
    }
  }
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set name [$term getName]
  if {[string match scan_* $name] || $name eq "test_mode"} {
    dict set flags [find [$net getName]] scan_enable 1
  } elseif {$name in {clk pclk}} {
    dict set flags [find [$net getName]] clock 1
  }
}

# Cells of the flat netlist without a unit in their name take the unit that most of their neighbours on small
# nets have, a few passes deep. Macros get no vote, because the cells at their pins belong to the gather.
set unlabelled {}
foreach inst $logic {
  if {![dict exists $labels [$inst getName]]} {
    lappend unlabelled $inst
  }
}
for {set pass 0} {$pass < 6 && [llength $unlabelled]} {incr pass} {
  set next {}
  set found {}
  foreach inst $unlabelled {
    set votes [dict create]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set signal [find [$net getName]]
      if {![dict exists $members $signal]} continue
      set neighbours [dict get $members $signal]
      if {[llength $neighbours] > 32} continue
      foreach neighbour $neighbours {
        if {[dict exists $labels $neighbour] && [dict get $labels $neighbour] ni {work band backward}} {
          dict incr votes [dict get $labels $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend next $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found [$inst getName] $best
  }
  foreach {name unit} $found {
    dict set labels $name $unit
  }
  set unlabelled $next
}
puts "units: [dict size $labels] cells labelled, [llength $unlabelled] left without a unit"

proc unit {name} {
  if {[dict exists $::labels $name]} {
    return [dict get $::labels $name]
  }
  return ""
}

# kind of each joined net, first match wins
set kinds {read write address band enable lane_result lane_operand lane gather output ingress clock scan other}
set kind_names [dict create read "working-bank read data" write "working-bank write data" \
  address "working-bank address and control" band "anchor and gradient data" enable "enables" \
  lane_result "lane results" lane_operand "lane operands" lane "lane internal" gather "gather internal" \
  output "drain and output" ingress "ingress and load" clock "clock" \
  scan "scan" other "other"]
proc kind_of {signal} {
  global flags drivers members
  set flag [expr {[dict exists $flags $signal] ? [dict get $flags $signal] : {}}]
  foreach {key kind} {clock clock read read write write address address band band} {
    if {[dict exists $flag $key]} { return $kind }
  }
  if {[dict exists $flag scan_enable] || ([dict exists $flag scan_in] && ![dict exists $flag load])} {
    return scan
  }
  if {[dict exists $flag enable]} { return enable }
  set source [expr {[dict exists $drivers $signal] ? [unit [lindex [dict get $drivers $signal] 0]] : ""}]
  if {$source eq "sequencer"} { return enable }
  set sinks {}
  if {![dict exists $members $signal]} { return other }
  foreach name [dict get $members $signal] {
    if {[dict exists $drivers $signal] && $name in [dict get $drivers $signal]} continue
    lappend sinks [unit $name]
  }
  set sinks [lsort -unique $sinks]
  if {$source eq "lane" && [llength [lsearch -all -inline -not -exact $sinks lane]]} { return lane_result }
  if {$source eq "gather" && "lane" in $sinks} { return lane_operand }
  if {$source eq "lane" && $sinks eq "lane"} { return lane }
  if {$source eq "gather" && $sinks eq "gather"} { return gather }
  if {$source eq "output" || "output" in $sinks} { return output }
  if {$source eq "ingress" || "ingress" in $sinks} { return ingress }
  return other
}

# nets across each cut
set demand [dict create]
set signal_kind [dict create]
set net_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  incr net_count
  set extent(x) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  set extent(y) [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  foreach cut $cuts {
    lassign $cut name axis position low high
    set along [expr {$axis eq "x" ? "y" : "x"}]
    lassign $extent($axis) first last
    lassign $extent($along) start end
    if {$first >= $position || $last <= $position || $end < $low || $start > $high} continue
    set signal [find [$net getName]]
    if {![dict exists $signal_kind $signal]} {
      dict set signal_kind $signal [kind_of $signal]
    }
    dict incr demand "$name [dict get $signal_kind $signal]"
    lappend crossed([$net getName]) $name
    set pin_box([$net getName]) [format "%.2f %.2f %.2f %.2f" [um [lindex $extent(x) 0]] [um [lindex $extent(y) 0]] \
      [um [lindex $extent(x) 1]] [um [lindex $extent(y) 1]]]
    dict incr demand "$name total"
    set middle [expr {(max($start, $low) + min($end, $high)) / 2.0}]
    dict incr demand "$name quarter [expr {min(3, int(4 * ($middle - $low) / ($high - $low)))}]"
  }
}

# crossing nets one per line, for looking into a kind
set listing [open $::env(CROSSING_OUT)/crossing_nets.txt w]
foreach net_name [lsort [array names crossed]] {
  set signal [find $net_name]
  set source ""
  if {[dict exists $drivers $signal]} {
    set driver [lindex [dict get $drivers $signal] 0]
    set source "$driver ([unit $driver])"
  }
  set sinks [expr {[dict exists $members $signal] ? [lsort -unique [lmap name [dict get $members $signal] {unit $name}]] : {}}]
  puts $listing [join [list $net_name [dict get $signal_kind $signal] $source $sinks [join $crossed($net_name) ,] \
    $pin_box($net_name)] \t]
}
close $listing

# free tracks across each cut
# A track is taken where a supply wire or a macro obstruction on its layer comes within half a pitch of its centre
# line at the cut.
set tech [ord::get_db_tech]
set layers {M2 M3 M4 M5 M6 M7}
set shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        dict lappend shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer in $layers} {
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $layers} {
    dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set grids [dict create]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  dict set grids [$layer getName] [list [$layer getDirection] [$grid getGridX] [$grid getGridY]]
}

set supply [dict create]
set quarter_free [dict create]
foreach cut $cuts {
  lassign $cut name axis position low high
  foreach layer $layers {
    if {![dict exists $grids $layer]} {
      puts "FAIL no tracks on $layer"
      exit 1
    }
    lassign [dict get $grids $layer] direction grid_x grid_y
    # a vertical cut is crossed by horizontal layers
    if {($axis eq "x") != ($direction eq "HORIZONTAL")} {
      dict set supply "$name $layer" {}
      continue
    }
    set tracks [expr {$axis eq "x" ? $grid_y : $grid_x}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set half [expr {$pitch / 2}]
    set taken {}
    if {[dict exists $shapes $layer]} {
      foreach shape [dict get $shapes $layer] {
        lassign $shape x1 y1 x2 y2
        if {$axis eq "x"} {
          if {$x1 > $position || $x2 <= $position} continue
          lappend taken [list [expr {$y1 - $half}] [expr {$y2 + $half}]]
        } else {
          if {$y1 > $position || $y2 <= $position} continue
          lappend taken [list [expr {$x1 - $half}] [expr {$x2 + $half}]]
        }
      }
    }
    set all 0
    set free 0
    foreach track $tracks {
      if {$track < $low || $track > $high} continue
      incr all
      set open 1
      foreach span $taken {
        if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
          set open 0
          break
        }
      }
      incr free $open
      dict incr quarter_free "$name [expr {min(3, int(4 * ($track - $low) / double($high - $low)))}]" $open
    }
    dict set supply "$name $layer" [list $all $free [um $pitch]]
  }
}

# global route overflow along each cut
# Each marker of the congestion report is one gcell whose horizontal or vertical edges hold more routes than
# tracks.
set markers {}
set file [open $::env(CONGESTION)]
set type ""
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (Horizontal|Vertical)} $line -> type]} continue
  if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} continue
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend markers [list $type $x1 $y1 $x2 $y2 $capacity $usage $over]
  }
}
close $file
set overflow_total 0
foreach marker $markers {
  incr overflow_total [lindex $marker 7]
}
puts "congestion report: [llength $markers] gcells over capacity, overflow $overflow_total tracks"

set overflow [dict create]
set quarter_over [dict create]
foreach cut $cuts {
  lassign $cut name axis position low high
  set position [um $position]
  set low [um $low]
  set high [um $high]
  set crossing [expr {$axis eq "x" ? "Horizontal" : "Vertical"}]
  set line_over 0
  set line_cells 0
  set near [dict create]
  foreach marker $markers {
    lassign $marker type x1 y1 x2 y2 capacity usage over
    if {$type ne $crossing} continue
    if {$axis eq "x"} {
      lassign [list $x1 $x2 $y1 $y2] first last start end
    } else {
      lassign [list $y1 $y2 $x1 $x2] first last start end
    }
    if {$end <= $low || $start >= $high} continue
    if {$first <= $position && $last > $position} {
      incr line_over $over
      incr line_cells
      set middle [expr {($start + $end) / 2.0}]
      dict incr quarter_over "$name [expr {max(0, min(3, int(4 * ($middle - $low) / ($high - $low))))}]" $over
    }
    # worst parallel line within 5 um
    if {$last > $position - 5.0 && $first < $position + 5.0} {
      dict incr near [format %.3f $first] $over
    }
  }
  set worst [expr {[dict size $near] ? [tcl::mathfunc::max {*}[dict values $near]] : 0}]
  set band [expr {[dict size $near] ? [tcl::mathop::+ {*}[dict values $near]] : 0}]
  dict set overflow $name [list $line_over $line_cells $worst $band]
}

# report
set report [open $::env(CROSSING_OUT)/crossing.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "layout $::env(LAYOUT_DEF)"
say "congestion $::env(CONGESTION)"
say "$net_count nets with two or more pins"
say ""
foreach cut $cuts {
  lassign $cut name axis position low high
  say [format "cut %-18s %s = %7.2f um from %7.2f to %7.2f um" $name $axis [um $position] [um $low] [um $high]]
}
say ""
set header [format "%-36s" "nets crossing"]
foreach cut $cuts {
  append header [format " %18s" [lindex $cut 0]]
}
say $header
foreach kind [concat $kinds total] {
  set row [format "%-36s" [expr {$kind eq "total" ? "total" : [dict get $kind_names $kind]}]]
  foreach cut $cuts {
    set key "[lindex $cut 0] $kind"
    append row [format " %18d" [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]]
  }
  say $row
}
say ""
say [format "%-36s" "free tracks (of all) crossing"][join [lmap cut $cuts {format " %18s" [lindex $cut 0]}] ""]
foreach layer $layers {
  set row [format "%-36s" "$layer"]
  foreach cut $cuts {
    set value [dict get $supply "[lindex $cut 0] $layer"]
    if {$value eq {}} {
      append row [format " %18s" "-"]
    } else {
      lassign $value all free pitch
      append row [format " %18s" "$free ($all)"]
    }
  }
  say $row
}
set row [format "%-36s" "total"]
set totals [dict create]
foreach cut $cuts {
  set all 0
  set free 0
  foreach layer $layers {
    set value [dict get $supply "[lindex $cut 0] $layer"]
    if {$value ne {}} {
      incr all [lindex $value 0]
      incr free [lindex $value 1]
    }
  }
  dict set totals [lindex $cut 0] $free
  append row [format " %18s" "$free ($all)"]
}
say $row
set row [format "%-36s" "nets per free track"]
foreach cut $cuts {
  set name [lindex $cut 0]
  set free [dict get $totals $name]
  append row [format " %18s" [expr {$free ? [format %.2f [expr {[dict get $demand "$name total"] / double($free)}]] : "-"}]]
}
say $row
say ""
set row [format "%-36s" "overflow on the line (gcells)"]
foreach cut $cuts {
  lassign [dict get $overflow [lindex $cut 0]] line_over line_cells worst
  append row [format " %18s" "$line_over ($line_cells)"]
}
say $row
set row [format "%-36s" "worst line within 5 um"]
foreach cut $cuts {
  append row [format " %18d" [lindex [dict get $overflow [lindex $cut 0]] 2]]
}
say $row
set row [format "%-36s" "overflow within 5 um"]
foreach cut $cuts {
  append row [format " %18d" [lindex [dict get $overflow [lindex $cut 0]] 3]]
}
say $row
say ""

say [format "%-36s %18s %10s %10s %10s" "by quarter of each cut" "from um to um" nets "free" overflow]
foreach cut $cuts {
  lassign $cut name axis position low high
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set key "$name $quarter"
    set from [expr {[um $low] + $quarter * ([um $high] - [um $low]) / 4.0}]
    set to [expr {$from + ([um $high] - [um $low]) / 4.0}]
    say [format "%-36s %8.2f %8.2f %10d %10d %10d" $name $from $to \
      [expr {[dict exists $demand "$name quarter $quarter"] ? [dict get $demand "$name quarter $quarter"] : 0}] \
      [expr {[dict exists $quarter_free $key] ? [dict get $quarter_free $key] : 0}] \
      [expr {[dict exists $quarter_over $key] ? [dict get $quarter_over $key] : 0}]]
  }
}
say ""

# cell area of each unit by region
set regions [list west [um $red_west] red [um $red_east] channel [um $black_west] black [um $black_east] east 1e9]
foreach inst $logic {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach {region edge} $regions {
    if {$x < $edge} break
  }
  set unit [unit [$inst getName]]
  if {$unit eq ""} { set unit unknown }
  if {![info exists cell_area($unit,$region)]} { set cell_area($unit,$region) 0.0 }
  set cell_area($unit,$region) [expr {$cell_area($unit,$region) + [area $box]}]
}
say [format "%-36s %10s %10s %10s %10s %10s" "logic cell area (um2) by x" west red channel black east]
foreach unit [lsort -unique [lmap key [array names cell_area] {lindex [split $key ,] 0}]] {
  set row [format "%-36s" $unit]
  foreach {region edge} $regions {
    append row [format " %10.0f" [expr {[info exists cell_area($unit,$region)] ? $cell_area($unit,$region) : 0}]]
  }
  say $row
}
close $report

# congestion picture
set scale 2.0
set die [$block getDieArea]
set width [expr {int(ceil([um [$die xMax]] * $scale))}]
set height [expr {int(ceil([um [$die yMax]] * $scale))}]
set pixels [lrepeat [expr {$width * $height}] {0 0 0}]
proc paint {x1 y1 x2 y2 colour} {
  global pixels width height scale
  set i1 [expr {max(0, int($x1 * $scale))}]
  set i2 [expr {min($width - 1, int(ceil($x2 * $scale)) - 1)}]
  set j1 [expr {max(0, int($y1 * $scale))}]
  set j2 [expr {min($height - 1, int(ceil($y2 * $scale)) - 1)}]
  for {set j $j1} {$j <= $j2} {incr j} {
    set row [expr {($height - 1 - $j) * $width}]
    for {set i $i1} {$i <= $i2} {incr i} {
      lset pixels [expr {$row + $i}] $colour
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  paint [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] {32 32 32}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  paint [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] {88 88 88}
}
set heat [dict create]
foreach marker $markers {
  lassign $marker type x1 y1 x2 y2 capacity usage over
  dict incr heat "$x1 $y1 $x2 $y2" $over
}
dict for {cell over} $heat {
  set level [expr {min(1.0, $over / 4.0)}]
  paint {*}$cell [list 255 [expr {int(220 * (1.0 - $level))}] 0]
}
foreach cut $cuts {
  lassign $cut name axis position low high
  if {$axis eq "x"} {
    paint [expr {[um $position] - 0.5}] [um $low] [expr {[um $position] + 0.5}] [um $high] {60 140 255}
  } else {
    paint [um $low] [expr {[um $position] - 0.5}] [um $high] [expr {[um $position] + 0.5}] {60 140 255}
  }
}
set image [open $::env(CROSSING_OUT)/congestion.ppm w]
puts $image "P3\n$width $height\n255"
foreach pixel $pixels {
  puts $image $pixel
}
close $image
puts "wrote $::env(CROSSING_OUT)/crossing.txt and congestion.ppm"
