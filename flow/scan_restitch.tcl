# Once the tree is built, each chain keeps its flops but is walked again with them grouped by clock leaf,
# the leaves in the order of their clock arrival, latest first. A scan path then joins flops of one leaf
# almost everywhere, and where it changes leaf it runs to an earlier clock, so skew between leaves costs no
# hold padding on it (release 1.1 had 4,700 hold buffers on scan inputs with the leaves in walk order).
source [file dirname [info script]]/scan_lib.tcl

set block [ord::get_db_block]
set chains [dict create]
set latches {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line index kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan: $name of chain $index is missing"
  }
  if {$kind eq "flop"} {
    dict lappend chains $index $inst
  } else {
    lappend latches $inst
  }
}
close $file

foreach latch $latches {
  set net [[$latch findITerm Q] getNet]
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $net
}

# clock nets from the port down to a leaf, through buffers, inverters and clock gates
proc branch {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path [$net getName]
    if {[llength [$net getBTerms]]} break
    set term [driver $net]
    if {$term eq "NULL"} break
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  lreverse $path
}

proc shared_depth {first second} {
  set depth 0
  foreach a $first b $second {
    if {$a ne $b} break
    incr depth
  }
  return $depth
}

proc leaf_order {chain} {
  set groups [dict create]
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    set unit [list $inst]
    if {[is_first_stage $inst] && $i + 1 < [llength $chain]} {
      lappend unit [lindex $chain [incr i]]
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] {*}$unit
  }
  # Leaves follow each other from the latest clock arrival to the earliest, so that a scan path between
  # leaves runs from a later clock to an earlier one and meets hold in shift without padding. Among the
  # leaves that arrive within SCAN_BRANCH_TOLERANCE of the latest one left, the next is the one that
  # shares the deepest branch with the last, since the derates of the branches that the two do not share
  # eat into the skew that the order gains.
  set block [ord::get_db_block]
  set tolerance $::env(SCAN_BRANCH_TOLERANCE)
  set keyed {}
  dict for {leaf units} $groups {
    set first [lindex $units 0]
    lappend keyed [list [get_property [get_pins "[$first getName]/CLK"] arrival_max_rise] $leaf \
      [branch [$block findNet $leaf]]]
  }
  set left [lsort -real -decreasing -index 0 $keyed]
  set order {}
  set last {}
  while {[llength $left]} {
    set latest [lindex $left 0 0]
    set pick 0
    set best -1
    for {set i 0} {$i < [llength $left] && [lindex $left $i 0] >= $latest - $tolerance} {incr i} {
      set depth [shared_depth $last [lindex $left $i 2]]
      if {$depth > $best} {
        set best $depth
        set pick $i
      }
    }
    set entry [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order {*}[dict get $groups [lindex $entry 1]]
    set last [lindex $entry 2]
  }
  return $order
}

# the ECO's copy of an earlier chain list no longer holds
file delete $::env(RESULTS_DIR)/scan_chains_pre_eco.txt
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set leaf_changes 0
dict for {index chain} $chains {
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  set lines [stitch_chain $index [leaf_order $chain]]
  puts $report [join $lines "\n"]
  set last ""
  foreach line $lines {
    lassign $line index kind name
    if {$kind ne "flop"} continue
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    if {$leaf ne $last} { incr leaf_changes }
    set last $leaf
  }
}
close $report
utl::report "scan: chains walked again by clock leaf, [dict size $chains] chains with $leaf_changes changes of leaf"

# Repeaters that served the old order, behind a removed lockup latch or ahead of nothing, go.
proc drives_nothing {net} {
  expr {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)}
}
proc driven_by_nothing {net} {
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return 0 }
  }
  return 1
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    # spare inverters drive nothing until a metal change uses them
    if {[string match spare_* [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} continue
    if {![driven_by_nothing $in_net] && ![drives_nothing $out_net]} continue
    odb::dbInst_destroy $inst
    foreach net [list $in_net $out_net] {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set found 1
  }
}
utl::report "scan: $removed repeaters of the old order removed"
