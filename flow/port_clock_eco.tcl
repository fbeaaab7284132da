# Port registers on the routed layout. Sign-off holds every register on a port path within 5 % of the period
# of the mean clock arrival of all sinks of clk, the mean from which at_mean_arrival counts the port budgets.
# The balancing after the tree (port_clocks.tcl) works on placement estimates and about the port registers'
# own mean. On the four-lane layout x4-8 that mean lay 12 ps after the sinks' at sign-off, and two gates of
# stream input registers whose leaves the tree builder had fed from 57 and 32 um away came 45 and 44 ps after
# it, with 43 registers over the bound, and one outlier register 38 ps before it.
#
# Here, on extracted wires, each item whose registers stand further than PORT_ECO_TOLERANCE ps from that mean
# on average moves its clock pin to a net of the same buffer tree within PORT_ECO_REACH um of the pin. An item
# is a gate of port registers with those registers, or a port register outside such a gate; a move stays
# below the same clock gate, so every register keeps its enable. The moved pins' old and new nets lose their
# wires for the router, and the repair rounds that follow take up the hold and setup of the moved registers.
# Needs timing on extracted wires, the helpers of clock_tree.tcl, and global_route -start_incremental before
# it; it leaves placement estimates in the session, which the repair replaces by extraction.
source [file dirname [info script]]/clock_tree.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_tolerance $::env(PORT_ECO_TOLERANCE)
set eco_reach [expr {$::env(PORT_ECO_REACH) * $dbu}]
set eco_gain $::env(PORT_ECO_GAIN)
set eco_slew $::env(PORT_CLOCK_SLEW)

proc eco_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc eco_arrival {term} {
  get_property [eco_pin $term] arrival_max_rise
}

proc eco_mean {values} {
  expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

# the net at the top of the buffer tree that a net belongs to
proc eco_tree_top {net} {
  while {1} {
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set sink_arrivals [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] { get_property $pin arrival_max_rise }]
set target [eco_mean $sink_arrivals]

set registers [dict values [dict merge \
  [dict create {*}[concat {*}[lmap inst [port_registers] { list [$inst getName] $inst }]]] \
  [dict create {*}[concat {*}[lmap inst [scan_port_registers] { list [$inst getName] $inst }]]]]]
set gates [port_gates]
set gate_names [lmap gate $gates { $gate getName }]

set items {}
foreach gate $gates {
  set members [lmap inst $registers {
    if {[set feeder [feeding_gate $inst]] ne "NULL" && [$feeder getName] eq [$gate getName]} { set inst } else { continue }
  }]
  lappend items [list [$gate findITerm CLK] $members]
}
foreach inst $registers {
  set feeder [feeding_gate $inst]
  if {$feeder ne "NULL" && [$feeder getName] in $gate_names} continue
  lappend items [list [$inst findITerm CLK] [list $inst]]
}

proc item_offset {members target} {
  expr {[eco_mean [lmap inst $members { eco_arrival [$inst findITerm CLK] }]] - $target}
}

set values [lmap inst $registers { eco_arrival [$inst findITerm CLK] }]
utl::report [format "port clocks: %d port registers from %+.1f to %+.1f ps about the sinks' mean of %.1f ps (their own %.1f ps)" \
  [llength $registers] [expr {[tcl::mathfunc::min {*}$values] - $target}] [expr {[tcl::mathfunc::max {*}$values] - $target}] \
  $target [eco_mean $values]]

# A move loads the net that it joins and so shifts every register below that net (x4-14: ten gates moved onto
# one leaf each foreseen alone left the four gates already on it 30 ps later). So each move is tried with
# timing estimated again from placement, and the extracted arrivals are corrected by the change that the
# estimate sees. A move is kept only if it brings its item at least PORT_ECO_GAIN ps nearer, does not widen
# the worst port register's distance from the mean, and keeps the clock slew at the item's registers and at
# the moved pin within PORT_CLOCK_SLEW. The five nets that foresee the item nearest are tried, and items
# go from the furthest.
set extracted [dict create]
foreach inst $registers {
  dict set extracted [$inst getName] [eco_arrival [$inst findITerm CLK]]
}

# Setup slack in ps of a register's data inputs (side in) or its outputs (side out), on the extracted wires;
# pins that no path reaches count as 1e6.
proc eco_slack {inst side} {
  set worst 1e6
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
    if {$side eq "in" && ![$term isInputSignal] || $side eq "out" && ![$term isOutputSignal]} continue
    set slack [get_property [eco_pin $term] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set setup_margin [expr {[info exists ::env(PORT_ECO_SETUP)] ? $::env(PORT_ECO_SETUP) : ""}]
set in_slack [dict create]
set out_slack [dict create]
if {$setup_margin ne ""} {
  foreach inst $registers {
    dict set in_slack [$inst getName] [eco_slack $inst in]
    dict set out_slack [$inst getName] [eco_slack $inst out]
  }
}
estimate_parasitics -placement
proc estimated_arrivals {registers} {
  set result [dict create]
  foreach inst $registers {
    dict set result [$inst getName] [eco_arrival [$inst findITerm CLK]]
  }
  return $result
}
set estimated_start [estimated_arrivals $registers]

# offsets of every port register from the mean, extracted arrival plus the estimated change
proc offsets {registers} {
  global extracted estimated_start target
  set now [estimated_arrivals $registers]
  set result [dict create]
  dict for {name arrival} $now {
    dict set result $name [expr {[dict get $extracted $name] + $arrival - [dict get $estimated_start $name] - $target}]
  }
  return $result
}

proc worst_of {offsets} {
  tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]
}

proc members_offset {offsets members} {
  eco_mean [lmap inst $members { dict get $offsets [$inst getName] }]
}

proc members_slew {members} {
  tcl::mathfunc::max {*}[lmap inst $members { get_property [get_pins "[$inst getName]/CLK"] slew_max_rise }]
}

set order {}
set offsets [offsets $registers]
foreach item $items {
  lassign $item term members
  if {![llength $members]} continue
  lappend order [list [expr {abs([members_offset $offsets $members])}] $item]
}

set touched [dict create]
set moved 0
# items moved towards the mean, over every pass
if {![info exists ::port_eco_mean_moved]} {
  set ::port_eco_mean_moved [dict create]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  lassign [lindex $entry 1] term members
  set offsets [offsets $registers]
  set offset [members_offset $offsets $members]
  if {abs($offset) <= $eco_tolerance} continue
  set worst [worst_of $offsets]
  set current [$term getNet]
  set driver [driver_term $current]
  if {$driver eq "NULL"} continue
  set pin_arrival [eco_arrival $term]
  set below [expr {$pin_arrival - [eco_arrival $driver]}]
  lassign [[$term getInst] getLocation] pin_x pin_y
  lassign [free_tree [eco_tree_top $current]] parent leaves
  set ranked {}
  foreach name [dict keys $parent] {
    if {$name eq [$current getName]} continue
    set net [$block findNet $name]
    set candidate [driver_term $net]
    if {$candidate eq "NULL" || ![is_tree_cell [$candidate getInst]]} continue
    lassign [[$candidate getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $eco_reach} continue
    lappend ranked [list [expr {abs($offset + [eco_arrival $candidate] + $below - $pin_arrival)}] $net]
  }
  # Of the nets tried, one that brings the item within the tolerance and moves it least is taken, since the
  # flow closed timing on the clock as it stood: x4-16 took each item as near the mean as it could, and the
  # stream input registers moved 42 ps earlier kept the hold buffers of their late clock and met setup by
  # 0.2 ps. Failing that, the one that brings it nearest.
  set best $current
  set best_offset $offset
  set best_worst $worst
  set best_inside 0
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
    set net [lindex $candidate 1]
    $term disconnect
    $term connect $net
    estimate_parasitics -placement
    set trial [offsets $registers]
    set trial_offset [members_offset $trial $members]
    set trial_worst [worst_of $trial]
    set slew [tcl::mathfunc::max [members_slew $members] [get_property [eco_pin $term] slew_max_rise]]
    if {abs($trial_offset) > abs($offset) - $eco_gain || $trial_worst > $worst + 0.1 || $slew > $eco_slew} continue
    set inside [expr {abs($trial_offset) <= $eco_tolerance}]
    if {$inside && (!$best_inside || abs($trial_offset - $offset) < abs($best_offset - $offset))
        || !$inside && !$best_inside && abs($trial_offset) < abs($best_offset)} {
      set best $net
      set best_offset $trial_offset
      set best_worst $trial_worst
      set best_inside $inside
    }
  }
  $term disconnect
  $term connect $best
  estimate_parasitics -placement
  if {$best eq $current} {
    utl::report [format "port clocks: %s with %d port registers at %+.1f ps, no net nearby brings it nearer" \
      [[$term getInst] getName] [llength $members] $offset]
    continue
  }
  dict set touched [$current getName] 1
  dict set touched [$best getName] 1
  dict set ::port_eco_mean_moved [[$term getInst] getName] 1
  incr moved
  utl::report [format "port clocks: %s with %d port registers at %+.1f ps moved from %s to %s, now foreseen at %+.1f ps, the worst port register at %.1f ps" \
    [[$term getInst] getName] [llength $members] $offset [$current getName] [$best getName] $best_offset $best_worst]
}
# A port register clocked early of the mean gives its input paths that much less time: on the four-lane
# layout of the second pass (run r32-1x4) sign-off read s_flow_tuser[0] to u_flow_in.ready_q at -0.8 ps with
# that register early of the mean, where the flow's extraction read +0.6 ps. So an item whose registers'
# inputs have less than PORT_ECO_SETUP ps of setup, while it stands early of the mean, is clocked later by
# about what its inputs need: as far as its outputs' setup above that margin allows, and no further than
# half the tolerance past the mean, so that the moves towards the mean above never take it back. Its clock
# pin moves to a later net of its tree nearby, or, for a register alone, a buffer of PORT_ECO_DELAY_CELL
# goes before its clock pin. Items that the moves above took towards the mean, in this pass or an earlier
# one, keep their place: their inputs' setup is read before the repair rounds that follow a move.
proc eco_undo_buffer {term net buffer} {
  set inserted [$term getNet]
  $term disconnect
  $term connect $net
  foreach pin [$buffer getITerms] {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inserted
}
if {$setup_margin ne ""} {
  set inserted 0
  foreach item $items {
    lassign $item term members
    if {![llength $members] || [dict exists $::port_eco_mean_moved [[$term getInst] getName]]} continue
    set offsets [offsets $registers]
    set offset [members_offset $offsets $members]
    set in_worst [tcl::mathfunc::min {*}[lmap inst $members { dict get $in_slack [$inst getName] }]]
    set out_worst [tcl::mathfunc::min {*}[lmap inst $members { dict get $out_slack [$inst getName] }]]
    set need [expr {$setup_margin - $in_worst}]
    set cap [expr {min($out_worst - $setup_margin, $eco_tolerance / 2.0 - $offset)}]
    if {$offset >= 0 || $need <= 0 || $cap < $eco_gain} continue
    set worst [worst_of $offsets]
    set current [$term getNet]
    set driver [driver_term $current]
    if {$driver eq "NULL"} continue
    set pin_arrival [eco_arrival $term]
    set below [expr {$pin_arrival - [eco_arrival $driver]}]
    lassign [[$term getInst] getLocation] pin_x pin_y
    lassign [free_tree [eco_tree_top $current]] parent leaves
    set ranked {}
    foreach name [dict keys $parent] {
      if {$name eq [$current getName]} continue
      set net [$block findNet $name]
      set candidate [driver_term $net]
      if {$candidate eq "NULL" || ![is_tree_cell [$candidate getInst]]} continue
      lassign [[$candidate getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $eco_reach} continue
      set shift [expr {[eco_arrival $candidate] + $below - $pin_arrival}]
      if {$shift < $eco_gain || $shift > $cap} continue
      lappend ranked [list [expr {abs($shift - $need)}] $net]
    }
    set best $current
    set best_offset $offset
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
      set net [lindex $candidate 1]
      $term disconnect
      $term connect $net
      estimate_parasitics -placement
      set trial [offsets $registers]
      set trial_offset [members_offset $trial $members]
      set slew [tcl::mathfunc::max [members_slew $members] [get_property [eco_pin $term] slew_max_rise]]
      set gain [expr {$trial_offset - $offset}]
      if {$gain < $eco_gain || $gain > $cap || [worst_of $trial] > $worst + 0.1 || $slew > $eco_slew} continue
      if {$best eq $current || abs($gain - $need) < abs($best_offset - $offset - $need)} {
        set best $net
        set best_offset $trial_offset
      }
    }
    $term disconnect
    $term connect $best
    estimate_parasitics -placement
    set how "moved from [$current getName] to [$best getName]"
    if {$best eq $current && [llength $members] == 1 && [$term getInst] eq [lindex $members 0]
        && [info exists ::env(PORT_ECO_DELAY_CELL)]} {
      set buffer [insert_buffer -buffer_cell [get_lib_cells $::env(PORT_ECO_DELAY_CELL)] -load_pins [list [eco_pin $term]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name port_delay -net_name port_delay]
      set buffer [$block findInst [get_full_name $buffer]]
      estimate_parasitics -placement
      set trial [offsets $registers]
      set trial_offset [members_offset $trial $members]
      set slew [tcl::mathfunc::max [members_slew $members] [get_property [eco_pin $term] slew_max_rise]]
      set gain [expr {$trial_offset - $offset}]
      if {$gain < $eco_gain || $gain > $cap || [worst_of $trial] > $worst + 0.1 || $slew > $eco_slew} {
        eco_undo_buffer $term $current $buffer
        estimate_parasitics -placement
      } else {
        set best [$term getNet]
        set best_offset $trial_offset
        set how "given [[$buffer getMaster] getName] [$buffer getName] before its clock pin"
        incr inserted
      }
    }
    if {$best eq $current} {
      utl::report [format "port clocks: %s with %d port registers at %+.1f ps, inputs' setup %.1f ps, nothing nearby clocks it %.1f to %.1f ps later" \
        [[$term getInst] getName] [llength $members] $offset $in_worst $eco_gain $cap]
      continue
    }
    dict set touched [$current getName] 1
    dict set touched [$best getName] 1
    incr moved
    utl::report [format "port clocks: %s with %d port registers at %+.1f ps, inputs' setup %.1f ps and outputs' %.1f ps, %s, now foreseen at %+.1f ps" \
      [[$term getInst] getName] [llength $members] $offset $in_worst $out_worst $how $best_offset]
  }
  # the new buffers stand where their registers are until they are placed legally
  if {$inserted} {
    detailed_placement
  }
}

set offsets [offsets $registers]
utl::report [format "port clocks: port registers foreseen from %+.1f to %+.1f ps about the sinks' mean" \
  [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report [format "port clocks: %d items moved towards the sinks' mean of %.1f ps, %d nets to route again" \
  $moved $target [dict size $touched]]
