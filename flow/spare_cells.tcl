# spare cells in clusters, placed on the global placement and fixed there.
# every input but a flop's clock is tied low by a tie cell in the middle of
# its row, and every output is left open. each cluster also holds a tie-high
# cell with its output open, for a change that needs a constant 1.

proc spare_box {x0 y0 x1 y1} {
  list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

proc spare_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# a macro's channel lies on the side of its signal pins
proc spare_channel {macro width} {
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2 > $centre} {
      incr east
    } else {
      incr west
    }
  }
  if {$east > $west} {
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  }
  return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
}

# cluster centres and bounds, {region centre_x centre_y bound_box kind}
proc spare_clusters {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set channel_width [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

  set spans {}
  set channels {}
  set row_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    set channel [spare_channel $inst $channel_width]
    lappend channels $channel
    lappend spans [list [expr {min([$box xMin], [lindex $channel 0])}] [expr {max([$box xMax], [lindex $channel 2])}]]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  if {[llength $channels] == 0} {
    error "no macro $::env(MACRO_MASTER) to find the regions by"
  }

  # centre: the widest gap between macro columns and their channels
  set spans [lsort -integer -index 0 $spans]
  set reach [lindex $spans 0 1]
  set gap {0 0}
  foreach span [lrange $spans 1 end] {
    lassign $span x0 x1
    if {$x0 - $reach > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $reach $x0]
    }
    set reach [expr {max($reach, $x1)}]
  }
  set clusters {}
  lassign $::env(SPARE_CENTRE_GRID) columns rows
  lassign $gap x0 x1
  set y0 [$core yMin]
  set y1 $row_top
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      lappend clusters [list centre $x $y [list $x0 $y0 $x1 $y1] full]
    }
  }

  # north band, above the macro row
  set count $::env(SPARE_BAND_CLUSTERS)
  set band [list [$core xMin] $row_top [$core xMax] [$core yMax]]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $index + 1) / (2 * $count)}]
    set y [expr {($row_top + [$core yMax]) / 2}]
    lappend clusters [list band $x $y $band full]
  }

  # pin channels, west to east
  foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel cx0 cy0 cx1 cy1
    lappend clusters [list channel [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}] $channel channel]
  }
  return $clusters
}

proc spare_cell_list {setting} {
  set cells {}
  foreach entry $setting {
    lassign [split $entry :] master count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
  }
  return $cells
}

# fixed instances and macro halos that a spare must not overlap
proc spare_obstacles {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

# place a run of masters on one row, as near x as the bounds and the
# obstacles allow, and return {x width}, or an empty list
proc spare_fit_row {row masters x bound obstacles} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set row_box [$row getBBox]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  lassign $bound bx0 by0 bx1 by1
  set low [expr {max($bx0, [$row_box xMin])}]
  set high [expr {min($bx1, [$row_box xMax]) - $width}]
  if {$high < $low} {
    return {}
  }
  set best {}
  for {set step 0} {$step < 4000} {incr step} {
    foreach sign {1 -1} {
      set start [expr {$x - $width / 2 + $sign * $step * $site}]
      set start [expr {$origin + (($start - $origin) / $site) * $site}]
      if {$start < $low || $start > $high} {
        continue
      }
      set box [list $start [$row_box yMin] [expr {$start + $width}] [$row_box yMax]]
      set free 1
      foreach obstacle $obstacles {
        if {[spare_overlaps $box $obstacle]} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $start $width]
      }
    }
  }
  return {}
}

proc place_spare_cells {block} {
  set db [ord::get_db]
  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  set tie_high_master [$db findMaster $::env(SPARE_TIE_HIGH_CELL)]
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  set obstacles [spare_obstacles $block]
  set rows [$block getRows]
  set numbers [dict create]
  set placed 0

  foreach cluster [spare_clusters $block] {
    lassign $cluster region x y bound kind
    dict incr numbers $region
    set number [expr {[dict get $numbers $region] - 1}]
    if {$kind eq "full"} {
      set cells [spare_cell_list $::env(SPARE_FULL_CELLS)]
      set depth $::env(SPARE_ROWS)
    } else {
      set cells [spare_cell_list $::env(SPARE_CHANNEL_CELLS)]
      set depth 1
    }

    # rows nearest the centre inside the bounds, one share of the cells each
    set candidates {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < [lindex $bound 1] || [$box yMax] > [lindex $bound 3]} {
        continue
      }
      lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set share [expr {([llength $cells] + $depth - 1) / $depth}]
    set rank 0
    for {set part 0} {$part < $depth} {incr part} {
      set names [lrange $cells [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
      set half [expr {[llength $names] / 2}]
      set names [linsert $names $half $::env(SPARE_TIE_CELL)]
      if {$part == $depth - 1} {
        lappend names $::env(SPARE_TIE_HIGH_CELL)
      }
      set masters {}
      foreach name $names {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
          error "no spare cell $name"
        }
        lappend masters $master
      }
      set fit {}
      while {$fit eq "" && $rank < [llength $candidates]} {
        set row [lindex $candidates $rank 1]
        incr rank
        set fit [spare_fit_row $row $masters $x $bound $obstacles]
      }
      if {$fit eq ""} {
        error "no room for spare cluster $region $number, row part $part"
      }
      lassign $fit start width
      set row_box [$row getBBox]
      lappend obstacles [list $start [$row_box yMin] [expr {$start + $width}] [$row_box yMax]]

      set prefix spare_${region}_${number}
      # the net takes a name of its own, since a netlist shares one name
      # space between wires and instances
      set tie_net [odb::dbNet_create $block ${prefix}_low_$part]
      set at $start
      set index 0
      foreach master $masters {
        if {$master eq $tie_master} {
          set inst [odb::dbInst_create $block $master ${prefix}_tie_$part]
          [$inst findITerm L] connect $tie_net
        } elseif {$master eq $tie_high_master} {
          set inst [odb::dbInst_create $block $master ${prefix}_tie_high]
        } else {
          set cell [regsub {_ASAP7_75t_.*$} [$master getName] {}]
          set inst [odb::dbInst_create $block $master ${prefix}_${cell}_${part}_$index]
          incr index
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[string match $::env(SPARE_CLOCKED) [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $at [$row_box yMin]
        $inst setPlacementStatus LOCKED
        # flops stay free of dont-touch, since the tree builder joins their
        # clock pins
        if {![string match $::env(SPARE_CLOCKED) [$master getName]]} {
          $inst setDoNotTouch 1
        }
        set at [expr {$at + [$master getWidth]}]
        incr placed
      }
      $tie_net setDoNotTouch 1
    }
    puts [format "spare cluster %s %d at %.1f %.1f um" $region $number \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  puts "spare cells placed: $placed"
}

# the spare flops' clock pins are taken off the port net while the tree is
# built, so that the tree builder balances the registers with a function
# alone, and are then hung on the nearest leaf of the same clock. a leaf
# behind a clock gate serves as well, since a spare flop loads nothing.
proc unhang_spare_clocks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "spare flops off the clock for the tree: [llength $pins]"
  return $pins
}

# a leaf net of the spare flops' clock, behind buffers and clock gates
proc spare_clock_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $::env(SPARE_CLOCK)}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return 0
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc hang_spare_clocks {pins} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
      continue
    }
    if {[spare_clock_leaf $net]} {
      dict set leaves $net [lmap iterm [$net getITerms] {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }]
    } else {
      dict set leaves $net {}
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    dict for {net points} $leaves {
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no leaf of the free clock for [[$iterm getInst] getName]"
    }
    # a grade may bound the reach: a spare flop farther than that from every
    # leaf gets a leaf of its own, a buffer beside it fed from the nearest
    # pin of the tree above the leaves (the spine's own nets aside), so that
    # its clock edge keeps within the limit and the trunk keeps no register
    set reach [expr {[info exists ::env(SPARE_CLOCK_REACH)] && $::env(SPARE_CLOCK_REACH) ne "" ?
      round($::env(SPARE_CLOCK_REACH) * $dbu) : 0}]
    if {$reach > 0 && $best_distance > $reach} {
      set trunk ""
      set trunk_distance 0
      foreach {net points} [spare_clock_trunk_points] {
        foreach point $points {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$trunk eq "" || $distance < $trunk_distance} {
            set trunk $net
            set trunk_distance $distance
          }
        }
      }
      if {$trunk ne "" && $trunk_distance < $best_distance} {
        set name clock_spare_leaf_[incr ::spare_leaf_count]
        set block [ord::get_db_block]
        set leaf [odb::dbNet_create $block $name]
        $leaf setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_CLOCK_BUFFER)] ${name}_buffer]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $leaf
        puts [format "%s: %.1f um from its nearest sink, takes %s on %s, %.1f um away" [[$iterm getInst] getName] \
          [expr {double($best_distance) / $dbu}] [$buffer getName] [$trunk getName] [expr {double($trunk_distance) / $dbu}]]
        set best $leaf
        set best_distance 0
      }
    }
    $iterm connect $best
    puts [format "%s on %s, %.1f um from its nearest sink" [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}

# the pins of the clock nets above the leaves that reach the spare flops'
# clock port through buffers and clock gates, the spine's nets aside
proc spare_clock_trunk_points {} {
  if {[info exists ::spare_trunk_points]} {
    return $::spare_trunk_points
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_spine_* [$net getName]] || [$net isSpecial]} {
      continue
    }
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        set clocked 1
      }
    }
    if {$clocked || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![spare_clock_leaf $net]} {
      continue
    }
    lappend found $net [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
  }
  set ::spare_trunk_points $found
  return $found
}
