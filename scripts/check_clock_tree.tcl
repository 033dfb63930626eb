set def $::env(CHECK_DEF)
set report_path $::env(CHECK_REPORT)
set corner $::env(CHECK_CORNER)

# targets
set skew_max_ps 80.0
set clock_slew_max_ps 50.0
set slvt_max_pct 25.0
set utilization_start_pct 52.0

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
source $::env(RC_SCRIPT)
set_propagated_clock [all_clocks]

# a routed layout is timed on the SPEF of the flow's extraction, because
# placement estimates read the routed tree tens of picoseconds off.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, $spef"
} elseif {$routed} {
  error "the layout is routed and its SPEF is missing: '$spef'"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set dbu [$block getDbUnitsPerMicron]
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

proc note {item detail} {
  lappend ::results "note  $item: $detail"
}

# registers clocked apart on purpose (the grade's intentional offsets), by
# name pattern. each pattern must match a register.
set offset_patterns [expr {[info exists ::env(CHECK_CLOCK_OFFSETS)] ? $::env(CHECK_CLOCK_OFFSETS) : ""}]
set offset_cells {}
foreach pattern $offset_patterns {
  set found [get_cells -quiet $pattern]
  expect {[llength $found] > 0} "intentional offset $pattern" "[llength $found] registers match"
  foreach cell $found {
    dict set offset_cells [get_full_name $cell] $pattern
  }
}

# skew is the spread of the latest rising arrival over the clock pins of the
# flip-flops of each clock. the arrivals carry the SDC's late derates, which
# widen the spread by the same factor. macro clock pins are reported on their
# own, and so are the registers of the intentional offsets.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  set unknown {}
  set offsets [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unknown [get_full_name $pin]
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros [list $arrival [get_full_name $pin]]
    } elseif {[dict exists $offset_cells $cell_name]} {
      dict lappend offsets [dict get $offset_cells $cell_name] [list $arrival $cell_name]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  expect {[llength $unknown] == 0} "clock $name arrivals" \
    "[llength $unknown] register clock pins without an arrival[expr {[llength $unknown] > 0 ? ", first [lindex $unknown 0]" : ""}]"
  if {[llength $flops] == 0} {
    expect 0 "clock $name skew" "no flip-flop clock pins"
    continue
  }
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest latest_pin
  set total 0.0
  foreach entry $flops {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $flops]}]
  set skew [expr {$latest - $earliest}]
  expect {$skew <= $skew_max_ps} "clock $name skew" \
    [format "%.1f ps over %d flops, limit %.0f ps (earliest %s, latest %s)" $skew [llength $flops] $skew_max_ps $earliest_pin $latest_pin]
  note "clock $name insertion delay" [format "%.1f ps min, %.1f ps mean, %.1f ps max" $earliest $mean $latest]
  # each offset group: its arrivals against the mean of the tree, and the
  # worst setup slack into its registers, which is the slack it borrows from
  dict for {pattern members} $offsets {
    set members [lsort -real -index 0 $members]
    set inputs {}
    foreach member $members {
      foreach pin_name {D SI SE} {
        lappend inputs {*}[get_pins -quiet [lindex $member 1]/$pin_name]
      }
    }
    set borrowed ""
    foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 50 -endpoint_path_count 1] {
      if {[get_full_name [get_property $end startpoint]] in {rst_n reg_rst_n}} {
        continue
      }
      set slack [get_property $end slack]
      if {$borrowed eq "" || $slack < $borrowed} {
        set borrowed $slack
      }
    }
    expect {$borrowed ne ""} "clock $name offset $pattern slack" \
      "[llength $members] registers, [expr {$borrowed eq "" ? "no timed setup path into them" : "setup paths into them timed"}]"
    note "clock $name offset $pattern" [format "%d registers at %.1f to %.1f ps, %.1f ps before the mean of the tree; worst setup slack into them %s ps" \
      [llength $members] [lindex $members 0 0] [lindex $members end 0] [expr {$mean - [lindex $members end 0]}] \
      [expr {$borrowed eq "" ? "-" : [format %.1f $borrowed]}]]
  }
  if {[llength $macros] > 0} {
    set macros [lsort -real -index 0 $macros]
    note "clock $name macro arrivals" [format "%.1f to %.1f ps at %d macros" \
      [lindex $macros 0 0] [lindex $macros end 0] [llength $macros]]
  }
}

# transition on the clock nets: every pin of every net that carries a
# clock, the gates' and buffers' inputs and outputs as well as the
# registers' and macros' clock pins, against the 50 ps of the requirements.
# sign-off judges the registers' clock pins only.
set clock_pins 0
set clock_nets 0
set over {}
set unknown {}
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] == 0 || [llength [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]] == 0} {
      lappend unknown [$iterm getName]
      continue
    }
    set rise [get_property $pin actual_rise_transition_max]
    set fall [get_property $pin actual_fall_transition_max]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend unknown [$iterm getName]
      continue
    }
    incr clock_pins
    set edge [expr {max($rise, $fall)}]
    if {$edge > $worst} {
      set worst $edge
      set worst_pin [$iterm getName]
    }
    if {$edge > $clock_slew_max_ps} {
      lappend over [format "%s %.1f ps" [$iterm getName] $edge]
    }
  }
}
expect {$clock_pins > 0 && [llength $unknown] == 0} "clock net pins" \
  "$clock_pins pins on $clock_nets clock nets with a transition, [llength $unknown] without a timing model or a transition[expr {[llength $unknown] > 0 ? ", first [lindex $unknown 0]" : ""}]"
expect {[llength $over] == 0 && $clock_pins > 0} "clock net transition" \
  [format "worst %.1f ps at %s, limit %.0f ps, %d pins over%s" $worst $worst_pin $clock_slew_max_ps [llength $over] \
    [expr {[llength $over] > 0 ? ": [join [lrange $over 0 9] {, }]" : ""}]]

# cells by threshold voltage, without taps, fillers and decaps
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  expect 0 "SLVT share" "no cells"
} else {
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  expect {$slvt_pct <= $slvt_max_pct} "SLVT share" [format "%.1f%%, %d of %d cells, limit %.0f%%" $slvt_pct $slvt $cells $slvt_max_pct]
}

# utilization against the floorplan's start
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note "utilization" [format "%.1f%% of %.0f um2, %+.1f points from the %.0f%% start" \
  $utilization $core_area [expr {$utilization - $utilization_start_pct}] $utilization_start_pct]

set report [open $report_path w]
puts $report "clock tree of $def at $corner, parasitics $parasitics"
foreach line $results {
  puts $report $line
}
puts $report "[expr {$failures == 0 ? "pass" : "FAIL"}]  clock tree at $corner: $failures faults"
close $report

foreach line $results {
  if {![string match pass* $line]} {
    puts $line
  }
}
puts "clock tree at $corner: $failures faults"
if {$failures > 0} {
  exit 1
}
