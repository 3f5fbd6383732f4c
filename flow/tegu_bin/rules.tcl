# ---------------------------------------------------------------------------
# rules.tcl    Manufacturability rules made from the kit
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Padding of pin-dense cells
# ---------------------------------------------------------------------------

# Every flavour is listed, since repair may swap a padded cell to SLVT, and only masters in the database
# are padded.
set padded_masters {}
foreach file [concat $cell_lef [lmap vt $repair_flavors {
    expr {"$lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef"}}]] {
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
      set signal_pins 0
    } elseif {$name ne "" && [regexp {^\s*USE SIGNAL} $line]} {
      incr signal_pins
    } elseif {$name ne "" && [regexp "^END $name" $line]} {
      if {([regexp {^(AOI|OAI)\d} $name] && $signal_pins >= 6) || [regexp {^(FA|HA)x|^MUX4|^MX4} $name]} {
        lappend padded_masters $name
      }
      set name ""
    }
  }
  close $channel
}
set padded_masters [lmap name [lsort -unique $padded_masters] {
  expr {[[ord::get_db] findMaster $name] eq "NULL" ? [continue] : $name}
}]
if {![llength $padded_masters]} {
  error "no pin-dense cells found in $cell_lef"
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding one site each side of [llength $padded_masters] masters"

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------

# Track 0 is the first M7 track of the block's grid, counted from the die's west edge; tracks 0, 4, 8 and so on
# are kept free for the chip's routes over the block.
set block          [ord::get_db_block]
set reserved       [[ord::get_db_tech] findLayer $reserved_layer]
set reserved_grid  [$block findTrackGrid $reserved]
set die            [$block getDieArea]
set reserved_width [$reserved getWidth]
set reserved_x     {}
set track_index    0
foreach x [$reserved_grid getGridX] {
  if {$track_index % $reserved_period == 0} {
    lappend reserved_x $x
  }
  incr track_index
}

set existing 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
    incr existing
  }
}
if {$existing == 0} {
  foreach x $reserved_x {
    odb::dbObstruction_create $block $reserved \
      [expr {$x - $reserved_width / 2}] [$die yMin] [expr {$x + $reserved_width / 2}] [$die yMax]
  }
  puts "reserved [llength $reserved_x] $reserved_layer tracks"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Clock trunks stay on M5 and M6, whose wires vary less than the thin layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
