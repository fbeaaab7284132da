# Timing of one corner and mode for scripts/hold_split.py, which sets the SPLIT_ variables. Figures are in ps.

foreach lib $::env(SPLIT_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SPLIT_ODB)] && $::env(SPLIT_ODB) ne ""} {
  read_db $::env(SPLIT_ODB)
} else {
  foreach lef $::env(SPLIT_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPLIT_DEF)
}
read_spef $::env(SPLIT_SPEF)

# port budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

proc figure {value} {
  if {$value eq "" || [string match *INF* $value]} {
    return -
  }
  format %.3f $value
}

set missing {}
proc found_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend ::missing $name
    return ""
  }
  return $pin
}

set pins [open $::env(SPLIT_PINS)]
set out [open $::env(SPLIT_OUT).part w]
set lines 0
while {[gets $pins line] >= 0} {
  lassign $line kind name
  set pin [found_pin $name]
  if {$pin eq ""} continue
  switch $kind {
    clock {
      puts $out "clock\t$name\t[figure [get_property $pin arrival_min_rise]]\t[figure [get_property $pin arrival_max_rise]]"
    }
    head {
      puts $out "head\t$name\t[figure [get_property $pin arrival_min_rise]]\t[figure [get_property $pin arrival_min_fall]]"
    }
    sink - path {
      set values {}
      foreach property {slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall slack_max} {
        lappend values [figure [get_property $pin $property]]
      }
      # The worst hold path at the pin names the launching register, and the worst hold endpoint in its
      # fanout the capturing one. A search by find_timing_paths took seconds a pin in the functional mode.
      if {$kind eq "path"} {
        set start -
        set end -
        set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
        if {$path ne "NULL" && $path ne ""} {
          set trail [lreverse [$path pins]]
          set start [get_full_name [lindex $trail 0]]
          foreach step $trail {
            if {[get_property $step is_register_clock]} {
              set start [get_full_name $step]
              break
            }
          }
        }
        set worst ""
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
          set slack [get_property $endpoint slack_min]
          if {[string match *INF* $slack]} continue
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [get_full_name $endpoint]
          }
        }
        lappend values $start $end
      }
      puts $out "$kind\t$name\t[join $values \t]"
    }
    default {
      error "split: unknown kind $kind"
    }
  }
  incr lines
}
close $pins
if {[llength $missing]} {
  close $out
  error "split: [llength $missing] pins not found or not single, first [lrange $missing 0 4]"
}
puts $out "end\t$lines"
close $out
file rename -force $::env(SPLIT_OUT).part $::env(SPLIT_OUT)
utl::report "split: $lines pins reported"
