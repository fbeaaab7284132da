proc is_tree_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# walk the tree below a root net through buffers only, so every net found carries the root's polarity and
# no clock gate lies in between
proc free_tree {root} {
  set parent [dict create [$root getName] {}]
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[is_tree_cell $inst]} {
        set child [output_net $inst]
        if {$child ne "NULL"} {
          dict set parent [$child getName] [$net getName]
          lappend queue $child
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [list $parent $leaves]
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return {}
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# registers whose data comes from or goes to a stream port of clk, with no register in between
proc port_registers {} {
  set inputs [get_ports {s_flow_tdata* s_flow_tvalid s_flow_tlast s_flow_tuser* s_grad_tdata* s_grad_tvalid
    s_grad_tlast s_grad_tuser* m_out_tready}]
  set outputs [get_ports {m_out_tdata* m_out_tvalid m_out_tlast m_out_tuser* s_flow_tready s_grad_tready}]
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    dict set found [$inst getName] $inst
  }
  dict values $found
}

# The ends of the scan chains: sign-off counts them as port registers, since scan_in and scan_out are
# ports of clk in the functional mode too.
proc scan_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] \
                 [get_fanin -to [get_ports scan_out*] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    dict set found [$inst getName] $inst
  }
  dict values $found
}

# the clock gate that clocks a register through buffers, or NULL
proc feeding_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_term $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set up [$driver getInst]
    if {[is_clock_gate $up]} {
      return $up
    }
    if {![is_tree_cell $up]} {
      return NULL
    }
    set net [[$up findITerm A] getNet]
  }
  return NULL
}

# clock pins of the registers and gates below a net, through buffers only
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[is_tree_cell $inst]} {
        set child [output_net $inst]
        if {$child ne "NULL"} { lappend queue $child }
      } else {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

# Gates whose registers are mostly port registers. They are kept whole, so that one tree below each
# clocks all of its port registers alike.
proc port_gates {} {
  set count [dict create]
  foreach inst [port_registers] {
    set gate [feeding_gate $inst]
    if {$gate ne "NULL"} { dict incr count [$gate getName] }
  }
  set block [ord::get_db_block]
  set gates {}
  dict for {name ports} $count {
    set gate [$block findInst $name]
    set below [llength [tree_sinks [[$gate findITerm GCLK] getNet]]]
    if {2 * $ports >= $below} { lappend gates $gate }
  }
  return $gates
}
