# Every output, and every input that meets logic, gets a buffer of its own; an input wired straight to its
# pin register needs none.
# Walking the chains again moves scan outputs onto flops that also feed logic, and a reset port can lose
# its buffer in repair; such ports get one here, kept through later repairs.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set added 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in {clk pclk} || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set cells [$net getITerms]
  if {![llength $cells]} continue
  # a port that already meets one buffer keeps it: a later repair removed such buffers (slew-1)
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    set_dont_touch [sta::db_inst_to_sta [[lindex $cells 0] getInst]]
    continue
  }
  set logic [expr {[$term getIoType] eq "OUTPUT"}]
  foreach cell $cells {
    if {![regexp {^(SDFH|DFF|BUF|INV|HB)} [[[$cell getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue

  # the port moves to a new net, so no cell pin is touched
  set safe [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$safe"]
  set outer [odb::dbNet_create $block "port_$safe"]
  $term disconnect
  $term connect $outer
  if {[$term getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "port_buffer_$safe"]
  incr added
}
global_connect
utl::report "port buffers: $added added"
