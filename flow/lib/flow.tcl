# ---------------------------------------------------------------------------
# flow.tcl    Shared OpenROAD procedures for the block flow
# ---------------------------------------------------------------------------

proc read_libraries {} {
  global tech_lef cell_lef macro_lef macro_liberty corner_names
  # The kit's timing groups from output ports fill the log, and the arcs that differ between the fast
  # and slow RVT views belong to barred cells.
  suppress_message STA 1212
  suppress_message STA 1111
  read_lef $tech_lef
  foreach file [concat $cell_lef $macro_lef] {
    read_lef $file
  }
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach file [concat [liberty_files $corner] $macro_liberty] {
      read_liberty -corner $corner $file
    }
  }
}

# The extra flavours for timing repair, into a database that was made without them.
proc read_repair_libraries {} {
  global lef_dir vt_suffix repair_flavors repair_dont_use corner_names
  foreach vt $repair_flavors {
    set name asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef $lef_dir/$name.lef
    }
  }
  foreach corner $corner_names {
    foreach file [liberty_files $corner $repair_flavors] {
      read_liberty -corner $corner $file
    }
  }
  set_dont_use $repair_dont_use
}

# Fill and decap cells of every flavour in the database, since each implant needs its own (DPL-0050).
proc fill_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLERxp5|FILLER|DECAPx(1|2|4|6|10))_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  if {![llength $masters]} {
    error "no fill cells in the libraries"
  }
  return $masters
}

# OpenSTA only warns about a pattern that matches nothing; the flow stops on it.
proc read_sdc_strict {file} {
  tee -variable log -quiet "read_sdc $file"
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "$file: [llength $warnings] constraint warnings"
  }
  puts "read $file"
}

proc check_constrained {} {
  tee -variable log -quiet "check_setup -verbose -unconstrained_endpoints"
  if {[string trim $log] ne ""} {
    puts $log
    error "unconstrained endpoints"
  }
  puts "every endpoint is constrained"
}

proc report_corners {stage} {
  global build_dir corner_names
  set report $build_dir/$stage.timing.rpt
  set channel [open $report w]
  foreach corner $corner_names {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $corner min] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}]
    set line  [format "%-6s %-5s wns %8.1f ps  tns %10.1f ps  hold %8.1f ps" $stage $corner $setup $tns $hold]
    puts $line
    puts $channel $line
  }
  close $channel
}

proc report_size {stage} {
  global build_dir
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set cells 0
  set area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isFiller]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set line [format "%-6s cells %6d  cell area %9.1f um2  utilization %5.1f%%" $stage $cells $area \
    [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $line
  set channel [open $build_dir/$stage.size.rpt w]
  puts $channel $line
  close $channel
}

# Supply shapes that touch a reserved track's obstruction, vias included, and straps off the track grid.
proc reserved_track_hits {} {
  global reserved_layer
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend reserved [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $reserved]} {
    error "no reserved $reserved_layer tracks"
  }
  set reserved [lsort -integer -index 0 $reserved]
  set track_phase [expr {([lindex $reserved 0 0] + [lindex $reserved 0 1]) / 2 % [$layer getPitch]}]
  set hits 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set x [lindex [$sbox getViaXY] 0]
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend shapes [list [$sbox xMin] [$sbox xMax]]
          set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          if {$centre % [$layer getPitch] != $track_phase} {
            if {$hits < 3} {
              puts "off-track [$net getName] strap at x [$sbox xMin] to [$sbox xMax]"
            }
            incr hits
          }
        }
        foreach shape $shapes {
          lassign $shape low high
          foreach track $reserved {
            if {[lindex $track 0] >= $high} {
              break
            }
            if {[lindex $track 1] > $low} {
              if {$hits < 3} {
                puts "[$net getName] shape at x $low to $high on reserved track [lindex $track 0] to [lindex $track 1]"
              }
              incr hits
              break
            }
          }
        }
      }
    }
  }
  return $hits
}

proc set_wire_parasitics {} {
  global platform_dir clock_layers
  source $platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
}

# Macros inside the core, on the manufacturing grid, in R0 or MY, and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macros"
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro faults"
  }
  puts "[llength $boxes] macros legal"
}

# Before legalization the cells sit off their rails, so only the grid itself can be checked.
proc check_supplies {{legal 1}} {
  global power_net ground_net
  global_connect
  foreach net [list $power_net $ground_net] {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  puts "every supply pin connected"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_roots
  if {![info exists clock_roots]} {
    set clock_roots {}
  }
  set start [$net getName]
  while {![dict exists $clock_roots [$net getName]]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set clock_roots [$net getName] [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next [[$driver findITerm $input] getNet]
    if {$next eq "NULL"} {
      error "cannot trace clock through [$driver getName]"
    }
    set net $next
  }
  set root [dict get $clock_roots [$net getName]]
  dict set clock_roots $start $root
  return $root
}
