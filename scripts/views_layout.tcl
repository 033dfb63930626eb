read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set views $::env(VIEW_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# abstract for the chip top
write_abstract_lef -bloat_occupied_layers $views/abstract_full.lef

# signals stop at the top routing layer and only the supply mesh lies above
# it. the abstract gives the mesh layers as supply pins, and obstructs every
# layer that the block uses over the whole outline, the mesh layers too,
# apart from their pin shapes. the top may then join the pins, and routes
# nothing else over the block.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
proc signal_layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] <= $::top_level}]
  }
  if {$type eq "CUT"} {
    return [expr {[[$layer getUpperLayer] getRoutingLevel] <= $::top_level}]
  }
  return 0
}

proc supply_pin {net_name use} {
  set net [$::block findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $::top_level} {
        continue
      }
      dict lappend shapes [$layer getName] [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
        [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
      dict lappend ::pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $shapes] == 0} {
    error "supply net $net_name has no metal above $::env(MAX_ROUTING_LAYER)"
  }
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;"]
  foreach layer [lsort [dict keys $shapes]] {
    lappend lines "    PORT" "      LAYER $layer ;" {*}[dict get $shapes $layer] "    END"
  }
  lappend lines "  END $net_name"
  return $lines
}

# the outline less the given boxes, as rectangles in columns between the
# boxes' edges
proc outline_less {boxes} {
  set die [$::block getDieArea]
  set edges [list [$die xMin] [$die xMax]]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$left < [$die xMin] || $right > [$die xMax]} {
      continue
    }
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend rects [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend rects [list $left $bottom $right [$die yMax]]
    }
  }
  return $rects
}

proc obstruction_lines {layer rects} {
  set lines [list "    LAYER $layer ;"]
  foreach rect $rects {
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $::dbu}}]]
  }
  return $lines
}

set supply_uses {VDD POWER VSS GROUND}
set pin_boxes {}
set obstructed {}
# the cut layers between the used routing layers, then the mesh layers less
# their pin shapes. the supply pins are written before the obstructions.
proc added_obstructions {} {
  set used [dict keys $::obstructed]
  lappend used {*}[dict keys $::pin_boxes]
  set lines {}
  foreach layer [$::tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL" &&
        [[$layer getLowerLayer] getName] in $used && [[$layer getUpperLayer] getName] in $used} {
      set die [$::block getDieArea]
      lappend lines {*}[obstruction_lines $name [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]
    }
  }
  foreach name [lsort [dict keys $::pin_boxes]] {
    if {![dict exists $::obstructed $name]} {
      lappend lines {*}[obstruction_lines $name [outline_less [dict get $::pin_boxes $name]]]
    }
  }
  if {[llength $lines] == 0} {
    error "no obstruction added above the signal layers"
  }
  return $lines
}

set source [open $views/abstract_full.lef]
set lines {}
set skip_pin ""
set in_obstruction 0
set keep_layer 1
while {[gets $source line] >= 0} {
  if {$skip_pin ne ""} {
    if {[string trim $line] eq "END $skip_pin"} {
      set skip_pin ""
    }
    continue
  }
  if {[regexp {^\s*PIN (\S+)\s*$} $line -> name] && [dict exists $supply_uses $name]} {
    lappend lines {*}[supply_pin $name [dict get $supply_uses $name]]
    set skip_pin $name
    continue
  }
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
    lappend lines {*}[added_obstructions]
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> name]} {
    set keep_layer [signal_layer $name]
    if {$keep_layer} {
      dict set obstructed $name 1
    }
  }
  if {$in_obstruction && !$keep_layer} {
    continue
  }
  lappend lines $line
}
close $source
set out [open $views/qrx.lef w]
puts $out [join $lines \n]
close $out
file delete $views/abstract_full.lef

# netlist without taps and fillers
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/qrx.v

# wrapper that holds the block as one instance, for the read-back
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
    dict set widths $name $bit
  }
  dict set directions $name [string tolower [$bterm getIoType]]
}
file mkdir $views/readback
set out [open $views/readback/wrapper.v w]
puts $out "module qrx_wrapper ([join [lsort [dict keys $widths]] {, }]);"
foreach name [lsort [dict keys $widths]] {
  set range [expr {[dict get $widths $name] >= 0 ? "\[[dict get $widths $name]:0\] " : ""}]
  puts $out "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [lsort [dict keys $widths]] {format ".%s(%s)" $name $name}]
puts $out "  qrx block ([join $connections {, }]);"
puts $out "endmodule"
close $out

