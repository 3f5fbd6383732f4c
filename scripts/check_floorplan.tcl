# ---------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on a placed database
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl

set checked_db   $::env(CHECK_DB)
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
read_lef $tech_lef
foreach file [concat $cell_lef $macro_lef] {
  read_lef $file
}
read_db $checked_db

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc verdict {name faults {detail ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts [format "FAIL  %-12s %s" $name [lindex $faults 0]]
    foreach fault [lrange $faults 1 4] {
      puts [format "      %-12s %s" "" $fault]
    }
    if {[llength $faults] > 5} {
      puts [format "      %-12s and %d more" "" [expr {[llength $faults] - 5}]]
    }
  } else {
    puts [format "pass  %-12s %s" $name $detail]
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------

# Counted on the floorplan database, before repair adds cells: scan netlist and macros over the core.
set faults {}
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set start_core  [$start_block getCoreArea]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$start_core dx] * double([$start_core dy]))}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
  lappend faults [format "starting utilization %.1f%%, target %.0f%% +- %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}
if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
  lappend faults "core differs from the floorplan's"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $aspect_ratio) > 0.05} {
  lappend faults [format "core aspect %.2f, target %.2f" $aspect $aspect_ratio]
}
verdict utilization $faults [format "%.1f%% at start, core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# ---------------------------------------------------------------------------
# Macros, tiles and keep-outs
# ---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
set tiles {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is [$inst getOrient]"
  }
  if {$master ni $macro_masters} {
    lappend faults "$name is an unknown macro $master"
  } elseif {![regexp {bank\D*(\d+)} $name -> bank]} {
    lappend faults "$name belongs to no bank"
  } else {
    dict set tiles $bank $master $inst
  }
}
if {[llength $macros] != 8} {
  lappend faults "[llength $macros] macros, expected 8"
}
set columns {}
foreach {bank column side} {0 A north 2 A south 1 B north 3 B south} {
  if {![dict exists $tiles $bank fakeram_256x64] || ![dict exists $tiles $bank fakeram_256x128]} {
    lappend faults "bank $bank lacks a macro"
    continue
  }
  set narrow [dict get $tiles $bank fakeram_256x64]
  set wide   [dict get $tiles $bank fakeram_256x128]
  if {$side eq "north"} {
    set west $narrow
    set east $wide
  } else {
    set west $wide
    set east $narrow
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "bank $bank: $side tile is [$west getOrient] [[$west getMaster] getName] west,\
      [$east getOrient] [[$east getMaster] getName] east; expected the [expr {$side eq "north" ? "256x64" : "256x128"}] MY in the west"
  }
  if {[$west_box xMax] > [$east_box xMin]} {
    lappend faults "bank $bank: macros do not face each other across a channel"
  }
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {abs($channel - $bank_channel_um) > 0.5} {
    lappend faults [format "bank %d: channel %.3f um, expected %.1f" $bank $channel $bank_channel_um]
  }
  foreach box [list $west_box $east_box] {
    if {($side eq "north" && [$box yMax] != [$core yMax]) || ($side eq "south" && [$box yMin] != [$core yMin])} {
      lappend faults "bank $bank: macro not flush with the $side core edge"
    }
  }
  dict lappend columns $column [$west_box xMin]
}
foreach column [dict keys $columns] {
  if {[llength [lsort -unique [dict get $columns $column]]] != 1} {
    lappend faults "column $column: tiles not aligned"
  }
}
if {[dict exists $columns A] && [dict exists $columns B]} {
  set pitch [um [expr {[lindex [dict get $columns B] 0] - [lindex [dict get $columns A] 0]}]]
  if {abs($pitch - 48.0) > 0.5} {
    lappend faults [format "column B stands %.3f um east of column A, expected 48" $pitch]
  }
  set strip [um [expr {[$core xMax] - [[[dict get $tiles 1 fakeram_256x128] getBBox] xMax]}]]
  if {abs($strip - $direct_strip_um) > 1.0} {
    lappend faults [format "direct-stream strip %.3f um wide, expected %.1f" $strip $direct_strip_um]
  }
}
verdict macros $faults "[llength $macros] macros in four tiles, R0 and MY"

# Each macro carries its halo, and no row or cell reaches into it.
set faults {}
set halo_dbu [expr {round($macro_halo_um * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    lappend faults "[$inst getName] has no $macro_halo_um um halo"
  }
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
proc overlaps {box keep_out} {
  lassign $keep_out name x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach row [$block getRows] {
  foreach keep_out $keep_outs {
    if {[overlaps [$row getBBox] $keep_out]} {
      lappend faults "row [$row getName] enters the keep-out of [lindex $keep_out 0]"
    }
  }
}
# Cells are held to the keep-outs only once legalized; global placement may still overlap them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlaps [$inst getBBox] $keep_out]} {
      lappend faults "[$inst getName] lies in the keep-out of [lindex $keep_out 0]"
    }
  }
}
verdict keep-outs $faults "$macro_halo_um um around every macro, [expr {$legal ? "rows and cells" : "rows only, cells not legalized"}]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set faults {}
set reserved       [$tech findLayer $reserved_layer]
set reserved_grid  [$block findTrackGrid $reserved]
set reserved_start [lindex [$reserved_grid getGridX] 0]
set reserved_step  [expr {$reserved_period * [$reserved getPitch]}]
set top_level      [[$tech findLayer $top_signal_layer] getRoutingLevel]
set sides          {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    prim_*   { set expected west }
    direct_* { set expected east }
    m_axi_*  { set expected north }
    default  { set expected south }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [$box getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {$side ne $expected} {
      lappend faults "$name on the $side edge, expected $expected"
    }
    set allowed [expr {$expected in {west east} ? $pin_layers_west_east : $pin_layers_north_south}]
    if {[$layer getName] ni $allowed} {
      lappend faults "$name on [$layer getName], expected $allowed"
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend faults "$name above $top_signal_layer"
    }
    if {$layer eq $reserved && ((([$box xMin] + [$box xMax]) / 2 - $reserved_start) % $reserved_step) == 0} {
      lappend faults "$name on a reserved $reserved_layer track"
    }
  }
  dict incr sides $expected
}
verdict pins $faults [join [lmap side {west east north south} {
  expr {[dict exists $sides $side] ? "$side [dict get $sides $side]" : "$side 0"}
}] ", "]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set faults {}
lassign [split $signal_layers -] bottom top
if {[[$tech findLayer $top] getRoutingLevel] > $top_level} {
  lappend faults "signals routed up to $top, above $top_signal_layer"
}
if {$clock_layers ne "M5-M6"} {
  lappend faults "clock trunks on $clock_layers, expected M5-M6"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
      if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] routed on $layer_name"
      }
    }
  }
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
    incr obstructions
  }
}
set expected_obstructions [expr {([llength [$reserved_grid getGridX]] + $reserved_period - 1) / $reserved_period}]
if {$obstructions != $expected_obstructions} {
  lappend faults "$obstructions reserved $reserved_layer tracks blocked, expected $expected_obstructions"
}
if {[catch {reserved_track_hits} hits]} {
  lappend faults $hits
} elseif {$hits} {
  lappend faults "$hits supply shapes on reserved $reserved_layer tracks"
}
verdict layers $faults "signals $signal_layers, clock trunks $clock_layers, $obstructions reserved tracks free"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Loads of a net, looking through the buffers that repair adds.
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set faults {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set expected_clock [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set clocks {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [buffered_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          lappend faults "chain $chain forks at [$net getName]"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      break
    }
    dict set chained [$next getName] $chain
    lappend flops $next
    dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  # The last flop reaches its scan output directly or through buffers.
  set frontier [expr {[llength $flops] ? [list [[[lindex $flops end] findITerm QN] getNet]] : {}}]
  set reaches 0
  for {set level 0} {$level < 4 && !$reaches} {incr level} {
    set next_frontier {}
    foreach end $frontier {
      if {$end eq "NULL"} {
        continue
      }
      foreach bterm [$end getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reaches 1
        }
      }
      foreach iterm [$end getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next_frontier [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  if {!$reaches} {
    lappend faults "chain $chain does not reach scan_out\[$chain\] after [llength $flops] flops"
  }
  if {[llength $flops] > $scan_chain_limit} {
    lappend faults "chain $chain holds [llength $flops] flops"
  }
  if {[dict keys $clocks] ne $expected_clock} {
    lappend faults "chain $chain clocked by [dict keys $clocks], expected $expected_clock"
  }
  if {[llength $flops]} {
    foreach pattern $scan_avoid_last {
      if {[string match $pattern [[lindex $flops end] getName]]} {
        lappend faults "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
      }
    }
  }
  lappend lengths [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend faults "[$inst getName] is no scan flop"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend faults "[$inst getName] is in no chain"
    }
    if {[[[$inst findITerm SE] getNet] getName] ne "scan_en"} {
      lappend faults "[$inst getName] SE is not on scan_en"
    }
  }
}
verdict scan $faults "$scan_chain_count chains, $scan_flops flops, longest [tcl::mathfunc::max {*}$lengths]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed on $checked_db"
  exit 1
}
puts "check_floorplan: all checks passed on $checked_db"
exit 0
