source $::env(FLOW_DIR)/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(EM_DB)
set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
puts $out "units [$block getDefUnits]"

proc put_box {out net layer x0 y0 x1 y1} {
  if {[$layer getRoutingLevel] != 0} {
    puts $out "wire $net [$layer getName] $x0 $y0 $x1 $y1"
  }
}

# SUPPLY NETS
# Each via goes out cut by cut with its centre, and its landings as wires, since the grid solver merges
# those into the metal around them.
foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        put_box $out $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set x0 [expr {$x + [$shape xMin]}]
        set y0 [expr {$y + [$shape yMin]}]
        set x1 [expr {$x + [$shape xMax]}]
        set y1 [expr {$y + [$shape yMax]}]
        if {[$layer getRoutingLevel] == 0} {
          puts $out "cut $name [$layer getName] $x $y $x0 $y0 $x1 $y1"
        } else {
          put_box $out $name $layer $x0 $y0 $x1 $y1
        }
      }
    }
  }

  # PINS
  # The solver puts a node at the centre of every supply pin, and a cell pin can stand off its rail.
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape isVia]} {
          continue
        }
        set low [odb::new_Point [$shape xMin] [$shape yMin]]
        set high [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $low
        $transform apply $high
        put_box $out $name [$shape getTechLayer] \
          [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
          [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        put_box $out $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# CLOCK TRUNK
# From the clock pad through every buffer that drives a net of the trunk rule, up to the inputs of the branch
# buffers
set pad ""
foreach iterm [[$block findNet $core_clock_port] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ni $physical_only_cells} {
    set pad [$iterm getInst]
  }
}
set trunk_nets {}
foreach iterm [$pad getITerms] {
  if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
    lappend trunk_nets [$iterm getNet]
  }
}
for {set index 0} {$index < [llength $trunk_nets]} {incr index} {
  set net [lindex $trunk_nets $index]
  set rule [$net getNonDefaultRule]
  puts $out "trunk [$net getName] [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set port [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    puts $out "load [$net getName] [get_full_name $pin] [get_property $port capacitance]"
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getNet] getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$output getNet]
      }
    }
  }

  # ROUTED SEGMENTS AND VIAS
  # The router tapers pin access to the default width, and the decoder does not tell which paths it
  # tapered, so every segment is judged at the default width.
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        puts $out "segment [$net getName] [$layer getName] [$layer getWidth] [join $previous] [join $point]"
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set area 0
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] == 0} {
          set cut_layer [[$shape getTechLayer] getName]
          set area [expr {$area + ([$shape xMax] - [$shape xMin]) * double([$shape yMax] - [$shape yMin])}]
          incr cuts
        }
      }
      puts $out "via [$net getName] $cut_layer [$via getName] $cuts $area [join $previous]"
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
}
close $out
