# ---------------------------------------------------------------------------
# trunk_only.tcl    Copy of a routed block holding the clock trunks alone
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl
set_thread_count 3

read_db $::env(PROBE_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Trunk nets
# ---------------------------------------------------------------------------

set network [clock_network {clk reg_clk}]
set trunk   [dict create]
foreach item [dict get $network trunk] {
  dict set trunk [[lindex $item 0] getName] 1
}
set output [open $::env(PROBE_OUT).nets w]
puts $output [join [dict keys $trunk] \n]
close $output

# ---------------------------------------------------------------------------
# Other signal nets and trunk wires
# ---------------------------------------------------------------------------

# Signal nets are removed, not only unrouted, so that the detailed route has the trunk nets alone to route.
set removed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $trunk [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk only: $removed signal nets removed, wires of $unrouted trunk nets destroyed"
write_db $::env(PROBE_OUT).odb
