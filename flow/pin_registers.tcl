source [file dirname [info script]]/geometry.tcl
global edge_clearance wide_height

# The streams leave only 55 % of a cycle inside the block, so their pin registers are held beside their
# pins: the west strip for the input streams, the mouth of the lane channel for the output stream.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set layout [columns [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

proc is_register {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# registers whose D an input port reaches through repeaters
proc registers_after {term} {
  set found {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# registers that drive an output port through repeaters and at most one gate, leaving out wide
# fanouts such as the synchronised reset that gates the handshake outputs
proc registers_before {term} {
  set found {}
  set nets [list [$term getNet]]
  set gates 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[is_register $inst]} {
        if {[llength [$net getITerms]] <= 4} { lappend found $inst }
      } elseif {[is_repeater $inst] || [incr gates] <= 1} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
        }
      }
    }
  }
  return $found
}

# registers that an input port reaches through logic, with no register between
proc registers_behind_logic {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [is_register $inst]} { lappend found $inst }
  }
  return $found
}

proc hold_near {name box patterns {extra {}}} {
  set block [ord::get_db_block]
  set members $extra
  foreach term [$block getBTerms] {
    set port [$term getName]
    foreach pattern $patterns {
      if {![string match $pattern $port]} continue
      if {[$term getIoType] eq "INPUT"} {
        lappend members {*}[registers_after $term]
      } else {
        lappend members {*}[registers_before $term]
      }
    }
  }
  set members [lsort -unique $members]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report "pin registers: [llength $members] held in $name"
}

set strip [expr {round($edge_clearance * $dbu)}]
hold_near west_streams [list 0 0 $strip [$die yMax]] {s_flow_* s_grad_*}

# The output stage stands in a band along the south edge below the channel's mouth, OUT_STRIP_HEIGHT um
# deep, with the registers that m_out_tready reaches through the pop logic. Held anywhere up to the mouth
# (91 um), the placer drew them to its top, and m_out_tready, which has half a cycle, crossed 90 um to them
# (release 1.1: -33 ps at the slow corner).
set mouth [expr {round(min($wide_height + $edge_clearance / 2.0, $::env(OUT_STRIP_HEIGHT)) * $dbu)}]
set lane_west [expr {round([dict get $layout lane_west] * $dbu)}]
set lane_east [expr {round([dict get $layout lane_east] * $dbu)}]
hold_near south_stream [list $lane_west 0 $lane_east $mouth] {m_out_*} [registers_behind_logic m_out_tready]
