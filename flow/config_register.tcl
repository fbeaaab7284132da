# CONFIG register change on the released routed database: ID reads 0x4F465202 and offset 0x014 reads the
# lane count. Only the data captured into ack_rdata and ack_err changes, so the new terms are joined at
# those registers' D pins and every released gate stays. Each register keeps its D at its own polarity,
# so its QN pin gives the complement of its bit.
set block [ord::get_db_block]
set lanes $::env(CONFIG_LANES)

proc register_pin {name pin} {
  set inst [[ord::get_db_block] findInst "$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "register change: no register $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register change: register $name has no connected $pin pin"
  }
  return $iterm
}

proc add_cell {name master inputs output} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "register change: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell "u_$name"]
  foreach pin {A B C D E} net $inputs {
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm Y] connect $output
  lappend ::config_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::config_nets $net
  return $net
}

set config_cells {}
set config_nets {}

# inputs: the request's address and direction from the bridge's registers
set write_n [[register_pin u_apb.req_write QN] getNet]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [[register_pin "u_apb.req_addr\[$bit\]" QN] getNet]
}
lappend config_nets $write_n
foreach bit [array names address_n] {
  lappend config_nets $address_n($bit)
}

global_route -start_incremental

# address decode: word 0 is ID and word 5 is CONFIG, so both need bits 9 to 3 and bit 1 clear
set upper [add_net config_address_upper]
add_cell config_address_upper AND4x1_ASAP7_75t_R [list $address_n(9) $address_n(8) $address_n(7) $address_n(6)] $upper
set common [add_net config_address_common]
add_cell config_address_common AND5x1_ASAP7_75t_R [list $upper $address_n(5) $address_n(4) $address_n(3) $address_n(1)] $common
set odd [add_net config_address_odd]
add_cell config_address_odd NOR2x1_ASAP7_75t_R [list $address_n(2) $address_n(0)] $odd
set config_miss [add_net config_miss]
add_cell config_miss NAND2x1_ASAP7_75t_R [list $common $odd] $config_miss
set read_id [add_net config_read_id]
add_cell config_read_id AND4x1_ASAP7_75t_R [list $common $address_n(2) $address_n(0) $write_n] $read_id
set read_id_n [add_net config_read_id_n]
add_cell config_read_id_n INVx1_ASAP7_75t_R [list $read_id] $read_id_n
set read_config [add_net config_read_config]
add_cell config_read_config AND3x1_ASAP7_75t_R [list $common $odd $write_n] $read_config

# Each changed register's D takes its released term through one new gate. The revision clears bit 0 and
# sets bit 1 of ID, and CONFIG sets the bits of the lane count.
proc join_term {register master terms} {
  set d [register_pin $register D]
  set released [$d getNet]
  lappend ::config_nets $released
  set name "config_[string map {. _ [ _ ] {}} $register]"
  set joined [add_net $name]
  $d disconnect
  $d connect $joined
  add_cell $name $master [concat [list $released] $terms] $joined
}

join_term u_regs.ack_err AND2x2_ASAP7_75t_R [list $config_miss]
for {set bit 0} {$bit < 4} {incr bit} {
  set terms {}
  if {$bit == 1} {
    lappend terms $read_id
  }
  if {($lanes >> $bit) & 1} {
    lappend terms $read_config
  }
  if {$bit == 0} {
    if {[llength $terms] > 0} {
      error "register change: bit 0 is both cleared and set"
    }
    join_term "u_regs.ack_rdata\[0\]" AND2x2_ASAP7_75t_R [list $read_id_n]
  } elseif {[llength $terms] == 1} {
    join_term "u_regs.ack_rdata\[$bit\]" OR2x2_ASAP7_75t_R $terms
  } elseif {[llength $terms] == 2} {
    join_term "u_regs.ack_rdata\[$bit\]" OR3x1_ASAP7_75t_R $terms
  }
}

# placement: each new cell starts at the mean of the cells that it connects, released ones and new ones
# already set, and only the new cells are legalized, every other instance being locked for the step
proc connected_center {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match u_config_* [$other_inst getName]] && [lsearch -exact $::config_placed $other_inst] < 0} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "register change: [$inst getName] connects no released cell"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set config_placed {}
foreach inst $config_cells {
  $inst setLocation {*}[connected_center $inst]
  $inst setPlacementStatus PLACED
  lappend config_placed $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $config_cells {
  set start [connected_center $inst]
  set location [$inst getLocation]
  set distance [expr {(abs([lindex $location 0] - [lindex $start 0]) + abs([lindex $location 1] - [lindex $start 1])) / 1000.0}]
  puts [format "config cell %-34s %-22s at %8.3f %8.3f um, %5.2f um from its connections' mean" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $distance]
}

# routing of the nets whose pins changed
set rerouted [lsort -unique $config_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "config cells added [llength $config_cells], nets routed again [llength $rerouted]"
