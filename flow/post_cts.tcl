# Each SRAM clock pin is fed from the free-running leaf nearest to it through a short chain of buffers,
# timed so that the SRAM is clocked ahead of the registers that drive its inputs by at least 45 ps at the
# fast corner (about twice that at the slow one). Hold at the SRAM inputs is then met by skew.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set early $::env(SRAM_CLOCK_EARLY)
set step $::env(SRAM_CLOCK_STEP)
set max_chain 6
# A tap far up the tree would hang a long wire on a net that clocks many registers, so it stays within
# this distance of the pin, in database units.
set max_stub [expr {100 * $dbu}]
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
source [file dirname [info script]]/clock_tree.tcl

# registers that drive an SRAM's inputs, and their mean clock arrival
proc input_registers_arrival {sram} {
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [get_pins "[$sram getName]/*" -filter "direction==input"] -startpoints_only -flat] {
    set inst [get_cells -quiet -of_objects $start]
    if {$inst eq ""} continue
    set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$clock_pin eq ""} continue
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "clock: no clocked register drives [$sram getName]"
  }
  return [expr {$sum / $count}]
}

# clock arrival at the driver of a tree net, or at the port
proc net_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_min_rise]
    }
  }
  return 0.0
}

set trees [dict create]
estimate_parasitics -placement
set count 0
foreach {name root_name} $::sram_clock_pins {
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [free_tree [$block findNet $root_name]]
  }
  lassign [dict get $trees $root_name] parent leaves

  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "clock: no pin shape for $name/clk"
  }
  set target [expr {[input_registers_arrival $sram] - $early}]

  # The first tap is the latest net of the free-running tree, within the longest stub of the pin, whose
  # arrival still leaves a step for the chain; where none is early enough, the earliest such net. The
  # nearest leaf alone, with its ancestors, left g_grad[1] clocked after its input registers (route-25).
  set nearest {}
  set best {}
  set earliest {}
  set earliest_arrival {}
  foreach candidate [dict keys $parent] {
    set candidate_net [$block findNet $candidate]
    set location [driver_location $candidate_net]
    if {![llength $location]} continue
    lassign $location x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $max_stub} continue
    set arrival [net_arrival $candidate_net]
    if {$arrival <= $target - $step && ($best eq "" || $arrival > $best)} {
      set nearest $candidate
      set best $arrival
    }
    if {$earliest_arrival eq "" || $arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
    }
  }
  if {$nearest eq ""} {
    set nearest $earliest
  }
  if {$nearest eq ""} {
    foreach leaf $leaves {
      set location [driver_location $leaf]
      if {![llength $location]} continue
      lassign $location x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$leaf getName]
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "clock: no buffered net on $root_name near $name"
  }

  # Climb from that tap while the chain would still come too late, then chain buffers beside the pin
  # until the SRAM clock reaches the target, at most one step early. The first buffer and its wire take
  # time too, so a chain that comes late is taken down, and its delay is allowed for on the next climb.
  # The climb ends where the next tap's driver is more than the longest stub from the pin.
  set net [$block findNet $nearest]
  set reach 0.0
  set tries 0
  while {1} {
    while {[net_arrival $net] + $reach + $step > $target} {
      set up [dict get $parent [$net getName]]
      if {$up eq ""} break
      set location [driver_location [$block findNet $up]]
      if {![llength $location]} break
      lassign $location x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $max_stub} break
      set net [$block findNet $up]
    }
    set tap $net
    set chain {}
    while {1} {
      set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_${count}_${tries}_[llength $chain]"]
      set buffer_net [odb::dbNet_create $block "sram_clock_${count}_${tries}_[llength $chain]"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set net $buffer_net
      $pin connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins "$name/clk"] arrival_min_rise]
      if {$arrival >= $target - $step || [llength $chain] >= $max_chain} break
      $pin disconnect
    }
    incr tries
    if {$arrival <= $target + $step || [dict get $parent [$tap getName]] eq "" || $tries >= 4} break
    set reach [expr {max($reach + $step, $arrival - [net_arrival $tap])}]
    $pin disconnect
    foreach buffer [lreverse $chain] {
      set buffer_net [output_net $buffer]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
    set net $tap
  }
  set tap [$tap getName]
  utl::report [format "clock: %s fed from %s through %d buffers, %.1f ps against a target of %.1f ps" \
    $name $tap [llength $chain] $arrival $target]
  incr count
}
# In shift the tester drives clk and pclk from one source, so the pclk tree, far smaller, is delayed at
# its root to the mean arrival of the clk registers. Paths between the two domains then meet hold in
# shift without padding, which the flow, timing only the functional mode, would not add.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  expr {$sum / $count}
}

set pclk_net [[$block findBTerm pclk] getNet]
set loads [lmap term [$pclk_net getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
set root_net [odb::dbNet_create $block pclk_delayed]
$root_net setSigType CLOCK
foreach term $loads {
  $term disconnect
  $term connect $root_net
}
set port_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set delay_master [[ord::get_db] findMaster $::env(PCLK_DELAY_BUFFER)]
set target [mean_register_arrival clk]
set delay_buffers 0
set driven $pclk_net
while {$delay_buffers < 24} {
  set buffer [odb::dbInst_create $block $delay_master "pclk_delay_buffer_$delay_buffers"]
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block "pclk_delay_$delay_buffers"]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  incr delay_buffers
  foreach term $loads {
    $term disconnect
    $term connect $driven
  }
  estimate_parasitics -placement
  if {[mean_register_arrival pclk] >= $target - $step} break
}
odb::dbNet_destroy $root_net
utl::report [format "clock: pclk delayed by %d buffers, mean arrival %.1f ps against %.1f ps for clk" \
  $delay_buffers [mean_register_arrival pclk] $target]

# The chains are walked again first, since their ends are port registers of the scan ports, which the
# port clocks then bring to the mean arrival.
source [file dirname [info script]]/scan_restitch.tcl
source [file dirname [info script]]/port_clocks.tcl
# the tree builder moves clock gates, so the test-enable leaves are built again to follow them
source [file dirname [info script]]/scan_enable_tree.tcl
source [file dirname [info script]]/port_buffers.tcl
global_connect

# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold is left to the repair on global-route parasitics. Repaired here as well, on placement estimates, it
# took 5,907 buffers in release 2.1, and global routing then added 4,667 for other endpoints while the first
# set stayed. With setup alone asked of this repair, a layout ended with 6,398 hold buffers against 8,079
# (runs rb-3 and rb-4).
repair_timing_helper -setup
detailed_placement
source [file dirname [info script]]/port_nets.tcl
