# Buffer repair can leave a port's name on an inner net, once the port has moved to a new net. Written
# out, such a net reads as the port itself, which shorts the two in the netlist. Inner nets give the
# name back, and each port's net takes the port's name.
set block [ord::get_db_block]
set renamed 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set port_net [$term getNet]
  if {$port_net eq "NULL"} continue
  set holder [$block findNet $name]
  if {$holder ne "NULL" && $holder ne $port_net} {
    $holder rename "inner_[string map {[ _ ] {}} $name]"
    incr renamed
  }
  if {[$port_net getName] ne $name && [llength [$port_net getBTerms]] == 1} {
    $port_net rename $name
  }
}
utl::report "port nets: $renamed inner nets gave a port's name back"
