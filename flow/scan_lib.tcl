# Shared by the scan hooks: walking clock and data nets, and stitching a chain in a given order.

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

# the net that a scan input drives, behind the input buffer where the flow has put one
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
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  return $net
}

proc is_first_stage {inst} {
  string match *stage1* [$inst getName]
}

# Stitches one chain from its flops in walk order, synchroniser pairs adjacent. Both ends stay on clk,
# whose budget the scan ports have in functional mode, so the pclk flops go after the first clk flop, or
# after the first synchroniser pair, and a lockup latch sits at each change of clock. Returns the lines of
# the chain report.
proc stitch_chain {index chain} {
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set pclk_flops {}
  set clk_flops {}
  foreach inst $chain {
    if {[clock_source [[$inst findITerm CLK] getNet]] eq "pclk"} {
      lappend pclk_flops $inst
    } else {
      lappend clk_flops $inst
    }
  }
  set head [expr {[is_first_stage [lindex $clk_flops 0]] ? 1 : 0}]
  set order [concat [lrange $clk_flops 0 $head] $pclk_flops [lrange $clk_flops [expr {$head + 1}] end]]

  set lines {}
  set previous [port_net scan_in\[$index\]]
  set last NULL
  set handover 0
  foreach inst $order {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$last ne "NULL" && $domain ne [clock_source [[$last findITerm CLK] getNet]]} {
      # lockup latch: open while the sending clock is low, so the receiving flops take the data half a
      # period late
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$handover]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${index}_${handover}_q]
      [$latch findITerm Q] connect $previous
      [$latch findITerm VDD] connect [$block findNet VDD]
      [$latch findITerm VSS] connect [$block findNet VSS]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "$index latch [$latch getName]"
      incr handover
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set last $inst
    lappend lines "$index flop [$inst getName]"
  }

  # The scan output takes the new last flop: through its output buffer where the flow has put one,
  # else directly, in place of its tie.
  set out_term [$block findBTerm scan_out\[$index\]]
  set out_net [$out_term getNet]
  set out_driver [driver $out_net]
  if {$out_driver ne "NULL" && [regexp {^BUF} [[[$out_driver getInst] getMaster] getName]]} {
    set buffer_input [[$out_driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $out_term disconnect
    $out_term connect $previous
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] <= 1 && [llength [$out_net getBTerms]] == 0} {
      if {$out_driver ne "NULL" && [string match TIE* [[[$out_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$out_driver getInst]
        odb::dbNet_destroy $out_net
      }
    }
  }
  return $lines
}
