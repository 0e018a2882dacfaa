source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND DATABASE
# The typical corner, as sign-off's power check reads it
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${channel_sram}_typ_1p20V_25C.lib \
  $sram_dir/lib/${law_sram}_typ_1p20V_25C.lib]
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(MBIST_POWER_DB)
read_sdc $::env(FUNC_SDC)
read_spef $::env(MBIST_POWER_SPEF)
set_propagated_clock [all_clocks]

set report_file $::env(MBIST_POWER_REPORT)
set solve_dir [file dirname $report_file]
proc note {line} {
  set report [open $::report_file a]
  puts $report $line
  close $report
}
close [open $report_file w]
note "DATABASE $::env(MBIST_POWER_DB)"
note "SPEF $::env(MBIST_POWER_SPEF)"

# SUPPLY
# Each rail is fed at its own pins, which lie on the bond pads of the core supply pads. The pad cells' supply
# pins join each bond pad to the pad ring, and the pad straps carry it on to the core ring.
set block [ord::get_db_block]
set rails {VDD VSS}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_pads $inst
  }
}
foreach rail $rails {
  foreach term [[$block findNet $rail] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set pad none
        foreach bond_pad $bond_pads {
          set pad_box [$bond_pad getBBox]
          if {[$pad_box xMin] <= [$box xMin] && [$pad_box xMax] >= [$box xMax]
              && [$pad_box yMin] <= [$box yMin] && [$pad_box yMax] >= [$box yMax]} {
            set pad [$bond_pad getName]
          }
        }
        note "SOURCE $rail $pad [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# PASSES
# Each dump sets every pin it names, and every dump names the same pins, so one session serves all passes.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set pad_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]]
set raise [expr {[info exists ::env(MBIST_POWER_RAISE)] ? $::env(MBIST_POWER_RAISE) : ""}]
set pass 0
foreach activity $::env(MBIST_POWER_ACTIVITY) {
  incr pass
  read_vcd -scope mbist_tb/dut $activity
  note "PASS $pass $activity"

  # A fault raises the current of every SRAM in the solves of one pass ("pass factor"). The solver adds a
  # power set by hand to the cell's own, so each SRAM is given factor - 1 times its power in the pass.
  set raised {}
  if {[lindex $raise 0] == $pass} {
    foreach inst [$block getInsts] {
      if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
        psm::set_inst_power $inst [sta::cmd_scene] [expr {([lindex $raise 1] - 1) * $power}]
        lappend raised $inst
      }
    }
    note "RAISED [llength $raised] SRAM currents [lindex $raise 1] times in the solves, a fault"
  }
  report_activity_annotation >> $report_file
  report_power -digits 6 -format json >> $report_file

  # The solver loads every cell on a rail with all of its power, but the pads draw theirs from IOVDD. Their
  # pins are set idle for the solve, and the groups are reported again so that the check sees the rest unchanged.
  set_power_activity -pins $pad_pins -density 0 -duty 0.5
  note "IDLE PADS"
  report_power -digits 6 -format json >> $report_file
  foreach cell $sram_cells {
    note "SRAM [get_full_name $cell] [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]"
  }

  foreach rail $rails {
    set stem $solve_dir/pass${pass}_$rail
    note "SOLVE $rail $stem.voltage.csv $stem.current.csv"
    utl::teeFileAppendBegin $report_file
    analyze_power_grid -net $rail -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
    utl::teeFileEnd
  }
  foreach inst $raised {
    psm::set_inst_power $inst [sta::cmd_scene] 0
  }
  note "END $pass"
}
