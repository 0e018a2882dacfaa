source $::env(FLOW_DIR)/settings.tcl

read_db $::env(ODB_IN)
set block [ord::get_db_block]

# VIEWS
write_def $::env(DEF_OUT)
write_verilog -remove_cells $physical_only_cells $::env(NETLIST_OUT)

# CLOCK NET VIAS
# One line per via of every clock net, with its cut boxes as the database holds them
set out [open $::env(VIAS_OUT) w]
puts $out "net\tvia\tx\ty\tcut_layer\tcuts"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    set cuts 0
    set cut_layer ""
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        incr cuts
        set cut_layer [[$box getTechLayer] getName]
      }
    }
    puts $out "[$net getName]\t[$via getName]\t$x\t$y\t$cut_layer\t$cuts"
  }
}
close $out
