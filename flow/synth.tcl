# ---------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of Tegu-BIN to ASAP7 cells
# ---------------------------------------------------------------------------

yosys -import
source flow/tegu_bin/setup.tcl
file mkdir $build_dir

# ---------------------------------------------------------------------------
# Libraries and sources
# ---------------------------------------------------------------------------

set slow_liberty [liberty_files slow]
foreach file [concat $slow_liberty $macro_liberty] {
  read_liberty -lib $file
}

set blackboxes {}
foreach master [concat ICGx1_ASAP7_75t_R $macro_masters] {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackboxes {*}$::env(SYNTH_FILES)
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Each bank keeps its own copy of the threshold registers, placed by the bank. Merged into one flop,
# as opt_merge does with equal registers, it drove all four banks and set the worst path of run r07.
yosys proc
yosys flatten
setattr -set keep 1 w:u_bank*.threshold_* %ci1 t:\$*dff* %i
select -assert-count 8 w:u_bank*.threshold_* %ci1 t:\$*dff* %i

# ABC runs once, on cells; no adder map, so carry chains are mapped for delay.
synth -flatten -top $design -noabc
opt_clean -purge

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_liberty [lsearch -inline -all $slow_liberty *SEQ_[lindex $vt_flavors 0]_*]

# Registers are named after the wires they drive, so equivalence and scan reports keep RTL names.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_liberty {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------

set constraint_file $build_dir/synth.abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver"
puts $constraint "set_load $abc_load_ff"
close $constraint

set comb_liberty {}
foreach file $slow_liberty {
  if {![string match *SEQ_* $file]} {
    lappend comb_liberty -liberty $file
  }
}
setundef -zero
abc -D $clock_period_ps -constr $constraint_file {*}$comb_liberty {*}$dont_use_args

# ---------------------------------------------------------------------------
# Clean-up and ties
# ---------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $abc_driver A Y
opt_clean -purge
check -assert -mapped

# ---------------------------------------------------------------------------
# Netlist and reports
# ---------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -q -o $build_dir/synth.stat.txt stat {*}[concat {*}[lmap file $slow_liberty {list -liberty $file}]]

set channel [open $build_dir/synth.stat.txt]
set stat [read $channel]
close $channel
set cells 0
set area  0.0
set flops 0
set gates 0
set slvt  0
foreach {line count cell_area master} [regexp -all -inline -line {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\w+)$} $stat] {
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {[string match DFF* $master]} { incr flops $count }
  if {[string match ICG* $master]} { incr gates $count }
  if {[string match *_SL $master]} { incr slvt $count }
}
set summary [format "cells %d  area %.1f um2  flops %d  clock gates %d  SLVT %.1f%%" \
  $cells $area $flops $gates [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
set channel [open $build_dir/synth.size.rpt w]
puts $channel $summary
close $channel
puts $summary
