# ---------------------------------------------------------------------------
# readback_timing.tcl    Hand-off netlist, SPEF and SDC read into OpenSTA
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl
source flow/lib/flow.tcl
source scripts/check_lib.tcl

set code      $::env(READBACK_CORNER)
set netlist   $::env(READBACK_NETLIST)
set spef      $::env(READBACK_SPEF)
set sdc       $::env(READBACK_SDC)
set endpoints $::env(READBACK_ENDPOINTS)
set reference [env_or READBACK_REFERENCE ""]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The kit's LEFs come first, so that the mean-arrival helper of the SDC finds the SRAMs as blocks and
# leaves their clock pins out, as sign-off does.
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

set faults {}
if {[catch {read_verilog $netlist; link_design $design} message]} {
  lappend faults $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  lappend faults "no block linked"
  verdict netlist "$netlist does not link" $faults
  finish readback_timing $netlist
}
set unbound 0
foreach inst [$block getInsts] {
  if {[sta::find_liberty_cell [[$inst getMaster] getName]] eq "NULL"} {
    incr unbound
  }
}
if {$unbound} {
  lappend faults "$unbound instances have no Liberty cell at $code"
}
verdict netlist [format "%d instances, %d nets, %d ports linked at %s" [llength [$block getInsts]] \
  [llength [$block getNets]] [llength [$block getBTerms]] $code] $faults

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set faults {}
if {[catch {read_spef $spef} message]} {
  lappend faults $message
}
tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  lappend faults "unparsed annotation report: [string range [string trim $annotation] 0 200]"
  set unannotated ?
  set partial ?
  set loadless ?
} else {
  if {$partial > 0} {
    lappend faults "$partial partly annotated drivers"
  }

  # A driver without a load (an unread input, a dummy clock load) has no wire to annotate.
  set loadless 0
  set listed 0
  set inside 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found*" $name]} {
      set inside [expr {[string match "*unannotated drivers*" $name] && ![string match "*partially*" $name]}]
      continue
    }
    if {!$inside || $name eq ""} {
      continue
    }
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} {
        lappend faults "unannotated driver $name not found in the netlist"
        continue
      }
      set net [[$inst findITerm [file tail $name]] getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      incr loadless
    } else {
      lappend faults "$name drives a net without parasitics"
    }
  }
  if {$listed != $unannotated} {
    lappend faults "$unannotated unannotated drivers reported, $listed listed"
  }
}
verdict spef "[file tail $spef]: $unannotated unannotated drivers, $loadless of them without a load; $partial partly annotated" $faults

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The project's own SDC sources the mean-arrival helper; a resolved one must stand alone.
set ::clock_tree_built 1
set faults {}
if {[catch {read_sdc_strict $sdc} message]} {
  lappend faults $message
}
set channel [open $sdc]
set text [read $channel]
close $channel
if {$reference ne "" && [regexp -line {^\s*(source|proc|set\s|foreach|if\s|namespace)} $text line]} {
  lappend faults "not standalone: $line"
}
verdict sdc "[file tail $sdc] read with no warning, [llength [all_clocks]] clocks" $faults

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

# Every endpoint's worst setup and hold slack is written; a resolved SDC must give the same list as the
# project's own file at the same corner.
tee -file $endpoints -quiet "report_checks -path_delay max -format end -group_path_count 1000000 -digits 2"
tee -file $endpoints -append -quiet "report_checks -path_delay min -format end -group_path_count 1000000 -digits 2"
set channel [open $endpoints]
set lines [split [read $channel] \n]
close $channel
set count [llength [lsearch -all -regexp $lines {\s-?\d+\.\d+ \((MET|VIOLATED)\)\s*$}]]
set setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold  [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]

set faults {}
if {$count == 0} {
  lappend faults "no endpoint slack in the report"
}
if {$reference ne ""} {
  set channel [open $reference]
  set expected [split [read $channel] \n]
  close $channel
  set differences 0
  foreach mine $lines theirs $expected {
    if {$mine ne $theirs} {
      if {$differences < 3} {
        lappend faults "resolved: [string trim $mine]" "original: [string trim $theirs]"
      }
      incr differences
    }
  }
  if {$differences} {
    lappend faults "$differences report lines differ from the original's"
  }
  set against "against [file tail $reference]"
} else {
  set against "as reference"
}
verdict endpoints "$count endpoint checks, worst setup $setup ps, worst hold $hold ps, $against" $faults

finish readback_timing $sdc
