# ---------------------------------------------------------------------------
# utilization_added_cells.tcl    Damage: floorplan netlist grown by 3% of the core
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(FLOORPLAN_DB)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_suffix]
set needed [expr {0.03 * [$core dx] * [$core dy]}]
set count  [expr {int(ceil($needed / ([$master getWidth] * double([$master getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master added_buffer_$index
}
puts "added $count [$master getName] cells to the floorplan netlist"
puts "expect utilization floorplan"
write_db $::env(FAULT_DB)
