# ---------------------------------------------------------------------------
# dump_wires.tcl    Trunk net wires as a replayable text file
# ---------------------------------------------------------------------------

read_db $::env(PROBE_DB)
set block [ord::get_db_block]

set names {}
set channel [open $::env(TRUNK_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  lappend names $name
}
close $channel

# One line per decoder step; each point and via carries its junction id, so that branches can be rebuilt.
set output [open $::env(PROBE_OUT) w]
set decoder [odb::dbWireDecoder]
foreach name $names {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $output "net $name none"
    continue
  }
  puts $output "net $name"

  # The decoder gives no offsets for a patch, so they are read from the wire's own data, in order.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        puts $output "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_JUNCTION {
        puts $output "branch [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]"
      } \
      $odb::dbWireDecoder_SHORT {
        puts $output "branch [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]"
      } \
      $odb::dbWireDecoder_POINT {
        puts $output "point [$decoder getJunctionId] [join [$decoder getPoint] { }]"
      } \
      $odb::dbWireDecoder_POINT_EXT {
        puts $output "pointext [$decoder getJunctionId] [join [$decoder getPoint_ext] { }]"
      } \
      $odb::dbWireDecoder_VIA {
        puts $output "via [$decoder getJunctionId] [[$decoder getVia] getName]"
      } \
      $odb::dbWireDecoder_TECH_VIA {
        puts $output "techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]"
      } \
      $odb::dbWireDecoder_RECT {
        set patches [lassign $patches offsets]
        puts $output "rect [join $offsets { }]"
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        puts $output "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
      } \
      $odb::dbWireDecoder_VWIRE {
        error "virtual wire in $name"
      }
  }
}
close $output
puts "wires of [llength $names] trunk nets written"
