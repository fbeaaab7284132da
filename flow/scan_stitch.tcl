# Chains are stitched by location after the first global placement. Flops are walked in a serpentine over
# vertical stripes and cut into chains whose lengths differ by at most one. Each synchroniser's first stage
# stays right ahead of its second, so it feeds that flop alone and no chain ends on it. A chain that holds
# pclk flops starts and ends on clk flops, with a lockup latch at each change of clock.

source [file dirname [info script]]/scan_lib.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# units of the walk: single flops, and synchroniser first stages paired with their second
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
set paired {}
set second_of {}
foreach inst $flops {
  if {![string match *stage1* [$inst getName]]} continue
  set second [next_flop [[$inst findITerm QN] getNet]]
  if {$second ne "NULL" && [string match *stage2* [$second getName]]} {
    dict set second_of $inst $second
    dict set paired $second 1
  }
}
set column_width [expr {10.0 * $dbu}]
set units {}
foreach inst $flops {
  if {[dict exists $paired $inst]} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [$inst getLocation] x y
  set column [expr {int($x / $column_width)}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend units [list $column $key $members]
}
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

# chain lengths: the first ones take the remainder
set total [llength $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set chain {}
set target [expr {$base + ($extra > 0)}]
while {[llength $units]} {
  set unit [lindex $units 0 2]
  set room [expr {$target - [llength $chain]}]
  if {[llength $unit] > $room} {
    # a pair would overrun the chain: pull the next single flop forward
    set sizes [lmap candidate $units { llength [lindex $candidate 2] }]
    set index [lsearch -exact $sizes 1]
    if {$index < 0} {
      error "scan: no single flop left to balance the chains"
    }
    set unit [lindex $units $index 2]
    set units [lreplace $units $index $index]
  } else {
    set units [lrange $units 1 end]
  }
  lappend chain {*}$unit
  if {[llength $chain] == $target} {
    lappend chains $chain
    set chain {}
    set target [expr {$base + ([llength $chains] < $extra)}]
  }
}
if {[llength $chains] != $chain_count} {
  error "scan: built [llength $chains] chains instead of $chain_count"
}

# stitch
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $report [join [stitch_chain $index $chain] "\n"]
  incr index
}
close $report
set latches [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] scan_lockup_*]]
set lengths [lmap chain $chains { llength $chain }]
utl::report "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], [dict size $second_of] synchroniser pairs kept together, $latches lockup latches"
