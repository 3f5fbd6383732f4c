# ---------------------------------------------------------------------------
# extract.tcl    SPEF of the final block at one corner
# ---------------------------------------------------------------------------

source flow/tegu_bin/setup.tcl

read_db $::env(EXTRACT_DB)

# The database carries no cut resistance, so each cut gets the kit's figure from setRC.tcl (kilohm there).
set channel [open $platform_dir/setRC.tcl]
set cuts 0
while {[gets $channel line] >= 0} {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}

# The kit has one rule set, so every corner is extracted with model 0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_CORNER) with $cuts cut resistances, [file size $::env(EXTRACT_SPEF)] bytes"
