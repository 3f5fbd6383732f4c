# ---------------------------------------------------------------------------
# open_chain.tcl    Damage: scan chain 3 cut in the middle
# ---------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_\[LR\]_1x_220121a.lef \
                   $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x*.lef] {
  read_lef $file
}
read_db $::env(CHECK_DB)

# The hundredth flop of chain 3, from the chain list written beside the database
set channel [open [file dirname $::env(CHECK_DB)]/scan_chains.txt]
set name ""
while {[gets $channel line] >= 0} {
  regexp {^3 100 \S+ (.*)$} $line -> name
}
close $channel

set flop [[ord::get_db_block] findInst $name]
[$flop findITerm SI] disconnect
puts "cut chain 3 at $name"
write_db $::env(FAULT_DB)
