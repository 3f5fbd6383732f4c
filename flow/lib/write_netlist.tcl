# ---------------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a database without physical cells
# ---------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
