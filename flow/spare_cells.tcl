namespace eval spare_cells {
  # GROUP CONTENTS
  # Kind, master and count. The flop is the scan twin of the plain flop that synthesis uses.
  variable contents {
    flop  scan           2
    nand2 sg13g2_nand2_1 4
    nor2  sg13g2_nor2_1  4
    inv   sg13g2_inv_1   4
    mux2  sg13g2_mux2_1  2
    buf   sg13g2_buf_2   4
  }
  variable tied_high {RESET_B}       ;# every other input is tied low
  variable tie_fanout 8
  variable search_limit 150.0        ;# um from the target point

  # GROUP SITES
  # The span of each unit along x is cut into equal parts, and one group aims at the centre of each part,
  # at the median height of the unit's cells there.
  variable sites {
    slice0  {^u_core\.g_slice\[0\]\.}                  2
    slice1  {^u_core\.g_slice\[1\]\.}                  2
    slice2  {^u_core\.g_slice\[2\]\.}                  2
    slice3  {^u_core\.g_slice\[3\]\.}                  2
    slice4  {^u_core\.g_slice\[4\]\.}                  2
    slice5  {^u_core\.g_slice\[5\]\.}                  2
    slice6  {^u_core\.g_slice\[6\]\.}                  2
    slice7  {^u_core\.g_slice\[7\]\.}                  2
    control {^u_core\.(u_spi_regs|u_firing_ctrl)\.}    5
    link    {^u_core\.u_out_link\.}                    3
  }

  variable rows
  variable report {}

  proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
  }

  proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
  }

  # FREE SITES
  # One record per row: bottom, top, origin x, site width, orientation and a flat list of free site ranges.
  proc free_sites {block} {
    variable rows
    set rows {}
    set row_at {}
    foreach row [$block getRows] {
      set origin [$row getOrigin]
      set site [$row getSite]
      set bottom [lindex $origin 1]
      dict lappend row_at $bottom [llength $rows]
      lappend rows [list $bottom [expr {$bottom + [$site getHeight]}] [lindex $origin 0] [$site getWidth] \
        [$row getOrient] [$row getSiteCount] {}]
    }

    set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set taken [lrepeat [llength $rows] {}]
    set obstacles {}
    foreach blockage [$block getBlockages] {
      lappend obstacles [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set box [$inst getBBox]
      if {[[$inst getMaster] isCore] && [dict exists $row_at [$box yMin]]} {
        set y [$box yMin]
        while {[dict exists $row_at $y] && $y < [$box yMax]} {
          foreach index [dict get $row_at $y] {
            lset taken $index end+1 [list [$box xMin] [$box xMax]]
          }
          set y [lindex $rows [lindex [dict get $row_at $y] 0] 1]
        }
      } else {
        lappend obstacles $box
      }
    }

    # A spare stands on no Metal1 wire or Via1 of a routed net, so that the router need not move old wires
    # off its pins. The margin is the Metal1 spacing.
    set metal1 [[[ord::get_db] getTech] findLayer Metal1]
    set margin [$metal1 getSpacing]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set wires {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set on_metal1 [expr {[[$shape getTechVia] getBottomLayer] eq $metal1}]
        } else {
          set on_metal1 [expr {[$shape getTechLayer] eq $metal1}]
        }
        if {$on_metal1} {
          lappend wires [list [expr {[$shape xMin] - $margin}] [$shape yMin] [expr {[$shape xMax] + $margin}] [$shape yMax]]
        }
      }
    }
    foreach wire $wires {
      lassign $wire left low right high
      set y [expr {$low - ($low - [lindex $rows 0 0]) % $row_height}]
      while {$y < $high} {
        if {[dict exists $row_at $y]} {
          foreach index [dict get $row_at $y] {
            lset taken $index end+1 [list $left $right]
          }
        }
        incr y $row_height
      }
    }

    set index 0
    foreach record $rows {
      lassign $record bottom top x0
      foreach box $obstacles {
        if {[$box yMin] < $top && [$box yMax] > $bottom} {
          lset taken $index end+1 [list [$box xMin] [$box xMax]]
        }
      }
      incr index
    }

    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] bottom top x0 width orient count
      set free {}
      set start 0
      foreach span [lsort -integer -index 0 [lindex $taken $index]] {
        lassign $span left right
        set first [expr {int(floor(($left - $x0) / double($width)))}]
        set last [expr {int(ceil(($right - $x0) / double($width)))}]
        if {$first > $start} {
          lappend free [list $start [expr {min($first, $count)}]]
        }
        set start [expr {max($start, $last)}]
      }
      if {$start < $count} {
        lappend free [list $start $count]
      }
      lset rows $index 6 $free
    }
  }

  # NEAREST FREE PLACE
  # Rows are searched outward from the target, and the search stops once a row is farther away than the
  # best place found.
  proc place_near {inst target_x target_y limit} {
    variable rows
    set master [$inst getMaster]
    set best {}
    set best_cost $limit
    set order {}
    set index 0
    foreach record $rows {
      lappend order [list [expr {abs(([lindex $record 0] + [lindex $record 1]) / 2.0 - $target_y)}] $index]
      incr index
    }
    foreach entry [lsort -real -index 0 $order] {
      lassign $entry distance_y index
      if {$distance_y >= $best_cost} {
        break
      }
      lassign [lindex $rows $index] bottom top x0 width orient count free
      set sites [expr {[$master getWidth] / $width}]
      set wanted [expr {int(round(($target_x - $x0) / double($width) - $sites / 2.0))}]
      set slot 0
      foreach span $free {
        lassign $span start end
        if {$end - $start >= $sites} {
          set site [expr {min(max($wanted, $start), $end - $sites)}]
          set cost [expr {abs($x0 + ($site + $sites / 2.0) * $width - $target_x) + $distance_y}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $slot $site $sites]
          }
        }
        incr slot
      }
    }
    if {$best eq ""} {
      error "spare cells: no room for [$inst getName] near the target point ($target_x, $target_y)"
    }

    lassign $best index slot site sites
    lassign [lindex $rows $index] bottom top x0 width orient count free
    lassign [lindex $free $slot] start end
    set pieces {}
    if {$site > $start} {
      lappend pieces [list $start $site]
    }
    if {$site + $sites < $end} {
      lappend pieces [list [expr {$site + $sites}] $end]
    }
    lset rows $index 6 [lreplace $free $slot $slot {*}$pieces]
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $site * $width}] $bottom
    $inst setPlacementStatus PLACED
    return $best_cost
  }

  # TARGET POINTS
  proc targets {block} {
    variable sites
    set points {}
    foreach {unit pattern count} $sites {
      set cells {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock] \
            && [regexp $pattern [plain_name $inst]]} {
          set box [$inst getBBox]
          lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $cells] < 20} {
        error "spare cells: only [llength $cells] placed cells match $pattern"
      }

      # The few cells of a unit that sit far out, such as pad registers and their buffers, would stretch the
      # span, so it runs from the 5th to the 95th percentile in x.
      set cells [lsort -integer -index 0 $cells]
      set west [lindex $cells [expr {[llength $cells] / 20}] 0]
      set east [lindex $cells [expr {[llength $cells] * 19 / 20}] 0]
      set step [expr {($east - $west) / double($count)}]
      for {set share 0} {$share < $count} {incr share} {
        set left [expr {$west + $share * $step}]
        set right [expr {$left + $step}]
        set heights [lmap cell $cells {
          lassign $cell x y
          if {$x < $left || $x > $right} {
            continue
          }
          set y
        }]
        if {$heights eq ""} {
          set heights [lmap cell $cells {lindex $cell 1}]
        }
        set name [expr {$count > 1 ? "$unit[string index abcdefgh $share]" : $unit}]
        lappend points $name [expr {round(($left + $right) / 2)}] [median $heights]
      }
    }
    return $points
  }

  # GROUPS
  proc place_groups {} {
    variable contents
    variable tied_high
    variable tie_fanout
    variable search_limit
    variable report
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set limit [expr {$search_limit * $dbu}]

    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        error "spare cells: remove the fillers first ([$inst getName] is one)"
      }
      if {[string match spare_* [$inst getName]]} {
        error "spare cells: [$inst getName] exists already"
      }
    }
    set power [$block findNet VDD]
    set ground [$block findNet VSS]
    if {$power eq "NULL" || $ground eq "NULL"} {
      error "spare cells: no VDD or VSS net"
    }
    set masters {}
    foreach {kind name count} $contents {
      if {$name eq "scan"} {
        set name [dict get $::scan_twins sg13g2_dfrbpq_1]
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spare cells: no master $name"
      }
      dict set masters $kind $master
    }
    set tie_masters [dict create \
      low [list [$db findMaster [lindex $::tie_low 0]] [lindex $::tie_low 1]] \
      high [list [$db findMaster [lindex $::tie_high 0]] [lindex $::tie_high 1]]]

    set points [targets $block]
    free_sites $block
    set nets {}
    set report {}
    foreach {group target_x target_y} $points {

      # Cells, the widest first, so that the flops take the nearest gaps
      set cells {}
      set reach 0
      foreach {kind name count} [lsort -stride 3 -index 0 -command [list spare_cells::wider $masters] $contents] {
        for {set n 0} {$n < $count} {incr n} {
          set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${group}_${kind}_$n]
          set reach [expr {max($reach, [place_near $inst $target_x $target_y $limit])}]
          lappend cells $inst
        }
      }

      # Inputs, by row and then along it, so that each tie feeds its neighbours
      set inputs {low {} high {}}
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] eq "POWER"} {
            $iterm connect $power
            $iterm setSpecial
          } elseif {[$mterm getSigType] eq "GROUND"} {
            $iterm connect $ground
            $iterm setSpecial
          } elseif {[$mterm getIoType] eq "INPUT"} {
            set level [expr {[$mterm getName] in $tied_high ? "high" : "low"}]
            lassign [$inst getLocation] x y
            dict lappend inputs $level [list $y $x $iterm]
          }
        }
      }

      # Ties
      set ties 0
      foreach level {low high} {
        lassign [dict get $tie_masters $level] tie_master tie_pin
        set pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $inputs $level]]]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
          set share [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
          set tie [odb::dbInst_create $block $tie_master spare_${group}_tie${level}_[expr {$first / $tie_fanout}]]
          set sum_x 0
          set sum_y 0
          foreach pin $share {
            lassign $pin y x
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          place_near $tie [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}] $limit
          foreach {pin net} [list VDD $power VSS $ground] {
            [$tie findITerm $pin] connect $net
            [$tie findITerm $pin] setSpecial
          }
          set net [odb::dbNet_create $block "[$tie getName]_net"]
          [$tie findITerm $tie_pin] connect $net
          foreach pin $share {
            [lindex $pin 2] connect $net
          }
          $net setDoNotTouch 1
          $tie setDoNotTouch 1
          lappend nets $net
          incr ties
        }
      }
      foreach inst $cells {
        $inst setDoNotTouch 1
      }

      lappend report [format "%-9s at (%.1f, %.1f) um: %d cells and %d ties, the farthest %.1f um away" $group \
        [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [llength $cells] $ties [expr {$reach / double($dbu)}]]
    }
    return $nets
  }

  proc wider {masters left right} {
    return [expr {[[dict get $masters $right] getWidth] - [[dict get $masters $left] getWidth]}]
  }
}
