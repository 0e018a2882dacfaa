set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK OF EACH FLOP
# Walk back from the clock pin through buffers, inverters and clock gates to the clock root, counting inversions.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {$master_name eq $::clock_gate_cell} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list [$cell getName] [expr {$inversions % 2}]]
    }
  }
}

# The pad cell whose bond pin carries a port
proc port_pad {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad carries $port"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through columns of a fixed width, up one and down the next, from west to east.
proc serpentine {flops column} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set index [expr {int($x / $column)}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [location $flop] 0] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc output_net {flop pin} {
  global block
  set iterm [$flop findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$flop getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# ENDS
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_inputs [[[port_pad [format $scan_in_port $chain]] findITerm p2c] getNet]
  set net [[[port_pad [format $scan_out_port $chain]] findITerm c2p] getNet]
  set driver [driver_of $net]
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set tail [$driver getInst]
  if {[[$tail getMaster] findMTerm SCD] eq "NULL"} {
    error "out_data\[$chain\] is not driven by a register"
  }
  lappend scan_outputs $tail
  set is_tail([$tail getName]) 1
}

# FLOP CLASSES
set core_root [[port_pad $core_clock_port] getName]
set adc_root NULL
foreach inst [$block getInsts] {
  if {[regexp $adc_clock_mux_pattern [string map {\\ ""} [$inst getName]]]} {
    set adc_root [$inst getName]
  }
}
set falling_adc {}
set falling_core {}
set rising_adc {}
set rising_core {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} {
    continue
  }
  if {[info exists is_tail([$inst getName])]} {
    continue
  }
  lassign [clock_source $inst] root inverted
  if {$root eq $core_root} {
    set tree core
  } elseif {$root eq $adc_root} {
    set tree adc
  } else {
    error "[$inst getName] is clocked from $root, on neither clock tree"
  }
  lappend [expr {$inverted ? "falling_$tree" : "rising_$tree"}] $inst
  set is_falling([$inst getName]) $inverted
}

# CHAIN CONTENTS
# The ADC-domain flops fill every chain but the last, ahead of one lockup latch onto the core tree. The last
# chain takes the core's falling-edge flops at its head, so that no chain meets a falling edge after a rising one.
set adc_chains [expr {$scan_chains - 1}]
set total [expr {[llength $falling_adc] + [llength $rising_adc] + [llength $falling_core] + [llength $rising_core] + $scan_chains}]
set length [expr {int(ceil(($total + $adc_chains) / double($scan_chains)))}]

# Falling and rising ADC flops are each cut west to east into one share a chain.
proc share {flops chain chains} {
  set first [expr {int(round($chain * [llength $flops] / double($chains)))}]
  set last [expr {int(round(($chain + 1) * [llength $flops] / double($chains))) - 1}]
  return [lrange $flops $first $last]
}

set falling_sorted [by_x $falling_adc]
set rising_sorted [by_x $rising_adc]
set heads {}
for {set chain 0} {$chain < $adc_chains} {incr chain} {
  lappend heads [concat [share $falling_sorted $chain $adc_chains] [share $rising_sorted $chain $adc_chains]]
}
lappend heads [by_x $falling_core]

set core_sorted [by_x $rising_core]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [lindex $heads $chain]
  set room [expr {$length - [llength $head] - 1 - ($chain < $adc_chains ? 1 : 0)}]
  if {$chain == $scan_chains - 1} {
    set room [expr {[llength $core_sorted] - $start}]
  }
  set body [lrange $core_sorted $start [expr {$start + $room - 1}]]
  set start [expr {$start + $room}]
  lappend chains [list $head [serpentine $body [expr {round($scan_column * $dbu)}]] [lindex $scan_outputs $chain]]
}

# STITCH
set tie_master [$db findMaster [lindex $tie_high 0]]
set latch_master [$db findMaster $lockup_latch]
set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] head body tail
  set previous [lindex $scan_inputs $chain]
  set elements {}
  foreach flop $head {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    lappend elements [$flop getName]
  }
  if {[llength $head] > 0 && $chain < $adc_chains} {
    set last [lindex $head end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
    lassign [location $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
    [$tie findITerm [lindex $tie_high 1]] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$latch findITerm Q] connect $previous
    lappend elements [$latch getName]
  }
  foreach flop [concat $body [list $tail]] {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    lappend elements [$flop getName]
  }
  puts $chain_file "chain $chain [llength $elements] [[lindex $scan_inputs $chain] getName] [$tail getName]"
  foreach name $elements {
    puts $chain_file "  $name"
  }
  lappend lengths [llength $elements]
}
close $chain_file
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double([expr [join $lengths +]]) / $scan_chains}]
set scan_summary [format "scan chains: %s elements, spread %.1f %% of the mean; flops on the ADC tree %d falling and %d rising, on the core tree %d falling and %d rising" \
  [join $lengths " "] [expr {100.0 * ($longest - $shortest) / $mean}] \
  [llength $falling_adc] [llength $rising_adc] [llength $falling_core] [llength $rising_core]]
if {$longest - $shortest > $scan_balance * $mean} {
  error $scan_summary
}
