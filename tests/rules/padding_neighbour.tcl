# ---------------------------------------------------------------------------
# padding_neighbour.tcl    Damage: a cell moved into a padded cell's padding
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dense_masters [pin_dense_masters]

# The first pin-dense cell that has a movable east neighbour in its row
set moved NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $dense_masters || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set nearest NULL
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax] || [$other isFixed]
        || [cell_kind [$other getMaster]] in {fill tap macro}} {
      continue
    }
    if {$nearest eq "NULL" || [$other_box xMin] < [[$nearest getBBox] xMin]} {
      set nearest $other
    }
  }
  if {$nearest ne "NULL"} {
    set moved $nearest
    break
  }
}
if {$moved eq "NULL"} {
  error "no pin-dense cell with an east neighbour"
}
$moved setLocation [$box xMax] [lindex [$moved getLocation] 1]
puts "moved [$moved getName] against the east side of [$inst getName]"
puts "expect padding"
write_db $::env(FAULT_DB)
