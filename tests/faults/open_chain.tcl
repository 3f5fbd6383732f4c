# ---------------------------------------------------------------------------
# open_chain.tcl    Damage: scan chain 3 cut in the middle
# ---------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
                   $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x*.lef] {
  read_lef $file
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "cut chain 3 at [$flop getName]"
write_db $::env(FAULT_DB)
