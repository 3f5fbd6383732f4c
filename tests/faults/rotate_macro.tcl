# ---------------------------------------------------------------------------
# rotate_macro.tcl    Damage: one SRAM turned to R90
# ---------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_\[LR\]_1x_220121a.lef \
                   $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x*.lef] {
  read_lef $file
}
read_db $::env(CHECK_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R90"
    break
  }
}
write_db $::env(FAULT_DB)
