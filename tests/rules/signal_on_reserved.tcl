# ---------------------------------------------------------------------------
# signal_on_reserved.tcl    Damage: a signal wire on a reserved M7 track
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer $reserved_layer]

# A 4 um M7 wire centred on the reserved track nearest the middle of a data net
set net [[$block findBTerm prim_valid] getNet]
set box [$net getTermBBox]
set x   [expr {([$box xMin] + [$box xMax]) / 2}]
set y   [expr {([$box yMin] + [$box yMax]) / 2}]
set nearest {}
foreach track [reserved_tracks] {
  set centre [expr {([lindex $track 0] + [lindex $track 1]) / 2}]
  if {![llength $nearest] || abs($centre - $x) < abs($nearest - $x)} {
    set nearest $centre
  }
}
add_segment $net $layer $nearest [expr {$y - 2 * $dbu}] $nearest [expr {$y + 2 * $dbu}]
puts "added an M7 wire of [$net getName] on the reserved track at [um $nearest] um"
puts "expect reserved-wires"
write_db $::env(FAULT_DB)
