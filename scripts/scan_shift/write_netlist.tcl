# Netlist of a database for simulation

read_db $::env(SCAN_DATABASE)

# Leave out the cells without logic, which have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "write_netlist: wrote $::env(SCAN_NETLIST)"
