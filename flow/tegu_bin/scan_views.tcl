# ---------------------------------------------------------------------------
# scan_views.tcl    Scan chains of the final block for test tools
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------

# The chains are traced through the hold buffers that timing repair put on the shift paths, so the files
# follow the final connections rather than the stitching report.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set traced [trace_chain $chain]
  if {[llength [dict get $traced faults]]} {
    error [join [dict get $traced faults] \n]
  }
  set flops [dict get $traced flops]
  set ports [dict get $traced outputs]
  if {"scan_out\[$chain\]" ni $ports} {
    error "chain $chain ends at [expr {[llength $ports] ? [join $ports {, }] : "no port"}]"
  }
  if {![llength $flops] || [llength $flops] > $scan_chain_limit} {
    error "chain $chain holds [llength $flops] flops"
  }
  set clock [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  foreach inst $flops {
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      error "chain $chain mixes clocks at [$inst getName]"
    }
  }
  lappend chains [list $chain $clock $flops]
}

# ---------------------------------------------------------------------------
# DEF SCANCHAINS
# ---------------------------------------------------------------------------

set channel [open $::env(SCAN_DEF) w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN $design ;"
puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $channel ""
puts $channel "SCANCHAINS [llength $chains] ;"
foreach item $chains {
  lassign $item chain clock flops
  puts $channel "  - chain_$chain"
  puts $channel "    + START PIN scan_in\[$chain\]"
  puts $channel "    + ORDERED"
  foreach inst $flops {
    puts $channel "      [$inst getName] ( IN SI ) ( OUT QN )"
  }
  puts $channel "    + STOP PIN scan_out\[$chain\] ;"
}
puts $channel "END SCANCHAINS"
puts $channel ""
puts $channel "END DESIGN"
close $channel

# ---------------------------------------------------------------------------
# Plain table
# ---------------------------------------------------------------------------

# Instance names are written as in the Verilog netlist, without the DEF escapes.
set channel [open $::env(SCAN_TABLE) w]
puts $channel "# chain  clock    scan_in       scan_out      flops"
foreach item $chains {
  lassign $item chain clock flops
  puts $channel [format "# %5d  %-7s  %-12s  %-12s  %5d" $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $flops]]
}
puts $channel "# chain position instance; scan data enters SI and leaves QN, so it inverts at every flop"
foreach item $chains {
  lassign $item chain clock flops
  set position 0
  foreach inst $flops {
    puts $channel "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $channel

set lengths [lmap item $chains {llength [lindex $item 2]}]
puts "scan views: [llength $chains] chains, [tcl::mathop::+ {*}$lengths] flops, [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] per chain"
