# CONFIG register change on a build's released final database (eco.mk): the change itself is
# flow/config_register.tcl. Every endpoint's slack and every clk register's clock arrival are compared
# with the released layout's, in the same session and on the same extraction, and setup and hold are
# repaired only where the change left a miss. Writes 5_route.odb for the finishing stages.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route.sdc

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read, so the wires are extracted first, as in tools/eco.tcl.
set rules_args [list -ext_model_file $::env(RCX_RULES) -exact]
extract_parasitics -for_timing {*}$rules_args
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

proc timing_snapshot {} {
  extract_parasitics -for_timing {*}$::rules_args
  set figures [dict create]
  foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    dict set figures [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction==input && is_clock"] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max]
  }
  return [list $figures $arrivals]
}

proc worst {figures index} {
  set result INF
  dict for {pin values} $figures {
    set value [lindex $values $index]
    if {$value ne "INF" && ($result eq "INF" || $value < $result)} {
      set result $value
    }
  }
  return $result
}

# released layout
lassign [timing_snapshot] start_slacks start_arrivals
set start_instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set start_instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

source $::env(CONFIG_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_config_drc.rpt -verbose 1

# comparison with the released layout
lassign [timing_snapshot] slacks arrivals
set report [open $::env(CONFIG_REPORT) w]
puts $report "endpoint slack and clock arrival against the released layout, in ps (exact extraction, func and shift modes)"
foreach {label index} {setup 0 hold 1} {
  puts $report [format "worst %-5s slack   released %8.2f   changed %8.2f" $label \
    [worst $start_slacks $index] [worst $slacks $index]]
}
set changed 0
set lines {}
dict for {pin values} $slacks {
  if {![dict exists $start_slacks $pin]} {
    lappend lines [format "  new endpoint %s setup %s hold %s" $pin {*}$values]
    continue
  }
  foreach label {setup hold} released [dict get $start_slacks $pin] now $values {
    if {$released eq "INF" || $now eq "INF"} {
      if {$released ne $now} {
        lappend lines [format "  %-60s %-5s released %s now %s" $pin $label $released $now]
      }
      continue
    }
    if {abs($now - $released) >= 0.5} {
      incr changed
      lappend lines [format "  %-60s %-5s released %8.2f now %8.2f" $pin $label $released $now]
    }
  }
}
puts $report "endpoints [dict size $slacks], of which $changed slacks moved by 0.5 ps or more"
foreach line [lsort $lines] {
  puts $report $line
}
set largest 0.0
set moved_pin ""
dict for {pin arrival} $arrivals {
  if {[dict exists $start_arrivals $pin]} {
    set delta [expr {abs($arrival - [dict get $start_arrivals $pin])}]
    if {$delta > $largest} {
      set largest $delta
      set moved_pin $pin
    }
  }
}
puts $report [format "clk register clock pins [dict size $arrivals], largest arrival change %.2f ps %s" $largest $moved_pin]

# repair where the change left a miss, with every released instance locked
set setup_margin $::env(ECO_SETUP_MARGIN)
set need_setup [expr {[worst $slacks 0] < min([worst $start_slacks 0], $setup_margin)}]
set need_hold [expr {[worst $slacks 1] < min([worst $start_slacks 1], 0.0)}]
if {$need_setup || $need_hold} {
  puts $report "repair: setup $need_setup hold $need_hold"
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args $rules_args \
    -design_args "-slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [timing_snapshot] slacks arrivals
  foreach {label index} {setup 0 hold 1} {
    puts $report [format "after repair, worst %-5s slack %8.2f" $label [worst $slacks $index]]
  }
} else {
  puts $report "repair: none, the change left no miss"
}

# released instances that moved or changed cell
set moved 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_instances $name]} {
    lassign [dict get $start_instances $name] master location
    if {$location ne [$inst getLocation]} {
      incr moved
      puts $report "  moved $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      puts $report "  resized $name $master to [[$inst getMaster] getName]"
    }
  }
}
puts $report "released instances moved $moved, resized $resized"
close $report

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
