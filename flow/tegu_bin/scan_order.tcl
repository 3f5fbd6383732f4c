# ---------------------------------------------------------------------------
# scan_order.tcl    Scan chain reorder by clock leaf
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# The flop or port that drives a net, through buffers.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
      }
      return {}
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list flop $driver]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Within each chain, flops on one clock leaf follow each other, so that a shift path crosses a
# leaf boundary only once per leaf and hold repair is needed only there.
set successor {}
set first {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "flop"} {
    dict set successor [[lindex $source 1] getName] $inst
  } elseif {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
    dict set first [lindex $source 1] $inst
  }
}

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain position clock instance; SI of each flop is QN of the one before, so the data inverts at every flop"
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {![dict exists $first "scan_in\[$chain\]"]} {
    error "scan_in\[$chain\] reaches no scan flop"
  }
  set flops {}
  set inst [dict get $first "scan_in\[$chain\]"]
  while {1} {
    lappend flops $inst
    if {[llength $flops] > $scan_chain_limit} {
      error "scan chain $chain runs past $scan_chain_limit flops"
    }
    if {![dict exists $successor [$inst getName]]} {
      break
    }
    set inst [dict get $successor [$inst getName]]
  }
  set old_last [lindex $flops end]

  # Leaves in a walk from the scan input, nearest leaf next
  set leaves {}
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
    dict lappend leaves $leaf $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [flop_location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  lassign [flop_location [lindex $flops 0]] here_x here_y
  set ordered {}
  while {[dict size $centres]} {
    set best ""
    dict for {leaf centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $here_x) + abs([lindex $centre 1] - $here_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set members [lsort -integer -index 0 [lmap inst [dict get $leaves $best] {
      list [expr {abs([lindex [flop_location $inst] 0] - $here_x) + abs([lindex [flop_location $inst] 1] - $here_y)}] $inst
    }]]
    foreach item $members {
      lappend ordered [lindex $item 1]
    }
    lassign [flop_location [lindex $ordered end]] here_x here_y
    dict unset centres $best
    incr crossings_after
  }

  # A synchronizer's first stage must not drive a scan output.
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0} {
    set avoid 0
    foreach pattern $scan_avoid_last {
      if {[string match $pattern [[lindex $ordered $last] getName]]} {
        set avoid 1
      }
    }
    if {!$avoid} {
      break
    }
    incr last -1
  }
  if {$last != [llength $ordered] - 1} {
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  }

  # Rewire SI from the port buffer, then move the scan output buffer to the new last flop.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "scan_in\[$chain\] has no port buffer"
  }
  set previous [[[lindex $loads 0] findITerm Y] getNet]
  set clock [expr {$chain == $scan_reg_chain ? "reg_clk" : "clk"}]
  set position 0
  foreach inst $ordered {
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
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "no scan_out_buffer_$chain"
  }
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  $buffer setLocation {*}[[lindex $ordered end] getLocation]
}
close $report

# Buffers left without a load by the rewiring
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "scan reorder: $crossings_before leaf changes along the chains before, $crossings_after after, $removed buffers removed"
