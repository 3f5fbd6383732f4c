# ---------------------------------------------------------------------------
# chain_ends_on_meta.tcl    Damage: a chain ending on a synchronizer's first stage
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source scripts/check_lib.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]

proc relink {inst net} {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

proc avoided {inst} {
  global scan_avoid_last
  foreach pattern $scan_avoid_last {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The first chain that holds a synchronizer's first stage
set found {}
for {set chain 0} {$chain < $scan_chain_count && ![llength $found]} {incr chain} {
  set flops [dict get [trace_chain $chain] flops]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    if {[avoided [lindex $flops $position]]} {
      set found [list $chain $position $flops]
      break
    }
  }
}
if {![llength $found]} {
  error "no synchronizer stage inside a chain"
}
lassign $found chain position flops
set stage [lindex $flops $position]
set last  [lindex $flops end]
set input [expr {$position ? [output_net [lindex $flops [expr {$position - 1}]]] \
                           : [[$block findBTerm "scan_in\[$chain\]"] getNet]}]

# The pin or port that the last flop's output reaches on the way to the scan output
set net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
set tapped [$block findBTerm "scan_out\[$chain\]"]
while {$net ne [output_net $last]} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [cell_kind [$driver getMaster]] ne "buffer"} {
    error "scan_out\[$chain\] is not reached from [$last getName] through buffers"
  }
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set tapped $iterm
    }
  }
  set net [$tapped getNet]
}

relink [lindex $flops [expr {$position + 1}]] $input
relink $stage [output_net $last]
$tapped disconnect
$tapped connect [output_net $stage]
puts "moved [$stage getName] to the end of chain $chain"
puts "expect scan-chains"
write_db $::env(FAULT_DB)
