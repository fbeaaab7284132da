# Times the routed DEF in one mode at both corners with the flow's extracted parasitics, and fails on
# negative slack that signoff/pending does not list for that mode. The functional mode also fails on a
# router DRC violation or an open or unrouted net.
# Run by openroad with BLOCK, MODE, LAYOUT_DEF, SPEF, ROUTE_DRC (the router's violation report) and,
# for the self-test, SDC and PENDING in place of the mode's constraints and signoff/pending.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $libs/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
      if {[string match *SIMPLE_RVT_FF_nldm_250407* $file]} continue
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $libs/fakeram7_64x256.lib
  read_liberty -corner $corner $libs/fakeram_256x128.lib
}
read_def $::env(LAYOUT_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
set level $::env(BLOCK)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  puts "FAIL no mode func or shift given"
  exit 1
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending [read [set file [open $pending_file]]]
close $file

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
puts "mode $mode from $sdc"

# router violations: the report holds one 'violation type' line for each
if {$mode ne "func"} {
  puts "router violations and wires are checked in the functional mode"
} elseif {![file exists $::env(ROUTE_DRC)]} {
  fail "no router violation report at $::env(ROUTE_DRC)"
} else {
  set report [read [set file [open $::env(ROUTE_DRC)]]]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $report]
  if {$violations == 0} {
    puts "pass no router DRC violation"
  } elseif {[regexp -line "^${level}_router_drc\\s" $pending]} {
    puts "open $violations router DRC violations, listed in signoff/pending"
  } else {
    fail "$violations router DRC violations, not listed in signoff/pending"
  }
}

# every signal net routed
if {$mode eq "func"} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] signal nets without wires, such as [lrange $unrouted 0 4]"
  } else {
    puts "pass every signal net has wires"
  }
}

# slack, and where negative, a row in signoff/pending that names the mode
proc worst {scene delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return 0.0 }
  sta::time_sta_ui [$path slack]
}
foreach corner {slow fast} {
  set setup [worst $corner max]
  set hold [worst $corner min]
  puts [format "slack in %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  foreach kind {setup hold} value [list $setup $hold] {
    if {$value >= 0} continue
    if {[regexp -line "^${level}:slack:$kind/$mode/\\S*\\s" $pending]} {
      puts "open $kind slack in $mode at $corner, listed in signoff/pending"
    } else {
      fail [format "%s slack %.1f ps in %s at %s, not listed in signoff/pending" $kind $value $mode $corner]
    }
  }
}

# worst setup endpoints by unit
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -scenes slow] {
  set end [get_full_name [$path pin]]
  set unit [lindex [split $end ./] 0]
  if {![dict exists $worst $unit]} { dict set worst $unit [list [$path slack] $end] }
}
puts "worst setup by unit in $mode at slow:"
dict for {unit entry} $worst {
  puts [format "  %-24s %8.1f ps  %s" $unit [sta::time_sta_ui [lindex $entry 0]] [lindex $entry 1]]
}

if {[llength $failures]} {
  puts "route check $mode: [llength $failures] failed"
  exit 1
}
puts "route check $mode: all passed"
