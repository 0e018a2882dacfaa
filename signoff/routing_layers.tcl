source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(ROUTING_DEF)
set block [ord::get_db_block]

# SIGNAL WIRES
# Every routed signal net is read, so a database without wires fails instead of passing empty.
set routed 0
set problems {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {[string match TopMetal* $layer]} {
      lappend problems "[$net getName] is routed on $layer"
      break
    }
  }
}

# VERDICT
if {$routed == 0} {
  puts "FAIL routing layers: no routed signal net in $::env(ROUTING_DEF)"
  exit 1
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  puts "FAIL routing layers: [llength $problems] of $routed routed signal nets leave Metal1 to Metal5"
  exit 1
}
puts "PASS routing layers: $routed routed signal nets stay on Metal1 to Metal5"
