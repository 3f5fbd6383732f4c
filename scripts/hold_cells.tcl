# ---------------------------------------------------------------------------
# hold_cells.tcl    Hold buffers by the class of path they serve
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Pins that a hold buffer feeds, through any hold buffers after it
proc hold_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend loads {*}[hold_loads $load]
    } else {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

set scan       0
set functional 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set loads [hold_loads $inst]
  if {[llength $loads] && [lsort -unique $loads] eq "SI"} {
    incr scan
  } else {
    incr functional
  }
}
puts [format "hold cells: %d, %d on scan inputs only, %d on functional paths" [expr {$scan + $functional}] $scan $functional]
