# ---------------------------------------------------------------------------
# sram_clock_delay.tcl    Damage: slow buffer chain before one SRAM clock
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$primary_suffix]
set length 10

set sram NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set sram $inst
    break
  }
}
set pin         [$sram findITerm clk]
set net         [$pin getNet]
set guided      [llength [$net getGuides]]
set guide_layer [[ord::get_db_tech] findLayer M2]
lassign [$pin getAvgXY] found x y

# Ten hold buffers in series, placed at the pin, between the leaf net and the SRAM
$pin disconnect
for {set index 0} {$index < $length} {incr index} {
  set buffer [odb::dbInst_create $block $master sram_clock_delay_$index]
  $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block sram_clock_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net

  # After global routing every net needs a guide, or the report cannot load the routes.
  if {$guided} {
    set box  [$buffer getBBox]
    set area [odb::Rect]
    $area init [$box xMin] [$box yMin] [$box xMax] [expr {max([$box yMax], $y + 1)}]
    odb::dbGuide_create $net $guide_layer $guide_layer $area 0
  }
}
$pin connect $net
global_connect
puts "put $length [$master getName] cells before [$sram getName]/clk"
puts "expect insertion-clk"
write_db $::env(FAULT_DB)
