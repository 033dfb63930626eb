set views $::env(VIEW_DIR)
set side $::env(VIEW_READBACK)
set report_file $::env(VIEW_REPORT)
set faults {}

proc fault {text} {
  lappend ::faults "FAIL $text"
}

proc finish {lines} {
  set out [open $::report_file w]
  foreach line [concat $lines $::faults] {
    puts $out $line
  }
  if {[llength $::faults] == 0} {
    puts $out "pass"
  }
  close $out
  if {[llength $::faults] > 0} {
    puts [join [lrange $::faults 0 19] \n]
    exit 1
  }
  exit 0
}

proc read_libraries {} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}

# the register port and chain 16 run on reg_clk, every other port on clk.
proc port_clock {name} {
  if {[string match reg_* $name] || [regexp {^scan_(in|out)\[16\]$} $name]} {
    return reg_clk
  }
  return clk
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# a port may lack a check or arc of a kind only for one of these reasons.
# the comparison fails any other port that is timed on neither side.
proc untimed_reason {port kind} {
  if {$kind eq "hold" && [get_full_name $port] in $::hold_false_ports} {
    return "hold false path"
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    return "unconnected"
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    return "constant $value"
  }
  return ""
}

# clocks, case analysis, loads and the resets' hold exceptions come from the
# block's constraints. uncertainty and port budgets are left out and every
# port is timed at zero delay from its clock at the port, so that the
# figures are the block's own and mean the same as the Liberty arcs.
# the ports held by the mode's case analysis are the only ones left out.
proc port_constraints {} {
  set ::case_ports {}
  set ::hold_false_ports {}
  set source [open $::env(VIEW_SDC)]
  while {[gets $source line] >= 0} {
    if {[regexp {^source .*speed_grade\.tcl\]$} $line]} {
      # the speed grade's period, from the copy beside the SDC
      uplevel #0 [list source [file join [file dirname $::env(VIEW_SDC)] speed_grade.tcl]]
    } elseif {[regexp {^(create_clock|set_load) } $line]} {
      uplevel #0 $line
    } elseif {[regexp {^set_case_analysis \S+ (\[get_ports [^]]+\])$} $line -> query]} {
      uplevel #0 $line
      lappend ::case_ports {*}[lmap port [uplevel #0 [string range $query 1 end-1]] {get_full_name $port}]
    } elseif {[regexp {^set_false_path -hold -from (\[get_ports [^]]+\])$} $line -> query]} {
      uplevel #0 $line
      lappend ::hold_false_ports {*}[lmap port [uplevel #0 [string range $query 1 end-1]] {get_full_name $port}]
    }
  }
  close $source
  set_propagated_clock [all_clocks]
  # the reset synchronizers clear the gated readies and valids through
  # their asynchronous arcs, which the timer leaves out unless asked.
  set ::sta_preset_clear_arcs_enabled 1
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni $::case_ports} {
      set_input_delay 0 -clock [port_clock $name] $port
    }
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
  }
}

# paths from inputs straight to outputs are read first, late only, because
# the resets have no hold check. they are then cut, so that the slack at
# each port is that of its own clock.
proc port_timing {} {
  set lines {}
  foreach port [get_ports *] {
    lappend lines "port [get_full_name $port] [get_property $port direction]"
  }

  foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend lines [format "value %s through %.3f %s" $finish [get_property $end arrival] $start]
  }
  set_false_path -from [all_inputs] -to [all_outputs]

  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $::case_ports} {
      continue
    }
    set period [get_property [get_clocks [port_clock $name]] period]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
      set values [list setup [expr {[timed $late] ? $period - $late : "none"}] \
                    hold [expr {[timed $early] ? -$early : "none"}]]
    } else {
      set values [list clock_max [expr {[timed $late] ? $period - $late : "none"}] \
                    clock_min [expr {[timed $early] ? $early : "none"}]]
    }
    foreach {kind value} $values {
      lappend lines "value $name $kind [expr {$value eq "none" ? $value : [format %.3f $value]}]"
      if {$value eq "none"} {
        set reason [untimed_reason $port $kind]
        if {$reason ne ""} {
          lappend lines "untimed $name $kind $reason"
        }
      }
    }
  }
  return $lines
}

proc parse_results {lines} {
  set ports {}
  set values {}
  set reasons {}
  foreach line $lines {
    if {[lindex $line 0] eq "port"} {
      dict set ports [lindex $line 1] [lindex $line 2]
    } elseif {[lindex $line 0] eq "value"} {
      dict set values [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
    } elseif {[lindex $line 0] eq "untimed"} {
      dict set reasons [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
    }
  }
  return [list $ports $values $reasons]
}

# layout: the routed netlist with its parasitics and the grade
if {$side eq "layout"} {
  read_libraries
  read_verilog $views/qrx.v
  link_design qrx
  read_spef $::env(VIEW_SPEF)
  port_constraints
  source $views/grade.tcl
  finish [port_timing]
}

# constraints: the view SDC read on its own from a folder with the grade only
if {$side eq "constraints"} {
  set folder [file dirname $report_file]/[file rootname [file tail $::env(VIEW_SDC)]]
  file delete -force $folder
  file mkdir $folder
  file copy $::env(VIEW_SDC) $views/grade.tcl $folder
  set sdc $folder/[file tail $::env(VIEW_SDC)]

  set source [open $sdc]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^\s*source\s} $line] && [string first {[info script]} $line] < 0} {
      fault "line $number sources a file outside the folder of the SDC: $line"
    }
    if {[regexp {(^|[\s\{\["])/[A-Za-z]} $line]} {
      fault "line $number names an absolute path: $line"
    }
  }
  close $source

  read_libraries
  read_verilog $views/qrx.v
  link_design qrx
  set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::misses {}
  foreach lookup $lookups {
    rename ::$lookup ::plain_$lookup
    proc ::$lookup {args} [string map [list LOOKUP $lookup] {
      set found [::plain_LOOKUP {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::misses "LOOKUP $args"
      }
      return $found
    }]
  }
  if {[catch {read_sdc $sdc} message]} {
    fault "the SDC stops: $message"
  }
  foreach miss $::misses {
    fault "matches nothing: $miss"
  }
  finish [list "read [file tail $sdc] from $folder with [llength [all_clocks]] clocks"]
}

# abstract: the block as one cell of its LEF and Liberty in a wrapper
if {$side ne "abstract"} {
  error "unknown read-back side $side"
}
set source [open $::env(VIEW_LAYOUT_RESULTS)]
lassign [parse_results [split [read -nonewline $source] \n]] ports layout_values layout_reasons
close $source
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)

# ports against the Liberty cell
set lib_cell [get_lib_cells -quiet */qrx]
if {[llength $lib_cell] != 1} {
  fault "the Liberty has no single cell qrx"
  finish {}
}
set lib_ports {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  dict set lib_ports [get_property $pin name] [get_property $pin direction]
}
dict for {name direction} $ports {
  if {![dict exists $lib_ports $name]} {
    fault "port $name is not in the Liberty"
  } elseif {[dict get $lib_ports $name] ne $direction} {
    fault "port $name is $direction in the layout and [dict get $lib_ports $name] in the Liberty"
  }
}
foreach name [dict keys $lib_ports] {
  if {![dict exists $ports $name]} {
    fault "the Liberty has a pin $name that the layout has not"
  }
}

# ports against the LEF, each on its edge and layer
set master [[ord::get_db] findMaster qrx]
if {$master eq "NULL"} {
  fault "the LEF has no macro qrx"
  finish {}
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
proc expected_place {name} {
  if {$name eq $::env(CLOCK_PIN)} {
    return [list north $::env(CLOCK_PIN_LAYER)]
  }
  foreach {edge layer} [list north $::env(LONG_EDGE_PIN_LAYER) south $::env(LONG_EDGE_PIN_LAYER) \
                          west $::env(SHORT_EDGE_PIN_LAYER) east $::env(SHORT_EDGE_PIN_LAYER)] {
    foreach pattern $::env([string toupper $edge]_PINS) {
      if {[string match $pattern $name]} {
        return [list $edge $layer]
      }
    }
  }
  return {}
}
proc shape_edges {box} {
  set edges {}
  if {[$box yMax] == $::height} { lappend edges north }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $::width} { lappend edges east }
  return $edges
}
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set lef_pins 0
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $shapes {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $top_level} {
        fault "supply pin $name has a shape on [$layer getName], below the top of the signal layers"
      }
      dict set supply_layers $name [$layer getName] 1
    }
    continue
  }
  if {![dict exists $ports $name]} {
    fault "the LEF has a pin $name that the layout has not"
    continue
  }
  incr lef_pins
  if {[llength $shapes] == 0} {
    fault "LEF pin $name has no shape"
    continue
  }
  set want [expected_place $name]
  foreach box $shapes {
    set place [list [shape_edges $box] [[$box getTechLayer] getName]]
    if {[lindex $want 0] ni [lindex $place 0] || [lindex $want 1] ne [lindex $place 1]} {
      fault "LEF pin $name lies on [join [lindex $place 0] /] [lindex $place 1], wants [join $want { }]"
    }
  }
}
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    fault "port $name has no pin in the LEF"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    fault "the LEF has no supply pin $supply"
  }
}
# every routing layer up to the highest supply pin is obstructed. the
# obstruction read-back measures each one against the outline and the pins.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict set obstructed [$layer getRoutingLevel] [$layer getName]
  }
}
set supply_top $top_level
dict for {name layers} $supply_layers {
  foreach layer [dict keys $layers] {
    set supply_top [expr {max($supply_top, [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel])}]
  }
}
for {set level 1} {$level <= $supply_top} {incr level} {
  if {![dict exists $obstructed $level]} {
    fault "the LEF leaves routing layer $level without an obstruction"
  }
}
set lines [list [format "lef: %s by %s um, %d signal pins, supply %s, obstructions %s" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $lef_pins \
  [join [lmap {name layers} $supply_layers {format "%s on %s" $name [join [lsort [dict keys $layers]] +]}] {, }] \
  [join [dict values [lsort -integer -stride 2 -index 0 $obstructed]] " "]] \
  [format "liberty: %s, library %s, %d pins" [file tail $::env(VIEW_LIB)] [get_name [get_property $lib_cell library]] [dict size $lib_ports]]]
if {[llength $faults] > 0} {
  finish $lines
}

# the same ports timed through the cell
# the top's grade applies, but the cell's arcs already carry it, so its
# delays are taken at 1.0.
read_verilog $::env(VIEW_WRAPPER)
link_design qrx_wrapper
port_constraints
source $views/grade.tcl
set_timing_derate -early 1.0 -cell_delay $lib_cell
set_timing_derate -late 1.0 -cell_delay $lib_cell
set view_values [lindex [parse_results [port_timing]] 1]

# comparison, worst figure of each kind and the largest difference
set tolerance $::env(VIEW_TOLERANCE)
set kinds {setup "input setup" hold "input hold" clock_max "clock to output, late" clock_min "clock to output, early"
  through "input to output, late"}
set rows {}
set untimed {}
foreach {kind label} $kinds {
  set count 0
  set worst_layout ""
  set worst_view ""
  set largest 0.0
  set largest_port "-"
  dict for {name direction} $ports {
    set have_layout [expr {[dict exists $layout_values $name $kind] && [lindex [dict get $layout_values $name $kind] 0] ne "none"}]
    set have_view [expr {[dict exists $view_values $name $kind] && [lindex [dict get $view_values $name $kind] 0] ne "none"}]
    if {$have_layout != $have_view} {
      fault "$name $kind is timed in [expr {$have_layout ? "the layout" : "the view"}] only"
      continue
    }
    if {!$have_layout} {
      if {![dict exists $layout_values $name $kind]} {
        continue
      }
      if {![dict exists $layout_reasons $name $kind]} {
        fault "$name $kind is timed on neither side, and the layout gives no reason"
        continue
      }
      dict set untimed [dict get $layout_reasons $name $kind] $name 1
      continue
    }
    lassign [dict get $layout_values $name $kind] layout layout_start
    lassign [dict get $view_values $name $kind] view view_start
    if {$layout_start ne $view_start} {
      fault "$name $kind starts at $layout_start in the layout and at $view_start in the view"
    }
    incr count
    set early [expr {$kind eq "clock_min"}]
    if {$worst_layout eq "" || ($early ? $layout < $worst_layout : $layout > $worst_layout)} {
      set worst_layout $layout
    }
    if {$worst_view eq "" || ($early ? $view < $worst_view : $view > $worst_view)} {
      set worst_view $view
    }
    set difference [expr {$view - $layout}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_port $name
    }
    if {abs($difference) > $tolerance} {
      fault [format "%s %s is %.1f ps in the view and %.1f ps in the layout" $name $kind $view $layout]
    }
  }
  if {$count == 0} {
    lappend rows [format "%-24s %5d" $label 0]
    continue
  }
  lappend rows [format "%-24s %5d %8.1f %8.1f %+7.1f  %s" $label $count $worst_layout $worst_view $largest $largest_port]
}
lappend rows "held by the case analysis: [join [lsort $case_ports] {, }]"
set reasons [lmap reason [lsort [dict keys $untimed]] {format "%d %s" [dict size [dict get $untimed $reason]] $reason}]
lappend rows "untimed on both sides: [expr {[llength $reasons] > 0 ? [join $reasons {, }] : "none"}]"
finish [concat $lines [list [format "%-24s %5s %8s %8s %7s  %s" kind ports layout view largest port]] $rows]
