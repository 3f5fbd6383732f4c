# ---------------------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to M9 pins
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

read_libraries
read_db $build_dir/2_floorplan.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M7 straps are one track wide and sit on the middle track of a free group (index 2 mod 4), so that
# M6 reaches M8 without touching a reserved track. Wider M7 needs 72 nm of space, which no free group has.
set m7_pitch  0.064
set m7_origin 0.016
set group     [expr {$reserved_period * $m7_pitch}]
set core_west [expr {double([$core xMin]) / $dbu}]
set first     [expr {ceil(($core_west + 2.0 - $m7_origin - 2 * $m7_pitch) / $group)}]
set m7_centre [expr {$m7_origin + ($first * $reserved_period + 2) * $m7_pitch}]
set m7_offset [expr {$m7_centre - $core_west}]

# Each M8 strap lies over the M6 strap of its net, so the M7 straps only carry the via stacks between
# them. With the two layers out of step, current climbed along 32 nm of M7 for up to 10.8 um.
set pair_pitch  5.4
set net_step    2.7
set m6_width    0.288
set m8_width    1.6

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pair_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$net_step - $m6_width}] \
  -pitch $pair_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$group - 0.032}] -pitch [expr {20 * $group}] \
  -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$net_step - $m8_width}] \
  -pitch $pair_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
# The M7 straps end at the outer edges of the first and last M8 straps, and a one-track strap encloses its
# cuts by nothing at the sides, so the end cut needs 11 nm of strap beyond it (V7.M7.EN.1). At the kit's
# 78 nm pitch a 1.6 um strap takes 21 cuts with 4 nm at each end; at 80 nm it takes 20 with 24 nm.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. Over each macro the core's M5 straps give way to
# the macro grid's, VDD and VSS in turn every 1.08 um, which reach the core's M6 directly.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set hits [reserved_track_hits]
if {$hits} {
  error "$hits supply shapes on reserved $reserved_layer tracks"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
