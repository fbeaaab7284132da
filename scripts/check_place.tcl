# Times the placed DEF at both corners with placement parasitics, and fails on a site beyond the reach of
# the spare clusters, an unconstrained endpoint, an illegal macro, a cell off a supply, or negative slack
# that signoff/pending does not list. Run by openroad with PLACED_DEF set; SPARE_SELFTEST set checks the
# spares alone, with one cluster left out.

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

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# spare clusters
# A cluster is whole with four inverters, two NAND2 and two NOR2 gates, an AOI22, an OAI22, two flops and
# a tie cell of each level. A site's distance to a cluster is its distance to the cluster's farthest cell,
# so every cell of the nearest whole cluster lies within the reach.
set reach_limit 25.0
set content {INV 4 NAND2 2 NOR2 2 AOI22 1 OAI22 1 DFF 2 TIEHI 1 TIELO 1}
set members [dict create]
set spare_count 0
set cell_count 0
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cell_count
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  incr spare_count
  if {![$inst isFixed]} { lappend loose [$inst getName] }
  if {![regexp {^(INV|NAND2|NOR2|AOI22|OAI22|DFF|TIEHI|TIELO)} [$master getName] -> kind]} {
    set kind [$master getName]
  }
  set box [$inst getBBox]
  dict lappend members $cluster [list $kind [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set clusters {}
set broken {}
dict for {cluster cells} $members {
  set kinds [dict create]
  foreach cell $cells { dict incr kinds [lindex $cell 0] }
  set whole 1
  foreach {kind count} $content {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} { set whole 0 }
  }
  if {$whole && [llength $cells] == [tcl::mathop::+ {*}[dict values $content]]} {
    dict set clusters $cluster [lmap cell $cells { lrange $cell 1 2 }]
  } else {
    lappend broken spare_$cluster
  }
}

# The self-test leaves out the cluster farthest from its neighbours, whose own sites must then be out of
# reach.
if {[info exists ::env(SPARE_SELFTEST)]} {
  set centres [dict create]
  dict for {cluster cells} $clusters {
    set count [llength $cells]
    dict set centres $cluster [list [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / $count}]]
  }
  set farthest {}
  dict for {cluster centre} $centres {
    set nearest 1e30
    dict for {other position} $centres {
      if {$other eq $cluster} continue
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - [lindex $position 0], \
        [lindex $centre 1] - [lindex $position 1]))}]
    }
    if {![llength $farthest] || $nearest > [lindex $farthest 1]} { set farthest [list $cluster $nearest] }
  }
  puts [format "self-test: spare_%s left out, %.1f um from the nearest other cluster" {*}$farthest]
  dict unset clusters [lindex $farthest 0]
}

# site rows as {y from to} in um, from the first to the last site centre
set site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set half_site [expr {[$row getSpacing] / 2.0}]
  lappend site_rows [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {([$box xMin] + $half_site) / $dbu}] [expr {([$box xMax] - $half_site) / $dbu}]]
}

# the first site found beyond the reach, as {x y}, or {} where every site is within it
proc beyond {reach} {
  set bins [dict create]
  dict for {cluster cells} $::clusters {
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
    dict lappend bins [expr {int(floor($y / $reach))}] $cells
  }
  foreach site_row $::site_rows {
    lassign $site_row y from to
    set covered {}
    set bin [expr {int(floor($y / $reach))}]
    foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
      if {![dict exists $bins $near]} continue
      foreach cells [dict get $bins $near] {
        set low -1e30
        set high 1e30
        foreach cell $cells {
          lassign $cell x cell_y
          set dy [expr {abs($cell_y - $y)}]
          if {$dy > $reach} {
            set high -1e30
            break
          }
          set half [expr {sqrt($reach * $reach - $dy * $dy)}]
          set low [expr {max($low, $x - $half)}]
          set high [expr {min($high, $x + $half)}]
        }
        if {$high >= $low} { lappend covered [list $low $high] }
      }
    }
    set position $from
    foreach interval [lsort -real -index 0 $covered] {
      lassign $interval low high
      if {$low > $position} { return [list $position $y] }
      set position [expr {max($position, $high)}]
      if {$position >= $to} break
    }
    if {$position < $to} { return [list $position $y] }
  }
  return {}
}

if {![dict size $clusters]} {
  fail "spare clusters: none whole in the placement"
} else {
  set outside [beyond $reach_limit]
  # worst reach to 0.1 um, by halving
  set low 0.0
  set high 400.0
  while {$high - $low > 0.1} {
    set middle [expr {($low + $high) / 2.0}]
    if {[llength [beyond $middle]]} { set low $middle } else { set high $middle }
  }
  set summary [format "%d whole spare clusters, %d spare cells of %d (%.2f %%), every site within %.1f um of a whole cluster" \
    [dict size $clusters] $spare_count $cell_count [expr {100.0 * $spare_count / $cell_count}] $high]
  if {[llength $outside]} {
    fail [format "spare reach: the site at (%.2f, %.2f) um is more than %.0f um from every whole cluster; %s" \
      {*}$outside $reach_limit $summary]
  } else {
    puts "pass $summary, limit $reach_limit um"
  }
}
if {[llength $broken]} { fail "spare clusters not whole: $broken" }
if {[llength $loose]} { fail "[llength $loose] spare cells not fixed, such as [lrange $loose 0 4]" }
if {[info exists ::env(SPARE_SELFTEST)]} {
  puts "placement check: [llength $failures] failed"
  exit [expr {[llength $failures] > 0}]
}

read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# constraints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
if {[string trim $setup_report] ne ""} {
  fail "check_setup: [string trim $setup_report]"
} else {
  puts "pass no unconstrained endpoint, unclocked register or loop"
}

# macros inside the die, on the manufacturing grid, apart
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
