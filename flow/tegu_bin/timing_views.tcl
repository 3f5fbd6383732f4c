# ---------------------------------------------------------------------------
# timing_views.tcl    Resolved SDC and Liberty model at one corner
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl

set step   $::env(VIEW_STEP)
set code   $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------

# One corner per session, so that the fast view keeps its own clock-to-output and hold figures.
dict set corner_code typical TT
set corner [dict get {SS slow TT typical FF fast} $code]
suppress_message STA 1212
suppress_message STA 1111
read_lef $tech_lef
foreach file [concat $cell_lef [lmap vt $repair_flavors {
    expr {"$lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef"}}] $macro_lef] {
  read_lef $file
}
foreach file [concat [liberty_files $corner [concat $vt_flavors $repair_flavors]] $macro_liberty] {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Resolved SDC
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at this corner, so the reference register that the
# SDC picks, and with it the written file, belongs to the corner.
if {$step eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc_strict $::env(VIEW_SDC)
  write_sdc -no_timestamp -digits 4 $output.raw

  set input  [open $output.raw]
  set body   [read $input]
  close $input
  file delete $output.raw
  if {[regexp -line {^\s*(source|proc|set\s|foreach|if\s)} $body]} {
    error "the written SDC still holds Tcl beyond constraints"
  }
  set channel [open $output w]
  puts $channel "# [file tail $output]    written by flow/tegu_bin/timing_views.tcl from [file tail $::env(VIEW_SDC)], $code"
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel $body
  close $channel
  puts "timing views: [file tail $output] from $::env(VIEW_SDC) at $code"
}

# ---------------------------------------------------------------------------
# Liberty model
# ---------------------------------------------------------------------------

# The model reads a copy of the resolved SDC without set_driving_cell, because the timer would count the
# clock port's driver into every arc.
if {$step eq "model"} {
  set input [open $::env(VIEW_SDC)]
  set kept {}
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string match set_driving_cell* $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  close $input
  if {$dropped == 0} {
    error "$::env(VIEW_SDC) sets no driving cell; is it the resolved SDC?"
  }
  set model_sdc $output.sdc
  set channel [open $model_sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc_strict $model_sdc

  write_timing_model -library_name ${design}_$code -cell_name $design $output
  puts "timing views: [file tail $output] at $code, $dropped driving cells left out"
}
