# ---------------------------------------------------------------------------
# trunk_eco_trial.tcl    The ECO stage's trunk reroute, run on purpose
# ---------------------------------------------------------------------------

# The ECO stage routes a trunk net that its repairs changed again with the trunk stage's own step, in a
# session of its own on a copy of the database (flow/tegu_bin/eco.tcl). Repairs seldom touch a trunk net,
# so this trial takes the trunk stage's database, removes the wires of the nets named in TRIAL_NETS as
# a repair would, and runs that same step with the same settings as the ECO stage does. It then checks
# that every net has a wire, that the other trunk nets keep their wires line for line, and that no wire
# of the rerouted nets leaves its pin-access windows (Tegu-BIN specification, section 11).
#
#   make trunk-eco-trial [TRIAL_NETS="net ..."]
#   make trunk-eco-trial-fault    damaged copy: must fail
#
# The damaged copy (TRIAL_DAMAGE=1) takes the rerouted wires of the last trial instead of routing again,
# and adds an M4 segment away from any pin to a trunk net whose wire was kept.

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source flow/lib/trunk.tcl
source flow/lib/trunk_route.tcl
source scripts/check_lib.tcl

set trial_dir $build_dir/trunk_trial
file mkdir $trial_dir
set names [expr {[info exists ::env(TRIAL_NETS)] && $::env(TRIAL_NETS) ne "" ? $::env(TRIAL_NETS) \
  : {clknet_5_24_0_clk clknet_leaf_114_clk}}]

read_db $build_dir/7_trunk.odb
set block [ord::get_db_block]
set nets  [trunk_nets]
trunk_write_wires $nets $trial_dir/before.wires
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact [lmap item $nets {$item getName}] $name] < 0} {
    error "$name is not a trunk net of $build_dir/7_trunk.odb"
  }
  odb::dbWire_destroy [$net getWire]
}
write_db $trial_dir/eco_trunk_in.odb
puts "trunk trial: wires of [join $names {, }] removed"

# The ECO stage's call (flow/tegu_bin/eco.tcl)
set damage [expr {[info exists ::env(TRIAL_DAMAGE)] && $::env(TRIAL_DAMAGE)}]
set rerouted $trial_dir/eco_trunk.wires
if {!$damage} {
  file delete $rerouted
  set ::env(TRUNK_STEP) route
  set ::env(TRUNK_DB)   $trial_dir/eco_trunk_in.odb
  set ::env(TRUNK_OUT)  $trial_dir/eco_trunk
  if {[catch {exec openroad -exit -no_init flow/tegu_bin/trunk.tcl >& $trial_dir/eco_trunk.log} message]} {
    error "trunk route of [join $names {, }] failed ($trial_dir/eco_trunk.log): $message"
  }
  foreach line [split [exec grep {^trunk route: } $trial_dir/eco_trunk.log] \n] {
    puts $line
  }
} elseif {![file exists $rerouted]} {
  error "the damaged copy needs the rerouted wires of a trial ($rerouted)"
}

set faults {}
set replayed [trunk_read_wires $rerouted]
if {$damage} {
  # An M4 segment 3 um long, 2 um beyond the first pin of the first kept net
  foreach net $nets {
    if {[$net getName] ni $names} {
      break
    }
  }
  lassign [lindex [trunk_pin_boxes $net] 0] label x0 y0 x1 y1
  set y [expr {$y1 + 2000 - (($y1 + 2000) % 48) + 12}]
  add_segment $net [[ord::get_db_tech] findLayer M4] [expr {$x0 - 1500}] $y [expr {$x0 + 1500}] $y
  set rerouted $trial_dir/eco_trunk_damaged.wires
  trunk_write_wires $nets $rerouted
  puts "trunk trial: damaged copy, M4 segment added to [$net getName] at y [expr {$y / 1000.0}] um"
}
if {[lsort $replayed] ne [lsort [lmap net $nets {$net getName}]]} {
  lappend faults "the rerouted wires name [llength $replayed] nets, the database has [llength $nets] trunk nets"
}
set differ [trunk_wire_differences $trial_dir/before.wires $rerouted]
foreach name $differ {
  if {$name ni $names} {
    lappend faults "trunk net $name changed, though its wire was kept"
  }
}
set window [expr {round(0.5 * [$block getDefUnits])}]
dict for {name shapes} [trunk_window_faults $nets $window] {
  lappend faults "trunk net $name has [llength $shapes] shapes outside its pin-access windows: [lrange $shapes 0 2]"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    lappend faults "trunk net [$net getName] has no wire"
  }
}
puts "trunk trial: [llength $differ] nets changed ([join $differ {, }]), [llength $faults] faults"
foreach fault $faults {
  puts "trunk trial: FAIL $fault"
}
if {[llength $faults]} {
  error "trunk trial failed"
}
puts "trunk trial: PASS"
