# ---------------------------------------------------------------------------
# clip.tcl    Unrouted window of the block for small route trials
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl
set_thread_count 3

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
lassign $::env(CLIP_WINDOW) wx0 wy0 wx1 wy1
set keep_signals [expr {[info exists ::env(CLIP_SIGNALS)] && $::env(CLIP_SIGNALS)}]

proc inside {box} {
  global wx0 wy0 wx1 wy1
  return [expr {[$box xMin] >= $wx0 && [$box yMin] >= $wy0 && [$box xMax] <= $wx1 && [$box yMax] <= $wy1}]
}

# ---------------------------------------------------------------------------
# Nets kept whole
# ---------------------------------------------------------------------------

set network [clock_network {clk reg_clk}]
set trunk   [dict create]
foreach item [dict get $network trunk] {
  dict set trunk [[lindex $item 0] getName] [lindex $item 1]
}

set kept_trunk {}
set kept_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set whole [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] >= 2}]
  foreach iterm [$net getITerms] {
    if {![inside [[$iterm getInst] getBBox]]} {
      set whole 0
      break
    }
  }
  set is_trunk [dict exists $trunk [$net getName]]
  if {!$whole || (!$is_trunk && !$keep_signals)} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$is_trunk} {
    lappend kept_trunk [list [$net getName] [dict get $trunk [$net getName]]]
  } else {
    incr kept_signal
  }

  # Guides are cut to the window; those wholly outside go.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {max($wx0, [$box xMin])}]
    set y0 [expr {max($wy0, [$box yMin])}]
    set x1 [expr {min($wx1, [$box xMax])}]
    set y1 [expr {min($wy1, [$box yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] $x0 $y0 $x1 $y1 [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested terminal jumper
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $terminal
    $copy setIsJumper $jumper
  }
}

# ---------------------------------------------------------------------------
# Cells, ports and supply shapes outside
# ---------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![inside [$inst getBBox]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach bterm [$block getBTerms] {
  odb::dbBTerm_destroy $bterm
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $wx0 || [$sbox xMin] >= $wx1 || [$sbox yMax] <= $wy0 || [$sbox yMin] >= $wy1} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1} {
    odb::dbObstruction_destroy $obstruction
  }
}
$block setDieArea [odb::new_Rect $wx0 $wy0 $wx1 $wy1]

set output [open $::env(PROBE_OUT).nets w]
foreach item $kept_trunk {
  puts $output [join $item { }]
}
close $output
puts "clip: window $wx0 $wy0 $wx1 $wy1, [llength $kept_trunk] trunk nets and $kept_signal signal nets kept,\
  $removed cells removed"
write_db $::env(PROBE_OUT).odb
