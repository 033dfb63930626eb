# a clock trunk net leaves the trunk layers only for the via stacks and
# access jogs at its own pins. where the neighbours of a trunk wire hold the
# next track on both trunk layers, the detailed router changes the wire's
# track through the layers below instead (run r39: 0.23 um on M4 and M5,
# 2.9 um from the nearest pin of clknet_0_clock_tap_centre). such a jog is
# found here as a shape of a trunk net off the trunk layers and farther than
# the reach from each of its pins, the rule of the own trunk check.

proc trunk_pin_boxes {net reach} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

# the layers of a wire shape: both of a via's, one of a segment's
proc trunk_shape_layers {path_shape shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$path_shape cget -layer] getName]]
}

# each shape of a trunk net off the trunk layers and away from its pins, as
# {net x y} at the shape's centre in database units
proc trunk_jogs {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set jogs {}
  foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes [trunk_pin_boxes $net $reach]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set off 0
        foreach layer [trunk_shape_layers $path_shape $shape] {
          if {$layer ni $::grade_clock_trunk_layers} {
            set off 1
          }
        }
        if {!$off} {
          continue
        }
        set near 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend jogs [list $net [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
    }
  }
  return $jogs
}

# the nets with wire on the trunk layers inside a square of the given
# half-width around any of the points
proc trunk_layer_nets_near {points half_width} {
  set block [ord::get_db_block]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set on 0
        foreach layer [trunk_shape_layers $path_shape $shape] {
          if {$layer in $::grade_clock_trunk_layers} {
            set on 1
          }
        }
        if {!$on} {
          continue
        }
        foreach point $points {
          lassign $point x y
          if {[$shape xMax] >= $x - $half_width && [$shape xMin] <= $x + $half_width &&
              [$shape yMax] >= $y - $half_width && [$shape yMin] <= $y + $half_width} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# the trunk nets with jogs are routed again together with every net whose
# wire on the trunk layers lies within the clearance of a jog, so that the
# trunk can keep one track where its neighbours held the next. returns the
# number of jogs found before the reroute.
proc reroute_trunk_jogs {reach_um clearance_um reports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set jogs [trunk_jogs $reach_um]
  if {[llength $jogs] == 0} {
    puts "trunk jogs: none"
    return 0
  }
  set points {}
  foreach jog $jogs {
    lassign $jog net x y
    puts [format "trunk jog: %s at (%.2f %.2f)" [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend points [list $x $y]
  }
  set nets [trunk_layer_nets_near $points [expr {round($clearance_um * $dbu)}]]
  foreach jog $jogs {
    set net [lindex $jog 0]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  puts "trunk jogs: [llength $jogs] shapes, [llength $nets] nets routed again: [lsort [lmap net $nets {$net getName}]]"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/trunk_jogs_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
  set left [trunk_jogs $reach_um]
  puts "trunk jogs after the reroute: [llength $left]"
  return [llength $jogs]
}
