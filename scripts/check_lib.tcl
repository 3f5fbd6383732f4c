# ---------------------------------------------------------------------------
# check_lib.tcl    Shared procedures of the block checks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Verdict lines
# ---------------------------------------------------------------------------

set failures 0
set verdicts 0
set started  [clock seconds]

# A pass line, or a FAIL line with the first five places below it.
proc verdict {name summary faults} {
  global failures verdicts
  incr verdicts
  if {![llength $faults]} {
    puts [format "pass  %-18s %s" $name $summary]
    return
  }
  incr failures
  set count [llength $faults]
  puts [format "FAIL  %-18s %d %s; %s" $name $count [expr {$count == 1 ? "fault" : "faults"}] $summary]
  foreach fault [lrange $faults 0 4] {
    puts [format "      %-18s %s" "" $fault]
  }
  if {[llength $faults] > 5} {
    puts [format "      %-18s and %d more" "" [expr {[llength $faults] - 5}]]
  }
}

proc note {name text} {
  puts [format "note  %-18s %s" $name $text]
}

proc finish {script checked} {
  global failures verdicts started
  set seconds [expr {[clock seconds] - $started}]
  if {$failures} {
    puts "$script: $failures of $verdicts checks failed on $checked ($seconds s)"
    exit 1
  }
  puts "$script: all $verdicts checks passed on $checked ($seconds s)"
  exit 0
}

proc um {value} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

# A cell with one input and one output is a buffer or an inverter, whatever its name.
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {[info exists cell_kinds($name)]} {
    return $cell_kinds($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_SPACER}} {
    set kind fill
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {"CLK" in $inputs && "GCLK" in $outputs} {
    set kind gate
  } elseif {"CLK" in $inputs} {
    set kind flop
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set kind buffer
  } else {
    set kind logic
  }
  set cell_kinds($name) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Nets reached from the clock ports through buffers, inverters and clock gates. Returns a dict with the
# trunk nets (driving a buffer, inverter or gate), the leaf nets, the sink pins and any other loads.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set network [dict create trunk {} leaf {} sinks {} other {} roots {}]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] $port]
      dict lappend network roots $port
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net root
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $root
    set drives_tree 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin  [$mterm getName]
      if {$kind eq "buffer" || ($kind eq "gate" && $pin eq "CLK")} {
        set drives_tree 1
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next $root]
        }
      } elseif {($kind eq "flop" && $pin eq "CLK") || $kind eq "macro"} {
        dict lappend network sinks [list $iterm $root]
      } else {
        dict lappend network other [list $iterm $root]
      }
    }
    dict lappend network [expr {$drives_tree ? "trunk" : "leaf"}] [list $net $root]
  }
  return $network
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Input pins and ports that a net reaches, looking through buffers and inverters.
proc reached_loads {net} {
  set iterms {}
  set bterms {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend bterms [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_kind [$inst getMaster]] eq "buffer"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $bterms]
}

# Flops of one chain in order from its scan input: a dict of flops, the output ports after the last
# flop, and faults found on the way.
proc trace_chain {chain} {
  set block  [ord::get_db_block]
  set result [dict create flops {} outputs {} faults {}]
  set port   [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    dict lappend result faults "chain $chain has no connected scan_in port"
    return $result
  }
  set net  [$port getNet]
  set seen {}
  while {1} {
    lassign [reached_loads $net] iterms bterms
    set next {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      dict lappend result faults "chain $chain forks after [$net getName] into [llength $next] scan inputs"
    }
    if {![llength $next]} {
      dict set result outputs $bterms
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      dict lappend result faults "chain $chain loops back to [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    dict lappend result flops $inst
    set net [output_net $inst]
    if {$net eq "NULL"} {
      dict lappend result faults "chain $chain stops at [$inst getName], whose output is open"
      break
    }
  }
  return $result
}

# ---------------------------------------------------------------------------
# Pin-dense cells
# ---------------------------------------------------------------------------

# The same reading of the kit LEF as the flow's padding, over every threshold-voltage flavour.
proc pin_dense_masters {} {
  global lef_dir vt_suffix
  set masters {}
  foreach suffix [dict values $vt_suffix] {
    set file $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    set channel [open $file]
    set name ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> name]} {
        set signal_pins 0
      } elseif {$name ne "" && [regexp {^\s*USE SIGNAL} $line]} {
        incr signal_pins
      } elseif {$name ne "" && [regexp "^END $name" $line]} {
        if {([regexp {^(AOI|OAI)\d} $name] && $signal_pins >= 6) || [regexp {^(FA|HA)x|^MUX4|^MX4} $name]} {
          lappend masters $name
        }
        set name ""
      }
    }
    close $channel
  }
  if {![llength $masters]} {
    error "no pin-dense cells found in $lef_dir"
  }
  return $masters
}

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------

# Footprints {low high} of tracks 0, 4, 8 and so on of the reserved layer's grid, from the die's west edge.
proc reserved_tracks {} {
  global reserved_layer reserved_period
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no $reserved_layer track grid"
  }
  set west [[$block getDieArea] xMin]
  set half [expr {[$layer getWidth] / 2}]
  set tracks {}
  set index 0
  foreach x [lsort -integer -unique [$grid getGridX]] {
    if {$x < $west} {
      continue
    }
    if {$index % $reserved_period == 0} {
      lappend tracks [list [expr {$x - $half}] [expr {$x + $half}]]
    }
    incr index
  }
  if {![llength $tracks]} {
    error "no $reserved_layer tracks in the die"
  }
  return $tracks
}

# The reserved footprint that a span low..high overlaps, or an empty list.
proc reserved_hit {tracks low high} {
  set first 0
  set last [expr {[llength $tracks] - 1}]
  while {$first <= $last} {
    set middle [expr {($first + $last) / 2}]
    lassign [lindex $tracks $middle] track_low track_high
    if {$track_high <= $low} {
      set first [expr {$middle + 1}]
    } elseif {$track_low >= $high} {
      set last [expr {$middle - 1}]
    } else {
      return [lindex $tracks $middle]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------------

# Shapes {kind layer x0 y0 x1 y1} of a net's wire: segment, via (one per metal box) and patch.
# The Tcl decoder cannot return a patch's offsets, so these are read from the raw wire data.
proc wire_shapes {wire} {
  set path_codes  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]
  set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set via_codes   [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set shapes  {}
  set layer   NULL
  set width   0
  set rule    NULL
  set last    {}
  set patches NULL
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_codes} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set rule  NULL
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule  [$decoder getRule]
      set width [$rule getWidth]
    } elseif {$opcode in $point_codes} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $last]} {
        lassign $last x0 y0
        set half [expr {$width / 2}]
        if {$x0 == $x} {
          lappend shapes [list segment [$layer getName] [expr {$x - $half}] [expr {min($y0, $y) - $extension}] \
            [expr {$x + $half}] [expr {max($y0, $y) + $extension}]]
        } else {
          lappend shapes [list segment [$layer getName] [expr {min($x0, $x) - $extension}] [expr {$y - $half}] \
            [expr {max($x0, $x) + $extension}] [expr {$y + $half}]]
        }
      }
      set last [list $x $y]
    } elseif {$opcode in $via_codes} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
          lappend shapes [list via [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      set width [$layer getWidth]
      if {$rule ne "NULL"} {
        set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$patches eq "NULL"} {
        set patches {}
        for {set index 0} {$index < [$wire length]} {incr index} {
          if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
          }
        }
      }
      set patches [lassign $patches offsets]
      lassign $last x y
      lassign $offsets dx0 dy0 dx1 dy1
      lappend shapes [list patch [$layer getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
        [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
    }
  }
  return $shapes
}

# ---------------------------------------------------------------------------
# Wires for damaged copies
# ---------------------------------------------------------------------------

# A straight segment added to a net; an existing wire keeps its shapes, the segment is appended.
proc add_segment {net layer x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set target [$net getWire]
  set carrier [expr {$target eq "NULL" ? $net : [odb::dbNet_create $block damage_carrier]}]
  set wire    [odb::dbWire_create $carrier]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  if {$target ne "NULL"} {
    $target append $wire
    odb::dbNet_destroy $carrier
  }
}
