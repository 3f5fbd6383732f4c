# ---------------------------------------------------------------------------
# save_image.tcl    Layout picture of a database, run under the GUI
# ---------------------------------------------------------------------------

read_db $::env(IMAGE_DB)

# Supply straps hide the cells at this size, so only the rails and pins are left on.
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# The GUI stays open after an error, so the picture is taken under catch and the session always ends.
if {[catch {save_image -width 900 $::env(IMAGE_FILE)} message]} {
  puts "save_image: $message"
  exit 1
}
exit
