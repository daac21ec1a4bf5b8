# Netlist of a level's final layout with its supply connections, for the chip

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# The supply nets are special nets without ports in the database, so each gets a port of its
# own name here, for the netlist's module to carry them. The database is not written back.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
}

# Cells with supply pins only, such as taps, fill and decaps, are left out as in the final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)
