set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram7_64x256.lef
read_lef $lef/fakeram_256x128.lef

# liberty, where a script needs it, goes ahead of the DEF
if {[info exists liberty_files]} {
  foreach file $liberty_files {
    read_liberty $file
  }
}

if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
  puts "FAIL no layout DEF (LAYOUT_DEF)"
  exit 1
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "layout $::env(LAYOUT_DEF)"

proc area {box} {
  expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $::dbu / $::dbu}
}
