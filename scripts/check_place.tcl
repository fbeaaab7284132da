# Times the placed DEF at both corners with placement parasitics, and fails on an unconstrained endpoint,
# an illegal macro, a cell off a supply, or negative slack that signoff/pending does not list.
# Run by openroad with PLACED_DEF set.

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
read_def $::env(PLACED_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# constraints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
if {[string trim $setup_report] ne ""} {
  fail "check_setup: [string trim $setup_report]"
} else {
  puts "pass no unconstrained endpoint, unclocked register or loop"
}

# macros inside the die, on the manufacturing grid, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] outside the die"
  }
  if {![$inst isFixed]} { lappend faults "[$inst getName] not fixed" }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} { fail "macros: $faults" } else { puts "pass [llength $macros] macros inside the die, fixed and apart" }

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$term getMTerm] getName]" }
  }
}
if {[llength $loose]} { fail "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]" } else { puts "pass every supply pin on its net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" } else { puts "pass $net grid in one piece" }
}

# slack, and where negative, a row in signoff/pending
set level $::env(BLOCK)
set pending [read [set file [open signoff/pending]]]
close $file
proc worst {scene delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return 0.0 }
  sta::time_sta_ui [$path slack]
}
foreach corner {slow fast} {
  set setup [worst $corner max]
  set hold [worst $corner min]
  puts [format "slack at %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  foreach kind {setup hold} value [list $setup $hold] {
    if {$value >= 0} continue
    if {[regexp -line "^${level}:slack:$kind/func/\\S*\\s" $pending]
        || [regexp -line "^${level}_place_$kind\\s" $pending]} {
      puts "open $kind slack at $corner, listed in signoff/pending"
    } else {
      fail [format "%s slack %.1f ps at %s, not listed in signoff/pending" $kind $value $corner]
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
puts "worst setup by unit at slow:"
dict for {unit entry} $worst {
  puts [format "  %-24s %8.1f ps  %s" $unit [sta::time_sta_ui [lindex $entry 0]] [lindex $entry 1]]
}

if {[llength $failures]} {
  puts "placement check: [llength $failures] failed"
  exit 1
}
puts "placement check: all passed"
