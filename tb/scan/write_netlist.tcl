read_db $::env(SCAN_DATABASE)

# Taps, fillers and decaps have only supply pins, and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: [llength [[ord::get_db_block] getInsts]] instances, netlist $::env(SCAN_NETLIST)"
