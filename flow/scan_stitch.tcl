# Chains are stitched by location after the first global placement. Flops are walked in a serpentine over
# vertical stripes and cut into chains whose lengths differ by at most one. Each synchroniser's first stage
# stays right ahead of its second, so it feeds that flop alone and no chain ends on it. Within a chain the
# pclk flops go first, and a lockup latch on pclk hands over to the clk flops.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# source clock port of a net, through clock gates, buffers and inverters
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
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
  error "scan: no clock port found behind [$net getName]"
}

# the flop whose D a net reaches through buffers and inverters, if it reaches exactly one pin
proc next_flop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst]} {
        lappend found $inst [[$term getMTerm] getName]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $inst [[$term getMTerm] getName]
      }
    }
  }
  if {[llength $found] == 2 && [lindex $found 1] eq "D"} {
    return [lindex $found 0]
  }
  return NULL
}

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

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# stitch
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latches 0
set index 0
foreach chain $chains {
  set pclk_flops {}
  set clk_flops {}
  foreach inst $chain {
    if {[clock_source [[$inst findITerm CLK] getNet]] eq "pclk"} {
      lappend pclk_flops $inst
    } else {
      lappend clk_flops $inst
    }
  }
  set previous [port_net scan_in\[$index\]]
  set last_pclk NULL
  foreach inst [concat $pclk_flops $clk_flops] {
    if {$last_pclk ne "NULL" && [lsearch -exact $clk_flops $inst] == 0} {
      # lockup latch: open while pclk is low, so the clk flops take the data half a period late
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_pclk findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $previous
      [$latch findITerm VDD] connect [$block findNet VDD]
      [$latch findITerm VSS] connect [$block findNet VSS]
      $latch setLocation {*}[$last_pclk getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$index latch [$latch getName]"
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {[lsearch -exact $pclk_flops $inst] >= 0} {
      set last_pclk $inst
    }
    puts $report "$index flop [$inst getName]"
  }

  # the scan output leaves its tie for the last flop
  set out_term [$block findBTerm scan_out\[$index\]]
  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [driver $tie_net]
    if {$tie ne "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  incr index
}
close $report
set lengths [lmap chain $chains { llength $chain }]
utl::report "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], [dict size $second_of] synchroniser pairs kept together, $latches lockup latches"
