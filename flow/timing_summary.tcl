proc worst_and_total {corner delay} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay paths at the $corner corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      break
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  list $worst $total $failing
}

proc limit_violations {kind} {
  with_output_to_variable report {
    report_check_types $kind -violators
  }
  regexp -all {\(VIOLATED\)} $report
}

# sign-off checks limits on nets under case analysis as well.
proc limit_violations_everywhere {kind} {
  unset_case_analysis [get_ports $::env(CASE_PORTS)]
  set count [limit_violations $kind]
  read_constraints_after_tree
  return $count
}

# earliest and latest arrival of a clock at the registers of one corner,
# without the derates, which the skew figure leaves out.
proc clock_spread {clock corner} {
  unset_timing_derate
  with_output_to_variable report {
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
  read_constraints_after_tree
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $report -> earliest latest]} {
    error "no latency of $clock at the $corner corner"
  }
  list $earliest $latest
}

# slack by corner, clock edges and size, one figure a line
proc timing_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
      lassign [worst_and_total $corner $delay] worst total failing
      puts $out [format "%s_%s_wns_ps %.1f" $label $corner $worst]
      puts $out [format "%s_%s_tns_ps %.1f" $label $corner $total]
      puts $out [format "%s_%s_failing %d" $label $corner $failing]
    }
  }

  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    set slew [expr {max($slew, [get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
  }
  set clocks {}
  foreach clock [get_clocks *] {
    lappend clocks [get_name $clock]
  }
  foreach corner {slow fast} {
    foreach name $clocks {
      lassign [clock_spread $name $corner] early late
      puts $out [format "%s_%s_latency_ps %.1f %.1f" $name $corner $early $late]
      puts $out [format "%s_%s_skew_ps %.1f" $name $corner [expr {$late - $early}]]
    }
  }
  puts $out [format "clock_pin_slew_ps %.1f" $slew]
  puts $out "max_slew_violations [limit_violations -max_slew]"
  puts $out "max_capacitance_violations [limit_violations -max_capacitance]"
  puts $out "max_slew_violations_without_case [limit_violations_everywhere -max_slew]"

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts $out "cells $cells"
  puts $out [format "cell_um2 %.1f" $cell_area]
  puts $out [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  close $out
}
