# ---------------------------------------------------------------------------
# trunk_wire_m3.tcl    Damage: clock trunk wire on M3 away from pins
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer M3]

# The trunk net with the most pins, and a spot at least 2 um from every one of them
set net NULL
foreach item [dict get [clock_network {clk reg_clk}] trunk] {
  set candidate [lindex $item 0]
  if {$net eq "NULL" || [llength [$candidate getITerms]] > [llength [$net getITerms]]} {
    set net $candidate
  }
}
set pins {}
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {2 * $dbu}]
set box  [$net getTermBBox]
set core [$block getCoreArea]
set x0   [expr {max([$box xMin], [$core xMin])}]
set y0   [expr {max([$box yMin], [$core yMin]) + $dbu}]
set dx   [expr {(min([$box xMax], [$core xMax]) - $x0) / 20}]
set dy   [expr {(min([$box yMax], [$core yMax]) - $dbu - $y0) / 20}]
set spot {}
for {set step 0} {$step < 400 && ![llength $spot]} {incr step} {
  set x [expr {$x0 + ($step % 20) * $dx}]
  set y [expr {$y0 + ($step / 20) * $dy}]
  set free 1
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance - $dbu && $y < $y1 + $clearance + $dbu} {
      set free 0
      break
    }
  }
  if {$free} {
    set spot [list $x $y]
  }
}
if {![llength $spot]} {
  error "no spot clear of the pins of [$net getName]"
}
lassign $spot x y
add_segment $net $layer $x [expr {$y - $dbu}] $x [expr {$y + $dbu}]
puts "added a 2 um M3 wire to trunk net [$net getName] at [um $x],[um $y] um"
puts "expect trunk-layers"
write_db $::env(FAULT_DB)
