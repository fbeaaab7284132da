# Scan chain ends on the routed layout. The first and the last flop of each chain are port registers of
# scan_in and scan_out, which sign-off holds within 5 % of the period of the port registers' mean clock
# arrival. The chains are walked from the latest clock leaf to the earliest, so a chain's first flop can
# stand late and its last early: route-28 had 8 chain heads 39 to 68 ps after the mean at the slow corner.
# An end further than SCAN_END_TOLERANCE ps from the mean changes places with the nearest flop of the same
# chain, within SCAN_END_REACH um, whose clock is as near the mean: that flop is taken out of the chain,
# its two neighbours are joined, and it becomes the chain's first or last flop. Only scan paths change;
# the nets touched lose their wires for the router, and the chain report is written again. Needs timing
# on extracted wires, the helpers of scan_lib.tcl and clock_tree.tcl, and global_route
# -start_incremental before it.
source [file dirname [info script]]/scan_lib.tcl
source [file dirname [info script]]/clock_tree.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tolerance $::env(SCAN_END_TOLERANCE)
set reach [expr {$::env(SCAN_END_REACH) * $dbu}]

proc end_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

# the chains in order, latches included, as the stitching wrote them; the list before the first swap is
# kept, so that the ECO can run again on the database that it started from
set chains [dict create]
set stitched $::env(RESULTS_DIR)/scan_chains_pre_eco.txt
if {![file exists $stitched]} {
  file copy $::env(RESULTS_DIR)/scan_chains.txt $stitched
}
set file [open $stitched]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line index kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan ends: $name of chain $index is missing"
  }
  dict lappend chains $index [list $kind $inst]
}
close $file

set ends [dict values [dict merge \
  [dict create {*}[concat {*}[lmap inst [port_registers] { list [$inst getName] $inst }]]] \
  [dict create {*}[concat {*}[lmap inst [scan_port_registers] { list [$inst getName] $inst }]]]]]
set arrivals [lmap inst $ends { end_arrival $inst }]
set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

proc plain_clk_flop {entry} {
  lassign $entry kind inst
  expr {$kind eq "flop" && ![is_first_stage $inst] && [clock_source [[$inst findITerm CLK] getNet]] eq "clk"}
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# Takes out the repeaters that drive nothing or are driven by nothing, as the restitching does, spares
# aside.
proc sweep_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      if {[string match spare_* [$inst getName]]} continue
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} continue
      set dead_out [expr {$out_net eq "NULL" || ([llength [$out_net getITerms]] <= 1 && [llength [$out_net getBTerms]] == 0)}]
      set dead_in [expr {$in_net eq "NULL"}]
      if {!$dead_in && [llength [$in_net getBTerms]] == 0} {
        set dead_in 1
        foreach term [$in_net getITerms] {
          if {[$term isOutputSignal]} { set dead_in 0 }
        }
      }
      if {!$dead_in && !$dead_out} continue
      odb::dbInst_destroy $inst
      touch $in_net
      foreach net [list $in_net $out_net] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# The input of the repeaters that serve a scan output port alone, walked back from the port for as long as
# each net between them has no other load. The repairs may have hung the way to the port on repeaters that
# also feed logic, which must keep their input, and a long way to the port keeps its repeaters.
proc scan_out_chain_input {index} {
  set term [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set net [$term getNet]
  if {$net eq "NULL"} { return NULL }
  set drv [driver $net]
  if {$drv eq "NULL" || [llength [$net getITerms]] != 1} { return NULL }
  set inst [$drv getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return NULL }
  set pin [$inst findITerm A]
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} break
    set drv [driver $net]
    if {$drv eq "NULL"} break
    set inst [$drv getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set pin [$inst findITerm A]
  }
  return $pin
}

# moves a pin to another net; a port buffer is kept from repair, so it is freed for the move alone
proc reconnect {term net} {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  if {$net ne "NULL"} { $term connect $net }
  $inst setDoNotTouch $kept
}

set moved 0
set new_chains [dict create]
dict for {index entries} $chains {
  foreach side {head tail} {
    set flops [lsearch -all -index 0 $entries flop]
    set end_at [expr {$side eq "head" ? [lindex $flops 0] : [lindex $flops end]}]
    set end [lindex $entries $end_at 1]
    set offset [expr {[end_arrival $end] - $target}]
    if {abs($offset) <= $tolerance} continue
    lassign [$end getLocation] end_x end_y

    # a flop of the chain, with plain clk flops on both sides, near the end and near the mean
    set best {}
    for {set i 1} {$i < [llength $entries] - 1} {incr i} {
      if {abs($i - $end_at) <= 1} continue
      if {![plain_clk_flop [lindex $entries $i]] || ![plain_clk_flop [lindex $entries $i-1]] \
            || ![plain_clk_flop [lindex $entries $i+1]]} continue
      set inst [lindex $entries $i 1]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$distance > $reach} continue
      set off [expr {abs([end_arrival $inst] - $target)}]
      if {$off > $tolerance} continue
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $i $distance $off]
      }
    }
    if {![llength $best]} {
      utl::report [format "scan ends: chain %s %s %s stands %.1f ps from the mean, and no flop nearby can take its place" \
        $index $side [$end getName] $offset]
      continue
    }
    lassign $best at distance off
    set flop [lindex $entries $at 1]
    set before [lindex $entries $at-1 1]
    set after [lindex $entries $at+1 1]

    # join the neighbours: the next flop takes what came into the moved one
    set into [[$flop findITerm SI] getNet]
    set after_si [$after findITerm SI]
    touch [$after_si getNet]
    reconnect $after_si $into
    touch $into
    set flop_qn [[$flop findITerm QN] getNet]
    if {$side eq "head"} {
      # scan_in, then the moved flop, then the old first flop
      set end_si [$end findITerm SI]
      set scan_in_net [$end_si getNet]
      reconnect $end_si NULL
      reconnect [$flop findITerm SI] $scan_in_net
      reconnect $end_si $flop_qn
      touch $scan_in_net
    } else {
      # the old last flop, then the moved flop, then scan_out
      set end_qn [[$end findITerm QN] getNet]
      set out_load [scan_out_chain_input $index]
      if {$out_load eq "NULL"} {
        error "scan ends: scan_out\[$index\] is not driven by a repeater of its own"
      }
      touch [$out_load getNet]
      reconnect $out_load $flop_qn
      reconnect [$flop findITerm SI] $end_qn
      touch $end_qn
    }
    touch $flop_qn

    set entry [lindex $entries $at]
    set entries [lreplace $entries $at $at]
    if {$side eq "head"} {
      set entries [linsert $entries 0 $entry]
    } else {
      lappend entries $entry
    }
    utl::report [format "scan ends: chain %s %s %s at %+.1f ps, replaced by %s at %+.1f ps, %.1f um away" \
      $index $side [$end getName] $offset [$flop getName] [expr {[end_arrival $flop] - $target}] \
      [expr {$distance / double($dbu)}]]
    incr moved
  }
  dict set new_chains $index $entries
}

set swept [sweep_repeaters]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index entries} $new_chains {
  foreach entry $entries {
    lassign $entry kind inst
    puts $report [list $index $kind [$inst getName]]
  }
}
close $report

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report [format "scan ends: %d ends moved to within %s ps of the mean of %.1f ps, %d repeaters removed, %d nets to route again" \
  $moved $tolerance $target $swept [dict size $touched]]
