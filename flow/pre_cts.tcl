# The tree builder would put the SRAMs on a macro tree of their own and clock them far too early. Their clock
# pins are taken off the clock before the tree is built and hung on the register tree afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName] [[$term getNet] getName]
  $term disconnect
}
utl::report "clock: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held off the tree"

# Routed leaf clock nets lie mostly on M2 to M4 (route-15: 36 of 47 mm of leaf wire), so the tree is
# built and timed with M3's resistance, not M5's, which left leaf slew and port skew to the router.
set_wire_rc -clock -layer M3

# Synthesis gives one clock gate to each enable, up to 776 flops behind one gate, whose branch then needs
# three levels of buffers after the gate. That gate is clocked early, and its enable loses the difference.
# Each gate with more flops than CLOCK_GATE_FANOUT is split into copies that share its clock, enable and
# test enable, one for each group of nearby flops, halved along the longer side until each group fits.
proc split_by_place {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
  set ys [lmap term $terms { lindex [[$term getInst] getLocation] 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap term $terms { list [lindex [[$term getInst] getLocation] $axis] $term }]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }] $limit] \
    [split_by_place [lmap entry [lrange $sorted $half end] { lindex $entry 1 }] $limit]
}

# A gate's port registers and its other flops go to separate copies, so that the port registers, which
# lie at the pins, get short leaves of their own.
source [file dirname [info script]]/clock_tree.tcl
set port_names [dict create]
foreach inst [port_registers] {
  dict set port_names [$inst getName] 1
}

set fanout_limit $::env(CLOCK_GATE_FANOUT)
set copies 0
set split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  # a unit's coarse gate stays at the root, and its branch is buffered by the tree builder
  if {[string match u_gate_* [$gate getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap term [$gated getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
  if {[llength $sinks] <= $fanout_limit} continue
  set ports {}
  set others {}
  foreach term $sinks {
    if {[dict exists $port_names [[$term getInst] getName]]} {
      lappend ports $term
    } else {
      lappend others $term
    }
  }
  set groups {}
  foreach part [list $ports $others] {
    if {[llength $part]} {
      lappend groups {*}[split_by_place $part $fanout_limit]
    }
  }
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach term $group {
      $term disconnect
      $term connect $net
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split
}
global_connect
detailed_placement
utl::report "clock: $split gates over $fanout_limit flops split, $copies copies added"

source [file dirname [info script]]/scan_enable_tree.tcl
