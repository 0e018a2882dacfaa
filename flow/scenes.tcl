# Both modes at both corners, so that repair also sees the shift paths that functional mode leaves untimed
proc read_modes {} {
  foreach mode {func shift} {
    read_sdc -mode $mode $::env([string toupper $mode]_SDC)
  }
}

proc define_scenes {} {
  global slow_libs fast_libs
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set_mode func
}

proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# The forwarded clock's latency mixes the corners when several are loaded, so hold repair would pad the link
# outputs against a clock edge that no single corner has. Every net from a pad register through its
# buffers to the pad is held as it is, and the link is judged one corner at a time.
proc hold_link_nets {pattern} {
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if {![[$pad getMaster] isPad]} {
        continue
      }
      set net [[$pad findITerm c2p] getNet]
      while {$net ne "NULL"} {
        lappend held [$net getName]
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  set_dont_touch [get_nets $held]
  return $held
}
