# ---------------------------------------------------------------------------
# write_def.tcl    DEF of a database for pictures and hand-off
# ---------------------------------------------------------------------------

read_db $::env(IMAGE_DB)
write_def $::env(IMAGE_DEF)
