source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $thread_count

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/floorplan/olifants.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# Flops shift on the test-mode-gated enable that the clock gates already take, so that in functional mode
# test_mode holds every flop in capture and no path through a scan input is timed there.
set pad_net NULL
foreach iterm [[[$block findBTerm $scan_en_port] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_net [[$iterm getInst] findITerm p2c]
    set pad_net [$pad_net getNet]
  }
}
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set scan_enable $net
  break
}
if {$scan_enable eq "NULL"} {
  error "no clock gate shows the scan enable"
}
set from_pad 0
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $pad_net} {
        set from_pad 1
      }
    }
  }
}
if {!$from_pad} {
  error "the clock gates' enable [$scan_enable getName] is not gated from the scan_en pad"
}

# SWAP
array set twin $scan_twins
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[info exists twin($master_name)]} {
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  } elseif {[lsearch -exact [dict values $scan_twins] $master_name] >= 0 || $master_name eq "sg13g2_sdfbbp_1"} {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr kept
  }
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL"} {
    puts "plain sequential cell [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}

# REPORT
read_sdc $::env(FUNC_SDC)
stage_report $::env(STAGE_DIR)/scan.rpt [list \
  "scan flops: $swapped swapped, $kept already scan, $plain sequential cells without a scan input" \
  "scan enable net: [$scan_enable getName]" \
  "timing below is without wires and before buffering, so the reset and enable nets read far too slow"]
if {$plain > 0} {
  error "$plain sequential cells have no scan twin"
}

write_db $::env(STAGE_DIR)/olifants.odb
write_def $::env(STAGE_DIR)/olifants.def
