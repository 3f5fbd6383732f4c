# ---------------------------------------------------------------------------
# readback_liberty.tcl    Hand-off Liberty models linked in a wrapper
# ---------------------------------------------------------------------------

source scripts/check_lib.tcl

set design    tegu_bin
set models    $::env(READBACK_LIBERTY)
set netlist   $::env(READBACK_NETLIST)
set wrapper   $::env(READBACK_WRAPPER)

# ---------------------------------------------------------------------------
# Ports of the netlist
# ---------------------------------------------------------------------------

set channel [open $netlist]
set declarations {}
set ports [dict create]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    lappend declarations [list $direction $high $low $name]
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  puts "readback_liberty: no ports of $design in $netlist"
  exit 1
}

# The wrapper holds the block as one cell, with every port wired out under its own name.
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [lmap item $declarations {lindex $item 3}] {, }]);"
foreach item $declarations {
  lassign $item direction high low name
  puts $channel [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $channel "  $design block ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 3] [lindex $item 3]}] {, }]);"
puts $channel "endmodule"
close $channel

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# Pins, directions and arcs as each file states them
proc model_pins {file} {
  set channel [open $file]
  set pins [dict create]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin [dict create direction "" clock 0 arcs {}]
      continue
    }
    if {$pin eq ""} {
      continue
    }
    if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict set pins $pin clock 1
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict with pins $pin {
        lappend arcs $type
      }
    }
  }
  close $channel
  return $pins
}

set free_ports {}
foreach model $models {
  set code [lindex [split [file rootname [file tail $model]] _] end]
  set faults {}
  if {![file exists $model]} {
    verdict model-$code "no file $model" [list "missing $model"]
    continue
  }
  if {[catch {read_liberty $model} message]} {
    lappend faults $message
  }
  set cells [get_lib_cells -quiet ${design}_$code/$design]
  if {[llength $cells] != 1} {
    lappend faults "no cell $design in library ${design}_$code"
  }

  set pins [model_pins $model]
  set timed 0
  set free {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend faults "port $name of the netlist is not in the model"
      continue
    }
    set pin [dict get $pins $name]
    if {[dict get $pin direction] ne $direction} {
      lappend faults "pin $name is [dict get $pin direction], the netlist has $direction"
    }
    set arcs [dict get $pin arcs]
    if {[dict get $pin clock]} {
      if {"max_clock_tree_path" ni $arcs || "min_clock_tree_path" ni $arcs} {
        lappend faults "clock pin $name has no clock tree arcs"
      }
      continue
    }
    if {![llength $arcs]} {
      lappend free $name
      continue
    }
    set setup [llength [lsearch -all -glob $arcs setup_*]]
    set hold  [llength [lsearch -all -glob $arcs hold_*]]
    if {$direction eq "input" && ($setup == 0 || $hold == 0)} {
      lappend faults "input $name has $setup setup and $hold hold arcs"
    }
    incr timed
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
      lappend faults "model pin $name is no port of the netlist"
    }
  }
  foreach clock {clk reg_clk} {
    if {![dict exists $pins $clock] || ![dict get $pins $clock clock]} {
      lappend faults "$clock is not a clock pin"
    }
  }

  # The ports without arcs must be the same at every corner.
  if {![llength $free_ports]} {
    set free_ports [list $code $free]
  } elseif {$free ne [lindex $free_ports 1]} {
    lappend faults "ports without arcs differ from [lindex $free_ports 0]'s"
  }
  verdict model-$code "[file tail $model]: $timed ports with arcs, [llength $free] without" $faults
}
if {[llength $free_ports]} {
  note free-ports "[llength [lindex $free_ports 1]] ports without arcs (unread, constant or scan in func): [join [lrange [lindex $free_ports 1] 0 11] { }] ..."
}

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

set faults {}
if {[catch {read_verilog $wrapper; link_design ${design}_wrapper} message]} {
  lappend faults $message
} else {
  create_clock -name clk -period 1250 [get_ports clk]
  create_clock -name reg_clk -period 2500 [get_ports reg_clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set instances [get_cells -quiet block]
  if {[llength $instances] != 1} {
    lappend faults "wrapper holds [llength $instances] block cells"
  }
  set paths [llength [find_timing_paths -path_delay max -group_path_count 100000]]
  if {$paths == 0} {
    lappend faults "no timed path through the block's model"
  }
}
verdict wrapper "${design}_wrapper linked with [lindex $models 0], [expr {[info exists paths] ? $paths : 0}] timed paths" $faults

finish readback_liberty [join [lmap model $models {file tail $model}] {, }]
