# ---------------------------------------------------------------------------
# views.tcl    Extraction and electrical reports shared by the ECO and final stages
# ---------------------------------------------------------------------------

# Each corner is extracted from the written database in a session of its own, both at once, and read back.
proc extract_corners {database stage} {
  global build_dir corner_names corner_code platform_dir
  set jobs {}
  foreach corner $corner_names {
    set code [dict get $corner_code $corner]
    set spef $build_dir/$stage.$code.spef
    set log  $build_dir/$stage.extract.$code.log
    set ::env(EXTRACT_DB)    $database
    set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
    set ::env(EXTRACT_SPEF)  $spef
    set ::env(THREADS)       1
    # The kit's rule file holds a single model, which serves the slow and the fast corner alike.
    set ::env(EXTRACT_MODEL) 0
    file delete -force $spef
    lappend jobs [open "|openroad -exit -no_init flow/lib/extract.tcl >& $log" w] $corner $spef $log
  }
  foreach {job corner spef log} $jobs {
    if {[catch {close $job} message]} {
      error "extraction of the $corner corner failed ($log): $message"
    }
  }
  foreach {job corner spef log} $jobs {
    read_spef -corner $corner $spef
  }

  # Unread inputs and the tree's dummy loads drive nothing and carry no parasitics.
  set block [ord::get_db_block]
  tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
      lappend missing $name
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "$stage: [llength $missing] loaded nets without extracted parasitics"
  }
}

proc report_electrical {stage} {
  global build_dir
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  set line [format "%-12s slew %5d  cap %5d" $stage $slew $cap]
  puts $line
  set channel [open $build_dir/$stage.electrical.rpt w]
  puts $channel $line
  close $channel
  return [expr {$slew + $cap}]
}

# Peak memory of this session so far, in GB
proc session_peak_gb {} {
  set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
  return [expr {$peak / 1048576.0}]
}
