source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scenes.tcl
set_thread_count $route_threads

# DESIGN
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final/olifants.odb
set ::clock_tree_built 1
read_modes
define_scenes
propagate_clocks
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set link_nets [hold_link_nets $link_output_pattern]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SLACK BEFORE
# Release 1.0 as extracted, in all four scenes
read_spef $::env(BUILD_DIR)/final/olifants.spef
proc worst {kind} {
  return [expr {1e9 * [sta::worst_slack_cmd $kind]}]
}

# The forwarded clock mixes the corners in a session that holds several, so its hold is left to the timing
# report, which takes one corner at a time.
proc worst_hold {} {
  set worst 1e9
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "out_clk"} {
      continue
    }
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay min -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}
set setup_before [worst max]
set hold_before [worst_hold]

# RELEASE 1.0 STATE
set original {}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set original [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}
remove_fillers

global_route -start_incremental

# Nets whose pins change lose their wires before the router runs.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "mask eco: no instance $name"
  }
  return $inst
}

# NEW CELLS
source $::env(ECO_DATA)
set new_cells {}
foreach flop $eco_new_flops {
  lassign $flop name master
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach cell $eco_cells {
  lassign $cell name master
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "mask eco: no master $master"
  }
  lappend new_cells [odb::dbInst_create $block $master_object $name]
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

# A leaf is the net on an instance's pin, made if the pin has none (an unread output).
set ties 0
proc eco_target {kind args} {
  global block
  switch $kind {
    net {
      return [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_mask_leaf_[incr ::leaf_nets]"]
      }
      return [$iterm getNet]
    }
    tie {
      set master [lindex $args 0]
      set pin [expr {$master eq [lindex $::tie_high 0] ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]
      set tie [odb::dbInst_create $block [$::db findMaster $master] "eco_mask_tie_[incr ::ties]"]
      lappend ::new_cells $tie
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
}
set leaf_nets 0
foreach connection $eco_connections {
  lassign $connection name pin kind
  set net [eco_target $kind {*}[lrange $connection 3 end]]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# D PINS
set old_d_nets {}
foreach move $eco_d_pins {
  lassign $move name kind
  set iterm [[find_inst $name] findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_d_nets [$old getName]
    touch $old
  }
  set net [eco_target $kind {*}[lrange $move 2 end]]
  $iterm connect $net
  touch $net
}

# SWEEP
# 1.0 logic behind the old D nets that now drives nothing is taken out, one level after the other.
set removed {}
set queue $old_d_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [sink_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master isPad] || [$master isSequential]
      || [$master getName] eq $clock_gate_cell || ![dict exists $original [$inst getName]]} {
    continue
  }
  set outputs_free 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
      set outputs_free 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {!$outputs_free} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
}

# PLACEMENT TARGETS
# A cone cell goes to the middle of the registers that it feeds, as synthesis meant its logic to sit beside
# them, so only the leaf nets run long. A new flop goes to the middle of the 1.0 registers behind its loads,
# and the cells that only feed new flops follow those.
set eco_names {}
foreach inst $new_cells {
  dict set eco_names [$inst getName] 1
}
set endpoints {}
proc mark_cone {net register} {
  global endpoints eco_names
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $eco_names [$inst getName]]} {
      continue
    }
    dict lappend endpoints [$inst getName] $register
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}
foreach move $eco_d_pins {
  set register [find_inst [lindex $move 0]]
  mark_cone [[$register findITerm D] getNet] [$register getName]
}

proc average {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}
set position {}
foreach flop $eco_new_flops {
  set name [lindex $flop 0]
  set points {}
  foreach register [dict get $endpoints $name] {
    if {[dict exists $original $register]} {
      lappend points [center [find_inst $register]]
    }
  }
  if {![llength $points]} {
    error "mask eco: $name feeds no register of release 1.0"
  }
  dict set position $name [average $points]
}
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $position $name]} {
    continue
  }
  if {![dict exists $endpoints $name]} {
    error "mask eco: $name feeds no register"
  }
  set points {}
  foreach register [lsort -unique [dict get $endpoints $name]] {
    if {[dict exists $position $register]} {
      lappend points [dict get $position $register]
    } else {
      lappend points [center [find_inst $register]]
    }
  }
  dict set position $name [average $points]
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# TREE NETS
# A clock, reset or scan enable net of a new flop is one of the nets of the buffer tree that its peers sit on.
# Repair left inverter pairs in some of these trees, so each net carries its parity from the root.
proc tree_root {net} {
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $parity]
    }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets {}
  set level [list $root 0]
  while {[llength $level]} {
    set next {}
    foreach {net parity} $level {
      lappend nets $net $parity
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet] [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
            }
          }
        }
      }
    }
    set level $next
  }
  return $nets
}

# The nearest net of the tree that drives the same kind of pin and has room for one more sink, or else a copy
# of the nearest such net's buffer on the same parent net.
set fanout_limit 8
set reach [expr {150 * $dbu}]
set tree_buffers {}
proc join_tree {iterm peers pin kind} {
  global fanout_limit reach tree_buffers block
  set inst [$iterm getInst]
  lassign [center $inst] x y
  set roots {}
  foreach peer $peers {
    set net [[[find_inst $peer] findITerm $pin] getNet]
    lassign [tree_root $net] root parity
    dict set roots [$root getName] $parity
  }
  if {[dict size $roots] != 1} {
    error "mask eco: the $pin peers of [$inst getName] sit on [dict size $roots] trees ([dict keys $roots])"
  }
  set polarity [lindex [dict values $roots] 0]
  set ranked {}
  foreach {net parity} [tree_nets [$block findNet [lindex [dict keys $roots] 0]]] {
    if {$parity != $polarity} {
      continue
    }
    set nearest 1e12
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq $pin && [$sink getInst] ne $inst} {
        lassign [center [$sink getInst]] sink_x sink_y
        set nearest [expr {min($nearest, abs($sink_x - $x) + abs($sink_y - $y))}]
      }
    }
    if {$nearest < 1e12} {
      lappend ranked [list $nearest $net]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach entry $ranked {
    lassign $entry distance net
    if {$distance > $reach} {
      break
    }
    if {[sink_count $net] < $fanout_limit} {
      $iterm connect $net
      touch $net
      return [list [$net getName] joined]
    }
  }
  # A clock pin takes a copy of a leaf buffer, so that it keeps the level of its neighbours. Reset and
  # scan enable may hang a copy further up, where a net has room.
  set levels [expr {$kind eq "clock" ? 1 : 8}]
  set parent NULL
  foreach entry [lrange $ranked 0 19] {
    set net [lindex $entry 1]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {[sink_count $net] < $fanout_limit} {
        set parent $net
        break
      }
    }
    if {$parent ne "NULL"} {
      break
    }
  }
  # Every level near by is full: the nearest net of the tree that has room drives the copy.
  if {$parent eq "NULL" && $kind ne "clock"} {
    set best 1e12
    foreach {net parity} [tree_nets [$block findNet [lindex [dict keys $roots] 0]]] {
      set source [driver_of $net]
      if {$parity != $polarity || $source eq "NULL" || [sink_count $net] >= $fanout_limit} {
        continue
      }
      lassign [center [$source getInst]] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set parent $net
      }
    }
    set driver NULL
  }
  if {$parent eq "NULL"} {
    error "mask eco: no net of the $kind tree near [$inst getName] has room"
  }
  set master [expr {$driver eq "NULL" ? [$::db findMaster sg13g2_buf_2] : [[$driver getInst] getMaster]}]
  set buffer [odb::dbInst_create $block $master "eco_mask_${kind}_[llength $tree_buffers]"]
  set output [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $output
  $iterm connect $output
  if {[$parent getSigType] eq "CLOCK"} {
    $output setSigType CLOCK
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend tree_buffers $buffer
  lappend ::new_cells $buffer
  touch $parent
  touch $output
  return [list [$output getName] "new [[$buffer getMaster] getName] on [$parent getName]"]
}

# CLOCK AND RESET
set tree_lines {}
foreach flop $eco_new_flops {
  lassign $flop name master clock_peers reset_peers
  set inst [find_inst $name]
  lassign [join_tree [$inst findITerm CLK] $clock_peers CLK clock] net how
  lappend tree_lines "$name: clock $net ($how)"
  lassign [join_tree [$inst findITerm RESET_B] $reset_peers RESET_B reset] net how
  lappend tree_lines "$name: reset $net ($how)"
}

# SCAN
# Each new flop follows the nearest rising-edge core flop of the chains, so every chain stays on one tree
# between its lockup latches. The chain tail drives the scan output and is never a neighbour.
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
foreach iterm [[[$block findBTerm $core_clock_port] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set core_root [[$iterm getInst] getName]
  }
}

set chain_file [open $::env(BUILD_DIR)/global/scan_chains.txt]
set chains {}
set heads {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)} $line -> chain length input tail]} {
    lappend heads [list $chain $input $tail]
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    lset chains end end+1 [string trim $line]
  }
}
close $chain_file

set candidates {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach name [lrange [lindex $chains $chain] 0 end-1] {
    set inst [find_inst $name]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[clock_source $inst] eq [list $core_root 0]} {
      lappend candidates [list $name $chain]
    }
  }
}

set scan_lines {}
foreach flop $eco_new_flops {
  set name [lindex $flop 0]
  set inst [find_inst $name]
  lassign [center $inst] x y
  set best 1e12
  foreach candidate $candidates {
    lassign [center [find_inst [lindex $candidate 0]]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      lassign $candidate neighbour chain
    }
  }
  set members [lindex $chains $chain]
  set index [lsearch -exact $members $neighbour]
  set next [find_inst [lindex $members [expr {$index + 1}]]]
  set next_input [$next findITerm [expr {[[$next getMaster] findMTerm SCD] ne "NULL" ? "SCD" : "D"}]]
  set shift_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SCD] connect $shift_net
  touch $shift_net
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_mask_scan_[llength $scan_lines]"]
  }
  $next_input connect [$output getNet]
  touch [$output getNet]
  lset chains $chain [linsert $members [expr {$index + 1}] $name]
  lassign [join_tree [$inst findITerm SCE] [list $neighbour] SCE enable] net how
  lappend scan_lines [format "%s: chain %d after %s (%.1f um), enable %s (%s)" $name $chain $neighbour \
    [expr {$best / double($dbu)}] $net $how]
}

file mkdir $::env(STAGE_DIR)
set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
set chain_lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $heads $chain] number input tail
  set members [lindex $chains $chain]
  puts $chain_file "chain $number [llength $members] $input $tail"
  foreach name $members {
    puts $chain_file "  $name"
  }
  lappend chain_lengths [llength $members]
}
close $chain_file

# SUPPLIES
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# LEGALIZATION
# Every cell placed before is locked, so only the cells added since find sites.
proc moved_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name]} {
      lassign [dict get $::original $name] location orient status master
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        lappend moved $name
      }
    }
  }
  return $moved
}
proc legalize {movable} {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set status {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
  check_placement
  set moved [moved_cells]
  if {[llength $moved]} {
    error "mask eco: [llength $moved] cells of release 1.0 moved, first [lindex $moved 0]"
  }
}
legalize $new_cells

# SPARE CELLS
set spare_file $::env(FLOW_DIR)/spare_cells.tcl
set spares_wanted [expr {[info exists ::env(ECO_SPARES)] ? $::env(ECO_SPARES) : [file exists $spare_file]}]
set spare_lines {}
set spare_count 0
if {$spares_wanted} {
  source $spare_file
  set before [llength [$block getInsts]]
  foreach net [spare_cells::place_groups] {
    touch $net
  }
  set spare_count [expr {[llength [$block getInsts]] - $before}]
  set spare_lines $spare_cells::report
  check_placement
}

# ROUTING
proc reroute {} {
  global route_bottom_layer route_top_layer route_iterations
  dict for {name flag} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
}
set rerouted [dict size $touched]
reroute

# REPAIR
# Only the new cells and the nets that the ECO touched may change: every 1.0 cell and every other net is
# dont_touch while the design rules and hold are repaired.
estimate_parasitics -global_routing
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set touched {}
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
global_route -start_incremental
repair_design -cap_margin $eco_rule_margin -slew_margin $eco_rule_margin
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : $eco_hold_target}]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $target -skip_pin_swap
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend repair_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set repair_count [llength $repair_cells]
if {$repair_count > 0} {
  legalize $repair_cells
  set rerouted [expr {$rerouted + [dict size $touched]}]
  reroute
} else {
  global_route -end_incremental
}

# ANTENNAS
with_output_to_variable antenna_log {
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
set antenna_nets "unknown"
regexp -line {Found (\d+) net violations} $antenna_log -> antenna_nets

# FILLERS
# The 1.0 fillers come back where no new cell stands, under their own names, and the gaps left get new ones.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fillers_removed {}
set fillers_kept 0
foreach filler $fillers {
  lassign $filler name master location orient
  set master_object [$db findMaster $master]
  lassign $location x y
  set right [expr {$x + [$master_object getWidth]}]
  set blocked 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set blocked 1
        break
      }
    }
  }
  if {$blocked} {
    lappend fillers_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fillers_kept
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fillers_added [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement
set moved [moved_cells]

# ROUTER CHECKS
set drc_count 0
if {[file exists $::env(STAGE_DIR)/eco_drc.rpt]} {
  set drc_file [open $::env(STAGE_DIR)/eco_drc.rpt]
  set text [read $drc_file]
  close $drc_file
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  if {$drc_count == 0 && [string trim $text] ne ""} {
    set drc_count "unparsed"
  }
} else {
  set drc_count "unknown"
}

# FANOUT OF THE NEW NETS
set fanout_worst 0
set fanout_over {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set sinks [sink_count $net]
    set fanout_worst [expr {max($fanout_worst, $sinks)}]
    if {$sinks > $fanout_limit && [$net getName] ni $fanout_over} {
      lappend fanout_over [$net getName]
    }
  }
}

# TIMING AFTER
estimate_parasitics -global_routing
set setup_after [worst max]
set hold_after [worst_hold]

# REPORT
set new_flop_names [lmap flop $eco_new_flops {lindex $flop 0}]
set lines [list \
  "mask ECO on the release 1.0 final database" \
  "new cells: [llength $eco_cells] cone cells, [llength $eco_new_flops] flops, [llength $tree_buffers] tree buffers, $ties ties, $spare_count spare cells, $repair_count repair cells" \
  "removed cells: [llength $removed] 1.0 cone cells" \
  "new flops: [join $new_flop_names { }]" \
  "nets rerouted: $rerouted" \
  "1.0 cells moved or resized: [llength $moved]" \
  "fillers: [llength $fillers_removed] of [llength $fillers] taken out, $fillers_added new ones in the gaps" \
  "chain lengths: [join $chain_lengths { }]" \
  "router DRC violations: $drc_count" \
  "antenna violations: $antenna_nets nets" \
  "largest fanout on a net of a new cell: $fanout_worst, over $fanout_limit: [llength $fanout_over]" \
  [format "before (1.0 extracted): setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before] \
  [format "after (estimated from global routes): setup WNS %.3f ns, hold WNS %.3f ns" $setup_after $hold_after]]
lappend lines "" "CLOCK AND RESET" {*}$tree_lines "" "SCAN" {*}$scan_lines
if {[llength $spare_lines]} {
  lappend lines "" "SPARE GROUPS" {*}$spare_lines
}
lappend lines "" "REMOVED CELLS"
foreach cell $removed {
  lappend lines "  [join $cell { }]"
}
lappend lines "" "FILLERS TAKEN OUT"
foreach name $fillers_removed {
  lappend lines "  $name"
}
lappend lines ""
stage_report $::env(STAGE_DIR)/eco.rpt $lines

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
write_verilog -remove_cells $physical_only_cells $::env(STAGE_DIR)/olifants.v

if {[llength $moved]} {
  error "mask eco: [llength $moved] cells of release 1.0 moved"
}
if {$drc_count ne "0" || $antenna_nets ne "0" || [llength $fanout_over]} {
  error "mask eco: $drc_count router DRC violations, $antenna_nets antenna nets, [llength $fanout_over] nets over the fanout limit"
}
