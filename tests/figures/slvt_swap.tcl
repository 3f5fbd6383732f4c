# ---------------------------------------------------------------------------
# slvt_swap.tcl    Damage: a third of the logic cells on SLVT
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)
read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix SLVT]_1x_220121a.lef

set database [ord::get_db]
set index    0
set swapped  0
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_kind [$inst getMaster]] in {macro fill tap}} {
    continue
  }
  if {[incr index] % 3} {
    continue
  }
  set twin [$database findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of $index cells to SLVT masters"
puts "expect slvt-share"
write_db $::env(FAULT_DB)
