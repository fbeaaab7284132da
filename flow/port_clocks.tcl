# Port registers take their budgets from the mean clock arrival of all of them. Each gate of port
# registers, and each port register outside such a gate, is moved to the tree net that brings it closest
# to that mean. A move stays within the buffer tree below the same gate, so every register keeps its
# enable. Sourced from post_cts.tcl after clock_tree.tcl.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_tolerance $::env(PORT_CLOCK_TOLERANCE)
set port_reach [expr {$::env(PORT_CLOCK_REACH) * $dbu}]

proc pin_arrival {term} {
  get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise
}

# the net at the top of the buffer tree that a net belongs to
proc tree_top {net} {
  while {1} {
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc mean {values} {
  expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc arrivals_of {registers} {
  lmap inst $registers { pin_arrival [$inst findITerm CLK] }
}

estimate_parasitics -placement
# the stream ports' registers and the ends of the scan chains, each once
set registers [dict values [dict merge \
  [dict create {*}[concat {*}[lmap inst [port_registers] { list [$inst getName] $inst }]]] \
  [dict create {*}[concat {*}[lmap inst [scan_port_registers] { list [$inst getName] $inst }]]]]]
set gates [port_gates]

# The tree builder left the leaves of port gates up to 30 um from their registers, across the macros
# beside the pin strip (route-20), because the legaliser keeps cells outside a group out of its region.
# Each buffer below a port gate, from the leaves up, and then the gate, is placed at the middle of what it
# drives, joins the group of the region it lands in, and is legalised.
proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc pull_in {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_tree_cell $inst]} {
      pull_in [output_net $inst]
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set driver [driver_term $net]
  if {$count && $driver ne "NULL"} {
    set inst [$driver getInst]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    join_region $inst
  }
}

foreach gate $gates {
  pull_in [[$gate findITerm GCLK] getNet]
}
# The leaf buffer of a port register outside such a gate is placed at the middle of its registers too:
# u_grad_in.ready_q, alone in the pin strip on a leaf whose buffer stood outside it, read 66 ps of clock
# slew at the typical corner against a limit of 60 (release 1.1).
set gate_names [lmap gate $gates { $gate getName }]
set leaves [dict create]
foreach inst $registers {
  set feeder [feeding_gate $inst]
  if {$feeder ne "NULL" && [$feeder getName] in $gate_names} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_term $net]
  if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} { dict set leaves [$net getName] $net }
}
foreach net [dict values $leaves] {
  pull_in $net
}
utl::report "clock: [dict size $leaves] leaves of other port registers placed at the middle of their registers"
detailed_placement
estimate_parasitics -placement
set gate_names [lmap gate $gates { $gate getName }]


# what can be moved: the clock pin of a gate with its port registers, then that of each port register
set gate_items {}
foreach gate $gates {
  lappend gate_items [list [$gate findITerm CLK] [lmap inst $registers {
    if {[set feeder [feeding_gate $inst]] ne "NULL" && [$feeder getName] eq [$gate getName]} { set inst } else { continue }
  }]]
}

set values [arrivals_of $registers]
set start_low [expr {[tcl::mathfunc::min {*}$values] - [mean $values]}]
set start_high [expr {[tcl::mathfunc::max {*}$values] - [mean $values]}]
set register_items [lmap inst $registers { list [$inst findITerm CLK] [list $inst] }]
utl::report [format "clock: %d port registers, %d behind %d gates of their own, from %.1f to %.1f ps about a mean of %.1f ps" \
  [llength $registers] [llength [concat {*}[lmap item $gate_items { lindex $item 1 }]]] [llength $gates] \
  $start_low $start_high [mean $values]]

# The item furthest from the mean moves first. The delay below the moved pin is taken as it stands to
# rank the taps, and the three best are tried with timing estimated again, since a move loads the net it
# joins and so shifts every register below that net. A move is kept only if it narrows the spread of all
# port registers about their mean, or keeps it and brings them closer on the whole, and if it keeps the
# clock slew at the registers and at the moved pin within PORT_CLOCK_SLEW.
proc clock_slew {members} {
  tcl::mathfunc::max {*}[lmap inst $members { get_property [get_pins "[$inst getName]/CLK"] slew_max_rise }]
}

proc spread {registers} {
  set values [arrivals_of $registers]
  set middle [mean $values]
  set worst 0.0
  set squares 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $middle))}]
    set squares [expr {$squares + ($value - $middle) ** 2}]
  }
  list $worst $squares
}

proc better {new old} {
  lassign $new new_worst new_squares
  lassign $old old_worst old_squares
  expr {$new_worst < $old_worst - 0.5 || ($new_worst <= $old_worst + 0.1 && $new_squares < 0.98 * $old_squares)}
}

proc move_items {items registers tolerance reach slew_limit} {
  set block [ord::get_db_block]
  set target [mean [arrivals_of $registers]]
  set order {}
  foreach item $items {
    lassign $item clock_term members
    lappend order [list [expr {abs([mean [arrivals_of $members]] - $target)}] $item]
  }
  set moves 0
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign [lindex $entry 1] clock_term members
    set target [mean [arrivals_of $registers]]
    set arrival [mean [arrivals_of $members]]
    set offset [expr {$arrival - $target}]
    if {abs($offset) <= $tolerance} continue

    set current [$clock_term getNet]
    set below [expr {$arrival - [pin_arrival [driver_term $current]]}]
    lassign [free_tree [tree_top $current]] parent leaves
    lassign [[$clock_term getInst] getLocation] pin_x pin_y
    set ranked {}
    foreach name [dict keys $parent] {
      if {$name eq [$current getName]} continue
      set driver [driver_term [$block findNet $name]]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
      lappend ranked [list [expr {abs([pin_arrival $driver] + $below - $target)}] $name]
    }
    set best $current
    set best_spread [spread $registers]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
      set net [$block findNet [lindex $candidate 1]]
      $clock_term disconnect
      $clock_term connect $net
      estimate_parasitics -placement
      set trial [spread $registers]
      set moved_slew [get_property [get_pins "[[$clock_term getInst] getName]/[[$clock_term getMTerm] getName]"] slew_max_rise]
      if {[better $trial $best_spread] && max([clock_slew $members], $moved_slew) <= $slew_limit} {
        set best $net
        set best_spread $trial
      }
    }
    $clock_term disconnect
    $clock_term connect $best
    estimate_parasitics -placement
    if {$best ne $current} {
      incr moves
    }
  }
  return $moves
}

set moved 0
foreach items [list $gate_items $register_items] {
  for {set pass 0} {$pass < 3} {incr pass} {
    set moves [move_items $items $registers $port_tolerance $port_reach $::env(PORT_CLOCK_SLEW)]
    incr moved $moves
    if {!$moves} break
  }
}

set values [arrivals_of $registers]
set slews [lmap inst $registers { get_property [get_pins "[$inst getName]/CLK"] slew_max_rise }]
utl::report [format "clock: %d moves, port registers from %.1f to %.1f ps about a mean of %.1f ps, clock slew up to %.1f ps" \
  $moved [expr {[tcl::mathfunc::min {*}$values] - [mean $values]}] [expr {[tcl::mathfunc::max {*}$values] - [mean $values]}] \
  [mean $values] [tcl::mathfunc::max {*}$slews]]
