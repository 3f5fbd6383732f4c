# ---------------------------------------------------------------------------
# pin_wrong_edge.tcl    Damage: a primitive pin moved to the east edge
# ---------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_\[LR\]_1x_220121a.lef \
                   $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x*.lef] {
  read_lef $file
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm "prim_data\[0\]"] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y     [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + [$box yMax] - [$box yMin]}]
puts "moved prim_data\[0\] to the east edge"
write_db $::env(FAULT_DB)
