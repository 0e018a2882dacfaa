source $::env(FLOW_DIR)/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(STAGE_DIR)/olifants.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mode $::env(CHECK_MODE)
set failures {}
set report [open $::env(STAGE_DIR)/checks_$mode.rpt w]

proc verdict {name problems} {
  global report failures
  if {[llength $problems] == 0} {
    puts $report "PASS $name"
  } else {
    puts $report "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts $report "  $problem"
    }
    lappend failures $name
  }
}

# CONSTRAINTS
with_output_to_variable sdc_log {
  read_sdc $::env(CHECK_SDC)
}
verdict "constraints of $mode match the design" [regexp -all -inline -line {^.*WARNING.*$} $sdc_log]

# A port that is the source of a clock (the forwarded out_clk) is timed as that clock, not as data.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set problems {}
foreach check {-unconstrained_endpoints -no_clock -generated_clocks -loops} {
  with_output_to_variable setup_log {
    check_setup -verbose $check
  }
  foreach line [split $setup_log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    if {$check eq "-unconstrained_endpoints" && $name in $clock_ports} {
      continue
    }
    lappend problems "[string range $check 1 end]: $name"
  }
}
verdict "every endpoint of $mode is constrained" $problems

if {$mode eq "func"} {
  # MACROS
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    set expected [expr {[$master getName] eq $channel_sram ? $channel_orientation : $law_orientation}]
    if {[$inst getOrient] ne $expected} {
      lappend problems "$name is turned [$inst getOrient], not $expected"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  set expected_macros [expr {8 + [llength $law_order]}]
  if {[llength $macros] != $expected_macros} {
    lappend problems "[llength $macros] macros, not $expected_macros"
  }
  verdict "macros are legal" $problems

  # SUPPLY
  set problems {}
  foreach net {VDD VSS} {
    # Cells stand off the rows until detailed placement, so the grid is judged as at the floorplan.
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend problems "$net: $message"
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  verdict "every supply pin is on a connected grid" $problems
}

close $report
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
