source [file dirname [info script]]/geometry.tcl
global rail_width row_height

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set layout [columns $die_width $die_height]
set notch_x [expr {round([dict get $layout notch_x] * $dbu)}]
set notch_y [expr {round([dict get $layout notch_y] * $dbu)}]

# Rows under the notch end at the limb. The last row below it goes too, because its top rail would lie on
# the notch edge, where the grid leaves it out.
set last_row_top [expr {$notch_y - round($row_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $last_row_top || [$box xMax] <= $notch_x} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# notch kept free of cells and of wires on every layer, from the top edge of the last rail
set keepout_y [expr {$notch_y + round($rail_width / 2.0 * $dbu)}]
odb::dbBlockage_create $block $notch_x $keepout_y [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer $notch_x $keepout_y [$die xMax] [$die yMax]
}

# Above the backward field, logic placed west of the red banks reaches the lanes and its own banks' pins
# across the red column, and M6 over that column overflowed. The corner is a soft blockage, which global
# placement keeps clear and legalisation may still use. DEF allows no partial density on a soft blockage.
set corner_west [expr {round(([dict get $layout backward_west] + $::wide_width) * $dbu)}]
set corner_east [expr {round([dict get $layout red] * $dbu)}]
set corner_south [expr {round(($::wide_pitch + $::wide_height) * $dbu)}]
set corner [odb::dbBlockage_create $block $corner_west $corner_south $corner_east [$die yMax]]
$corner setSoft
utl::report [format "floorplan: north-west corner %.1f to %.1f um by %.1f to %.1f um kept clear" \
  [expr {$corner_west / double($dbu)}] [expr {$corner_east / double($dbu)}] [expr {$corner_south / double($dbu)}] \
  $die_height]

# scan flops
# Every flop becomes its SDFH twin under the same name, so that equivalence and the register checks still
# pair it with the RTL. SDFH has QN only, like the DFFHQN it replaces, so the polarity stays.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "scan: $swapped flops swapped for their SDFH twins"

# The reset synchronisers' test bypass keeps its cells, so that repairs never merge a reset port into the
# logic behind it, where case analysis on test_mode could no longer cut it off.
set bypass [get_cells {u_core_reset.u_bypass u_core_reset.u_test_invert u_apb_reset.u_bypass u_apb_reset.u_test_invert}]
if {[llength $bypass] != 4} {
  error "floorplan: expected the four cells of the reset bypass, found [llength $bypass]"
}
set_dont_touch $bypass
