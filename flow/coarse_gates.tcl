# A unit's coarse clock gate stands at the root of the tree, while the registers that drive its enable, the
# core reset synchroniser's last stage among them, are clocked at leaves about 500 ps later at the slow
# corner, so the enable's setup hangs on little more than that difference. On rb-10x4 u_gate_gather's
# enable missed by 0.9 ps after every repair round. The SLVT flavour of the gate has the same footprint and
# pins and asks about 23 ps less setup of its enable at the slow corner, so the gates are swapped in place
# and no wire changes. The gate also passes the clock a little sooner, which moves every register below it
# by the same amount; the repair rounds that follow take up the timing.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match u_gate_*.u_icg [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regsub {_R$} [$master getName] _SL name]} continue
  set flavour [[ord::get_db] findMaster $name]
  if {$flavour eq "NULL"} {
    error "coarse gates: no master $name"
  }
  $inst swapMaster $flavour
  incr swapped
}
utl::report "coarse gates: $swapped gates swapped to the SLVT flavour"
