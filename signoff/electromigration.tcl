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

# CLOCK NETS
# Every clock is followed from its source through buffers, inverters, clock gates and mux data inputs to
# its sinks. A load that fits none of these stops the dump, so that no branch goes unmeasured.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc clock_load_kind {iterm generated} {
  global clock_gate_cell
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set cell [lindex [get_lib_cells */$master] 0]
  set port [lindex [get_lib_pins */$master/$pin] 0]
  if {$cell eq "" || $port eq ""} {
    return unknown
  }
  if {[get_property $cell is_memory]} {
    return [expr {[get_property $port is_clock] ? "memory" : "unknown"}]
  }
  if {[get_property $port is_register_clock]} {
    return register
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  if {$master eq $clock_gate_cell && $pin eq "CLK"} {
    return gate
  }
  if {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
    return mux
  }
  if {[string match sg13g2_IOPad* $master] && [$iterm getIoType] eq "INPUT"} {
    return pad
  }
  # The forwarded clock leaves its divider as data, so it also reaches the divider's own feedback and the
  # scan input of the next flop.
  if {$generated} {
    foreach other [get_lib_pins */$master/*] {
      if {[get_property $other is_register_clock]} {
        return data
      }
    }
  }
  return unknown
}

proc pad_of {block port} {
  global physical_only_cells
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $physical_only_cells} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# SOURCES
# A generated clock starts at the register whose output reaches its port through buffers alone.
set sources {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set pad [pad_of $block $port]
  if {[get_property $clock is_generated]} {
    set net ""
    foreach iterm [$pad getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    while {$net ne ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "no driver of [$net getName] on the way back from $port"
      }
      set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            set net [$iterm getNet]
          }
        }
        continue
      }
      set register 0
      foreach lib_pin [get_lib_pins */[[$driver getMaster] getName]/*] {
        set register [expr {$register || [get_property $lib_pin is_register_clock]}]
      }
      if {!$register} {
        error "[$driver getName] drives $port but is neither a buffer nor a register"
      }
      lappend sources $name 1 [output_nets $driver]
      set net ""
    }
  } else {
    lappend sources $name 0 [output_nets $pad]
  }
}

# TRAVERSAL
set clock_of [dict create]
foreach {name generated starts} $sources {
  set queue $starts
  set seen [dict create]
  foreach net $starts {
    dict set seen [$net getName] 1
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    dict lappend clock_of [$net getName] $name
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set kind [clock_load_kind $iterm $generated]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$kind eq "unknown"} {
        error "clock $name: load $pin_name ([[[$iterm getInst] getMaster] getName]) on [$net getName] cannot be classified"
      }
      if {$kind in {buffer gate mux}} {
        foreach next [output_nets [$iterm getInst]] {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  puts $out "found $name [llength $queue]"
}

# Every net that the router built as a clock net must have been reached.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0 && ![dict exists $clock_of [$net getName]]} {
    error "clock net [$net getName] is reached from no clock source"
  }
}

# Clocks that case analysis stops in functional mode, such as the core clock behind the ADC clock mux,
# are left out where the timer puts another clock on the net.
proc clock_names {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
      }
    }
  }
  return {}
}

# TRUNK
# From the core clock pad through every buffer that drives a net of the trunk rule, up to the inputs of the
# branch buffers
set trunk [dict create]
set trunk_nets [output_nets [pad_of $block $core_clock_port]]
for {set index 0} {$index < [llength $trunk_nets]} {incr index} {
  set net [lindex $trunk_nets $index]
  dict set trunk [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    foreach next [output_nets [$iterm getInst]] {
      if {[$next getNonDefaultRule] ne "NULL" && ![dict exists $trunk [$next getName]]} {
        lappend trunk_nets $next
      }
    }
  }
}

# PINS, SEGMENTS AND VIAS
# The router tapers pin access to the default width, and the decoder does not tell which paths it
# tapered, so every segment is judged at the default width.
set capacitance [dict create]
dict for {name clocks} $clock_of {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set timed [clock_names $net]
  set functional {}
  foreach clock [lsort -unique $clocks] {
    if {$clock in $timed} {
      lappend functional $clock
    }
  }
  if {$functional eq ""} {
    set functional [lsort -unique $clocks]
  }
  puts $out "net $name [join $functional ,] [dict exists $trunk $name] [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set pin_name "[$inst getName]/$pin"
    if {[$iterm getIoType] eq "OUTPUT"} {
      puts $out "driver $name $pin_name"
    } else {
      if {![dict exists $capacitance $master/$pin]} {
        dict set capacitance $master/$pin [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
      }
      puts $out "load $name $pin_name [dict get $capacitance $master/$pin]"
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] == 0} {
          continue
        }
        set low [odb::new_Point [$shape xMin] [$shape yMin]]
        set high [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $low
        $transform apply $high
        puts $out "pin $name $pin_name [[$shape getTechLayer] getName] \
          [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
          [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]"
      }
    }
  }

  if {[$net getWire] eq "NULL"} {
    continue
  }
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
        puts $out "segment $name [$layer getName] [$layer getWidth] [join $previous] [join $point]"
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
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      puts $out "via $name $cut_layer [$via getName] $cuts $area [join $previous] $bottom $top"
      set layer [expr {[$layer getName] eq $bottom ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
}

# The periods of generated clocks are known once the timer has searched.
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] [get_property $clock period]"
}

close $out
