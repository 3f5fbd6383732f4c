# ---------------------------------------------------------------------------
# extract.tcl    One extraction corner in a session of its own
# ---------------------------------------------------------------------------

# Extraction inside a session that holds both timing corners annotated other values than the SPEF
# written from a fresh session, so each corner is extracted here alone and read back by read_spef.
set database  $::env(EXTRACT_DB)
set rc_rules  $::env(EXTRACT_RULES)
set model     $::env(EXTRACT_MODEL)
set spef      $::env(EXTRACT_SPEF)

read_db $database
set_thread_count $::env(THREADS)

define_process_corner -ext_model_index $model X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef

if {![file exists $spef] || [file size $spef] == 0} {
  error "no SPEF written to $spef"
}
puts "extract model $model of $database to $spef"
