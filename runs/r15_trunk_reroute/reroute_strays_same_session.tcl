# Run r15 development driver, kept as a record; not used by the flow (flow/tegu_bin/trunk.tcl is).
# Ran from the working checkout on r14's routed trunk-only database; its outputs stayed outside the repository.
# Development driver: reroute passes on the routed trunk-only database of r14
source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
source flow/lib/trunk_route.tcl
source scripts/check_lib.tcl
set thread_count 12
set_thread_count 12
set started [clock milliseconds]
read_db build/tegu_bin/7_trunk.route.odb
set block [ord::get_db_block]
set nets {}; foreach l [split [exec grep {^net } build/tegu_bin/7_trunk.wires] \n] { lappend nets [$block findNet [lindex $l 1]] }
set trunk [dict create]; foreach net $nets { dict set trunk [$net getName] $net }
set fence {}
foreach o [$block getObstructions] { if {[[[$o getBBox] getTechLayer] getName] in {M2 M3 M4}} { lappend fence $o } }
puts "fence [llength $fence]"
lassign [trunk_openings $nets [trunk_access_margin]] net_openings widened
set strays [trunk_strays $nets $net_openings]
set out /var/cache/trunk2/out
file mkdir $out
set_routing_layers -signal M2-M6 -clock $clock_layers
for {set pass 2} {$pass <= 4 && [dict size $strays]} {incr pass} {
  set reroute [dict keys $strays]
  set fence [trunk_reroute_setup $nets $reroute $net_openings $fence {M2 M3 M4} $out/keep.wires]
  puts "pass $pass: [llength $reroute] nets rerouted, fence [llength $fence]"
  detailed_route -output_drc $out/pass$pass.drc.rpt -droute_end_iter 64 -or_seed 42 -drc_report_iter_step 4 -verbose 1
  lassign [trunk_route_markers $out/pass$pass.drc.rpt $trunk] markers fence_markers
  set strays [trunk_strays $nets $net_openings]
  set n 0; dict for {k v} $strays { incr n [llength $v] }
  set bare 0; foreach net $nets { if {[$net getWire] eq "NULL"} {incr bare} }
  puts [format "pass %d: %d violations, %d fence markers, %d strays on %d nets, %d bare, %.1f min" $pass $markers $fence_markers $n [dict size $strays] $bare [expr {([clock milliseconds]-$started)/60000.0}]]
  dict for {k v} $strays { puts "  stray $k $v" }
  write_db $out/pass$pass.odb
}
