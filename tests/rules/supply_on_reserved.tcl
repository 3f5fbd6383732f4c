# ---------------------------------------------------------------------------
# supply_on_reserved.tcl    Damage: a supply strap on a reserved M7 track
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set core  [$block getCoreArea]

# A 10 um VDD strap on the reserved track nearest the core's centre
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set y      [expr {([$core yMin] + [$core yMax]) / 2}]
set track  {}
foreach candidate [reserved_tracks] {
  if {![llength $track] || abs([lindex $candidate 0] - $middle) < abs([lindex $track 0] - $middle)} {
    set track $candidate
  }
}
lassign $track x0 x1
set net   [$block findNet $power_net]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer $x0 $y $x1 [expr {$y + 10 * $dbu}] STRIPE
puts "added a $power_net strap on the reserved track at [um $x0] to [um $x1] um"
puts "expect reserved-supply"
write_db $::env(FAULT_DB)
