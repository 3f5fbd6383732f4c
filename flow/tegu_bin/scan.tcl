# ---------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching
# ---------------------------------------------------------------------------

set block    [ord::get_db_block]
set database [ord::get_db]

# ---------------------------------------------------------------------------
# Swap, after the floorplan
# ---------------------------------------------------------------------------

if {$scan_step eq "swap"} {
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
      continue
    }
    set twin [$database findMaster SDFH$drive$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin SDFH$drive$suffix"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"
}

# ---------------------------------------------------------------------------
# Stitch, after global placement
# ---------------------------------------------------------------------------

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a strip and down its east half, so that both ends lie near the south edge.
proc strip_order {flops} {
  set ranked {}
  foreach inst $flops {
    lappend ranked [list {*}[flop_location $inst] $inst]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set west [lsort -integer -index 1 [lrange $ranked 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $ranked $half end]]
  return [lmap item [concat $west $east] {lindex $item 2}]
}

if {$scan_step eq "stitch"} {
  set clock_roots {}
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend domains [clock_root $clock_net] $inst
  }
  foreach root [dict keys $domains] {
    if {$root ni {clk reg_clk}} {
      error "[llength [dict get $domains $root]] scan flops clocked from $root"
    }
  }

  # Chains 0 to 18 on the core clock in strips from west to east, chain 19 on the register clock.
  set core_flops [lsort -integer -index 0 [lmap inst [dict get $domains clk] {
    list [lindex [flop_location $inst] 0] $inst
  }]]
  set core_chains [expr {$scan_chain_count - 1}]
  set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [strip_order [lmap item $strip {lindex $item 1}]]
  }
  lappend chains [strip_order [dict get $domains reg_clk]]

  set buffer_master [$database findMaster $repair_buffer_cell]
  set report [open $build_dir/scan_chains.txt w]
  puts $report "# chain position clock instance; SI of each flop is QN of the one before, so the data inverts at every flop"
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk"}]
    if {![llength $flops] || [llength $flops] > $scan_chain_limit} {
      error "scan chain $chain holds [llength $flops] flops"
    }

    # A synchronizer's first stage must not drive a scan output.
    set last [expr {[llength $flops] - 1}]
    while {$last > 0} {
      set name [[lindex $flops $last] getName]
      set avoid 0
      foreach pattern $scan_avoid_last {
        if {[string match $pattern $name]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
      incr last -1
    }
    if {$last != [llength $flops] - 1} {
      set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $input_net
    }
    set previous $input_net
    set position 0
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        $output connect $previous
      }
      puts $report "$chain $position $clock [$inst getName]"
      incr position
    }

    # The scan output is tied low until here; its driver is replaced by a buffer from the last flop.
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      $iterm disconnect
      set master_name [[$driver getMaster] getName]
      if {[string match BUF* $master_name]} {
        odb::dbInst_destroy $driver
      } elseif {![string match TIE* $master_name]} {
        error "scan_out\[$chain\] is driven by $master_name"
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "scan chain %2d  %-7s %4d flops" $chain $clock [llength $flops]]
  }
  close $report

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
