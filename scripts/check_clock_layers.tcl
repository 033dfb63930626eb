set def $::env(CHECK_DEF)
set report_path $::env(CHECK_REPORT)
set clock_ports $::env(CHECK_CLOCKS)

# trunk wires stay on these layers. below them, a trunk net may only drop
# through its via stacks and pin-access jogs, so every lower shape must lie
# within this reach of one of the net's own pins.
set trunk_layers {M6 M7}
set pin_reach_um 1.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_reach_um * $dbu)}]
set results {}
set failures 0

proc expect {condition item detail} {
  global results failures
  if {[uplevel 1 [list expr $condition]]} {
    lappend results "pass  $item: $detail"
  } else {
    lappend results "FAIL  $item: $detail"
    incr failures
  }
}

proc repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# trunk nets as the router's hook holds them: clock nets with no register or
# macro among their loads. clock gates belong to the tree, so a gate's output
# net that feeds buffers, and a buffer's net that feeds only gates, are trunks.
source [file join [file dirname [info script]] .. flow clock_repair.tcl]
set trunks [clock_trunk_nets]
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}

# clock network from the ports through buffers, inverters and clock gates.
# every net of it that feeds no register or macro must be one of the trunks,
# and every trunk must belong to it.
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    expect 0 "clock port $port" "not found"
    continue
  }
  lappend queue [$bterm getNet]
}
set seen {}
set leaves 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[repeater $inst] || ([clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend queue [output_net $inst]
    } elseif {[$master isBlock] || [$master isSequential]} {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaves
  } elseif {![dict exists $trunk_names [$net getName]]} {
    expect 0 "clock net [$net getName]" "feeds no register but is not held as a trunk"
  }
}
foreach net $trunks {
  if {![dict exists $seen [$net getName]]} {
    expect 0 "trunk [$net getName]" "not reached from a clock port"
  }
}
expect {[llength $trunks] > 0} "clock tree" "[llength $trunks] trunk nets, $leaves leaf nets"

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {shape boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] >= $x0 - $::reach && [$shape yMin] >= $y0 - $::reach &&
        [$shape xMax] <= $x1 + $::reach && [$shape yMax] <= $y1 + $::reach} {
      return 1
    }
  }
  return 0
}

# trunk wiring
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    expect 0 "trunk $name" "not routed"
    continue
  }
  set boxes [pin_boxes $net]
  set layers {}
  set stray {}
  set stray_length 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set label [$via getName]
      } else {
        set shape_layers [list [[$path_shape cget -layer] getName]]
        set label [lindex $shape_layers 0]
      }
      foreach layer $shape_layers {
        dict incr layers $layer
      }
      set on_trunk 1
      foreach layer $shape_layers {
        if {$layer ni $trunk_layers} {
          set on_trunk 0
        }
      }
      if {!$on_trunk && ![near_pin $shape $boxes]} {
        if {![$shape isVia]} {
          incr stray_length [expr {max([$shape getDX], [$shape getDY])}]
        }
        if {[llength $stray] < 3} {
          lappend stray [format "%s at (%.2f %.2f)" $label [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        }
      }
    }
  }
  set used [lsort [dict keys $layers]]
  if {[llength $stray] == 0} {
    expect 1 "trunk $name" "layers $used"
  } else {
    expect 0 "trunk $name" [format "%.2f um of wire off M6 and M7 away from its pins, layers %s, first %s" \
      [expr {double($stray_length) / $dbu}] $used [join $stray ", "]]
  }
}

set report [open $report_path w]
puts $report "clock trunk layers of $def"
puts $report "trunk nets: clock nets with no register or macro among their loads, clock gates included"
puts $report "trunk layers $trunk_layers, lower shapes only within $pin_reach_um um of a pin of the net"
foreach line $results {
  puts $report $line
}
puts $report "[expr {$failures == 0 ? "pass" : "FAIL"}]  clock trunk layers: $failures faults"
close $report

foreach line $results {
  if {[string match FAIL* $line]} {
    puts $line
  }
}
puts "clock trunk layers: [llength $trunks] trunk nets, $failures faults"
if {$failures > 0} {
  exit 1
}
