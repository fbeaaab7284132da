# scan_en and test_mode reach about 21,700 scan flop, clock gate and SRAM enable pins. Timing repair sees
# these nets as constants in both modes, so it leaves them as placement's repairs made them, with long
# branches whose slew at the slow corner breaks the library limit. They are built again here as a planned
# buffer tree: sinks are grouped by place, each group gets a buffer at its centre, and the buffers are
# grouped again up to one trunk, which a chain of repeaters joins to the port. Delay costs nothing at the
# 100 MHz of shift.
set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# group limits, in sinks and in um of bounding box half perimeter
set ::leaf_size 32
set ::leaf_span 50
set ::branch_size 4
set ::hop [expr {60 * $::dbu}]
set ::leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set ::branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

proc tree_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# A tree that this script built before is taken down too, so that it can run again once the clock tree
# has moved the clock gates.
proc is_repeater {inst} {
  expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
    && (![$inst isDoNotTouch] || [regexp {_tree_([0-9]+|invert)$} [$inst getName]])}
}

# sinks below a root net through repeaters, each with its polarity, and the repeaters found
proc tree_walk {root} {
  set sinks {}
  set repeaters {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set flip [string match INV* [[$inst getMaster] getName]]
        set output [tree_output $inst]
        if {$output ne "NULL"} {
          lappend queue $output [expr {$inverted ^ $flip}]
        }
      } else {
        lappend sinks [list $term $inverted]
      }
    }
  }
  list $sinks $repeaters
}

proc term_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  list [expr {round($x)}] [expr {round($y)}]
}

# Halve a list of {x y item} along its longer side until each part has at most size entries and a
# bounding box of at most span half perimeter.
proc tree_split {loads size span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $span || [llength $loads] == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [tree_split [lrange $sorted $half end] $size $span]
}

proc tree_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

proc tree_buffer {prefix master location} {
  global tree_cells tree_nets
  set block [ord::get_db_block]
  set name "${prefix}_[llength $tree_cells]"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend tree_cells $name
  lappend tree_nets "${name}_net"
  return $inst
}

# The reset bypass is dont_touch, and its test input moves to the tree all the same.
proc tree_move {term net} {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $net
  $inst setDoNotTouch $kept
}

# Join a load, {x y input}, to a driver at a place through repeaters at most one hop apart, and return
# the load that the driver's net then takes.
proc tree_reach {prefix load from} {
  global hop branch_master
  lassign $from from_x from_y
  lassign $load to_x to_y
  set steps [expr {int(ceil(double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $hop))}]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / $steps}]
    set x [expr {round($from_x + $share * ($to_x - $from_x))}]
    set y [expr {round($from_y + $share * ($to_y - $from_y))}]
    set inst [tree_buffer $prefix $branch_master [list $x $y]]
    tree_move [lindex $load 2] [tree_output $inst]
    set load [list $x $y [$inst findITerm A]]
  }
  return $load
}

# Hang loads, each {x y input}, on a new buffer at their centre, and return that buffer's input as a load.
proc tree_drive {prefix master loads} {
  set location [tree_centre $loads]
  set inst [tree_buffer $prefix $master $location]
  set net [tree_output $inst]
  foreach load $loads {
    tree_move [lindex [tree_reach $prefix $load $location] 2] $net
  }
  list {*}$location [$inst findITerm A]
}

# Leaf groups are bounded in size and span. Above them only the fanout is bounded, and a branch longer
# than one hop gets repeaters.
proc tree_build {root prefix sinks} {
  global leaf_size leaf_span branch_size leaf_master branch_master dbu
  set loads [lmap sink $sinks { list {*}[term_location $sink] $sink }]
  set loads [lmap group [tree_split $loads $leaf_size [expr {$leaf_span * $dbu}]] {
    set load [tree_drive $prefix $leaf_master $group]
    lappend ::tree_leaves [[lindex $load 2] getInst] [lrange $load 0 1]
    set load
  }]
  set levels 1
  while {[llength $loads] > $branch_size} {
    set loads [lmap group [tree_split $loads $branch_size inf] {
      tree_drive $prefix $branch_master $group
    }]
    incr levels
  }
  set trunk [tree_drive $prefix $branch_master $loads]

  # the root's driver, a cell or the port
  set driver {}
  foreach term [$root getITerms] {
    if {[$term isOutputSignal]} {
      set driver [term_location $term]
    }
  }
  foreach term [$root getBTerms] {
    set box [[lindex [$term getBPins] 0] getBBox]
    set driver [list [$box xMin] [$box yMin]]
  }
  tree_move [lindex [tree_reach $prefix $trunk $driver] 2] $root
  return [expr {$levels + 1}]
}

# roots: the two ports, then each gate that only they drive (the test enable of the clock gates)
set roots {}
foreach port {scan_en test_mode} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "scan enable tree: no net on port $port"
  }
  lappend roots [$term getNet] $port
}
set found [dict create]
foreach {root prefix} $roots {
  dict set found [$root getName] [tree_walk $root]
}
set nets_in_tree {}
dict for {name walk} $found {
  lappend nets_in_tree $name
  foreach inst [lindex $walk 1] {
    lappend nets_in_tree [[tree_output $inst] getName]
  }
}
set derived 0
dict for {name walk} $found {
  foreach sink [lindex $walk 0] {
    set gate [[lindex $sink 0] getInst]
    if {[$gate isDoNotTouch]} continue
    set outside 0
    foreach term [$gate getITerms] {
      if {![$term isInputSignal]} continue
      if {[$term getNet] eq "NULL" || [[$term getNet] getName] ni $nets_in_tree} {
        set outside 1
      }
    }
    if {$outside} continue
    set output [tree_output $gate]
    if {$output eq "NULL" || [dict exists $found [$output getName]]} continue
    lappend roots $output test_enable[expr {$derived ? $derived : ""}]
    dict set found [$output getName] [tree_walk $output]
    incr derived
  }
}

set ::tree_cells {}
set ::tree_nets {}
set ::tree_leaves {}
set removed 0
foreach {root prefix} $roots {
  lassign [dict get $found [$root getName]] sinks repeaters
  foreach inst $repeaters {
    $inst setDoNotTouch 0
    if {[tree_output $inst] ne "NULL"} {
      [tree_output $inst] setDoNotTouch 0
    }
  }
  foreach sink $sinks {
    tree_move [lindex $sink 0] $root
  }
  foreach inst $repeaters {
    set net [tree_output $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set plain [lmap sink $sinks { if {[lindex $sink 1]} continue; lindex $sink 0 }]
  set inverted [lmap sink $sinks { if {![lindex $sink 1]} continue; lindex $sink 0 }]
  set before [llength $::tree_cells]
  set depth 0
  if {[llength $plain]} {
    set depth [tree_build $root ${prefix}_tree $plain]
  }

  # sinks that took the signal through an odd number of inverters get a tree of their own behind one
  if {[llength $inverted]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] ${prefix}_tree_invert]
    [$inverter findITerm A] connect $root
    set inverted_root [odb::dbNet_create $block ${prefix}_tree_invert_net]
    [$inverter findITerm Y] connect $inverted_root
    $inverter setLocation {*}[tree_centre [lmap sink $inverted { term_location $sink }]]
    $inverter setPlacementStatus PLACED
    lappend ::tree_cells ${prefix}_tree_invert
    lappend ::tree_nets ${prefix}_tree_invert_net
    tree_build $inverted_root ${prefix}_invert_tree $inverted
  }
  utl::report [format "scan enable tree: %s drives %d sinks (%d inverted) through %d cells in %d levels" \
    $prefix [llength $sinks] [llength $inverted] [expr {[llength $::tree_cells] - $before}] $depth]
}
utl::report "scan enable tree: $removed repeaters removed"

global_connect
detailed_placement

# Legalisation can push a leaf buffer far from crowded sinks, such as the pin registers at the die edge,
# and the router then takes its wire round them. One such leaf at the pin registers read 0.33 ns on routed
# wires against 0.13 ns estimated. A leaf moved more than a fifth of its span is split into four, each part
# with a buffer of its own on the same branch.
set split 0
foreach {inst location} $::tree_leaves {
  lassign $location x y
  lassign [$inst getLocation] legal_x legal_y
  if {abs($legal_x - $x) + abs($legal_y - $y) <= $::leaf_span * $::dbu / 5} continue
  set sinks [lmap term [[tree_output $inst] getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
  if {[llength $sinks] <= 4} continue
  set parent [[$inst findITerm A] getNet]
  set prefix [regsub {_[0-9]+$} [$inst getName] ""]
  set loads [lmap sink $sinks { list {*}[term_location $sink] $sink }]
  set size [expr {([llength $sinks] + 3) / 4}]
  foreach group [lrange [tree_split $loads $size [expr {$::leaf_span * $::dbu}]] 1 end] {
    [lindex [tree_drive $prefix $::leaf_master $group] 2] connect $parent
  }
  incr split
}
if {$split} {
  detailed_placement
}
utl::report "scan enable tree: $split leaves split after legalisation"

# Repairs would size and rebuffer the tree again without seeing its slew, so it is kept as built.
set_dont_touch [get_cells $::tree_cells]
set_dont_touch [get_nets $::tree_nets]

# Slew on the tree, with the test ports free so that the timer propagates it
set case_ports [get_ports {scan_en test_mode}]
unset_case_analysis $case_ports
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
foreach name $::tree_nets {
  foreach term [[$block findNet $name] getITerms] {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    with_output_to_variable text { report_slews [get_pins $pin] }
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      if {[string match *:* $value]} continue
      if {$value > $worst} {
        set worst $value
        set worst_pin $pin
      }
    }
  }
}
# the flow's constraints are the functional mode's, which hold both ports at 0
set_case_analysis 0 $case_ports
utl::report [format "scan enable tree: worst estimated slew %.1f ps at %s" $worst $worst_pin]
