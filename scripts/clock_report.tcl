# ---------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and port register skew
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl

set checked_db       $::env(CHECK_DB)
set sink_file        [env_or CLOCK_SINKS ""]
set insertion_limit  350.0
set mean_limit       20.0
set report_corners   {slow fast}
set limit_corner     slow
set_thread_count [expr {min($thread_count, 3)}]

read_libraries
read_db $checked_db
read_repair_libraries
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The SDC places its port delays at the mean arrival once the tree is marked as built; clocks are
# propagated here whatever the database holds.
set ::clock_tree_built 1
read_sdc_strict constraints/tegu_bin.func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics

if {[env_or SPEF_SLOW ""] ne ""} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast [env_or SPEF_FAST $::env(SPEF_SLOW)]
  set parasitics "SPEF $::env(SPEF_SLOW), fast corner [env_or SPEF_FAST {from the same file}]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Guides that the router cannot load would leave the placement estimate in their place without a word.
set parasitic_faults {}
set guided_nets 0
if {$parasitics eq "estimated from placement"} {
  foreach net [$block getNets] {
    incr guided_nets [expr {[llength [$net getGuides]] > 0}]
  }
}
if {$guided_nets} {
  lappend parasitic_faults "$guided_nets nets hold global-route guides that cannot be loaded"
}

# Insertion delay is measured with the SDC's derates, since its limit is stated under 5% OCV.
sta::find_timing -full

# A SPEF that leaves out the clock nets times the tree with bare pin loads, so every clock driver must be
# annotated. The tree builder's dummy loads drive no net and are passed over.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated   {}
set clock_drivers {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::get_port_pin_error pin $name]
  if {[$pin net] eq "NULL" && ![$pin is_top_level_port]} {
    continue
  }
  lappend unannotated $name
  if {[sta::is_clock $pin]} {
    lappend clock_drivers $name
    lappend parasitic_faults "$name drives a clock net without parasitics"
  }
}
verdict parasitics "$parasitics; [llength $unannotated] drivers unannotated, [llength $clock_drivers] of them on clock nets" \
  $parasitic_faults

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Late arrival of the rising clock edge, for each clock that reaches the pin
proc rise_arrivals {pin corner} {
  set found {}
  tee -variable report -quiet [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock late]} {
      dict set found $clock $late
    }
  }
  return $found
}

set faults    {}
set sinks     {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set inst [get_full_name $cell]
  set arrivals [dict create]
  foreach corner $report_corners {
    dict for {clock value} [rise_arrivals $pin $corner] {
      dict set arrivals $clock $corner $value
    }
  }
  if {![dict size $arrivals]} {
    lappend faults "$name has no rising clock arrival"
    continue
  }
  if {[dict size $arrivals] > 1} {
    lappend faults "$name is reached by [join [dict keys $arrivals] { and }]"
  }
  set clock [lindex [dict keys $arrivals] 0]
  lappend sinks [list $name $inst $clock [dict get $arrivals $clock]]
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend sram_pins $name
  }
}

# A flop whose master has no Liberty view is no register to the timer, so the sinks are counted in the
# database as well.
set macro_count 0
set flop_count  0
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  incr macro_count [expr {$kind eq "macro"}]
  incr flop_count  [expr {$kind eq "flop"}]
}
if {[llength $sram_pins] != $macro_count || !$macro_count} {
  lappend faults "[llength $sram_pins] SRAM clock pins among the sinks, [$block getName] holds $macro_count SRAMs"
}
set flops_timed [expr {[llength $sinks] - [llength $sram_pins]}]
if {$flops_timed != $flop_count} {
  lappend faults "$flops_timed flops timed, [$block getName] holds $flop_count"
}
set gate_count [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
verdict sinks "[llength $sinks] sinks: $flops_timed flops and [llength $sram_pins] SRAM clock pins;\
  $gate_count clock gates are not sinks" $faults

if {$sink_file ne ""} {
  set channel [open $sink_file w]
  puts $channel "# sink clock [join $report_corners { }] (ps, late arrival of the rising edge, with the 5% OCV derates)"
  foreach sink $sinks {
    lassign $sink name inst clock values
    puts $channel [join [concat [list $name $clock] [lmap corner $report_corners {
      format %.1f [dict get $values $corner]
    }]] " "]
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Insertion delay per clock
# ---------------------------------------------------------------------------

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values]]
}

set means {}
foreach clock {clk reg_clk} {
  set faults {}
  set ranked {}
  foreach sink $sinks {
    lassign $sink name inst sink_clock values
    if {$sink_clock eq $clock} {
      lappend ranked [list $name [dict get $values $limit_corner] [dict get $values fast]]
    }
  }
  if {![llength $ranked]} {
    dict set means $clock [dict create slow NaN fast NaN]
    verdict insertion-$clock "no sinks" [list "$clock reaches no sink"]
    continue
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach item $ranked {
    lassign $item name slow
    if {$slow > $insertion_limit} {
      lappend faults [format "%s %.1f ps" $name $slow]
    }
  }
  foreach corner {slow fast} index {1 2} {
    lassign [stats [lmap item $ranked {lindex $item $index}]] maximum mean minimum
    dict set means $clock $corner $mean
    dict set extremes $clock $corner [list $maximum $mean $minimum]
  }
  lassign [dict get $extremes $clock slow] maximum mean minimum
  verdict insertion-$clock [format "%d sinks at %s: max %.1f, mean %.1f, min %.1f ps; %d over %.0f ps" \
    [llength $ranked] $limit_corner $maximum $mean $minimum [llength $faults] $insertion_limit] $faults
  lassign [dict get $extremes $clock fast] maximum mean minimum
  note fast-$clock [format "max %.1f, mean %.1f, min %.1f ps" $maximum $mean $minimum]
}

set difference [expr {[dict get $means reg_clk slow] - [dict get $means clk slow]}]
set faults {}
if {!(abs($difference) <= $mean_limit)} {
  lappend faults [format "reg_clk mean %.1f ps against clk mean %.1f ps" [dict get $means reg_clk slow] \
    [dict get $means clk slow]]
}
verdict mean-difference [format "reg_clk mean minus clk mean %.1f ps at %s, limit %.0f ps" $difference $limit_corner \
  $mean_limit] $faults
note fast-difference [format "%.1f ps" [expr {[dict get $means reg_clk fast] - [dict get $means clk fast]}]]

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

set sink_of_inst {}
foreach sink $sinks {
  dict set sink_of_inst [lindex $sink 1] $sink
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $sink_of_inst $inst]} {
    dict set port_registers $inst input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $sink_of_inst $inst]} {
    dict set port_registers $inst [expr {[dict exists $port_registers $inst] ? "both" : "output"}]
  }
}

foreach corner $report_corners {
  foreach clock {clk reg_clk} {
    set values {}
    dict for {inst side} $port_registers {
      lassign [dict get $sink_of_inst $inst] name inst_name sink_clock arrivals
      if {$sink_clock eq $clock} {
        lappend values [dict get $arrivals $corner]
      }
    }
    if {![llength $values]} {
      note port-skew-$corner "$clock: no registers on port paths"
      continue
    }
    lassign [stats $values] maximum mean minimum
    set clock_mean [dict get $means $clock $corner]
    note port-skew-$corner [format "%s: %d registers, %.1f to %.1f ps, skew %.1f ps, at most %.1f ps from the mean of all sinks" \
      $clock [llength $values] $minimum $maximum [expr {$maximum - $minimum}] \
      [expr {max($maximum - $clock_mean, $clock_mean - $minimum)}]]
  }
}

finish clock_report $checked_db
