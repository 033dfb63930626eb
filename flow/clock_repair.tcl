# the tree builder bounds the edges at the registers only, so a clock net
# whose edge at a buffer input comes out slow has its driver enlarged here.
# on a placed design the estimates are renewed between passes. a routed
# design is given one pass, since its nets are routed again afterwards.
proc sharpen_clock_nets {limit passes} {
  set resized {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed [sharpen_clock_nets_once $limit]
    if {[llength $changed] == 0} {
      break
    }
    lappend resized {*}$changed
    if {$pass < $passes - 1} {
      estimate_parasitics -placement
    }
  }
  return $resized
}

# the clock gate that drives the input of a buffer, if any
proc clock_gate_before {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sharpen_clock_nets_once {limit} {
  set sizes $::env(CTS_SIZES)
  set db [ord::get_db]
  set resized {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [expr {max($slew, [get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
    }
    if {$driver eq "" || $slew <= $limit} {
      continue
    }
    if {[$driver isDoNotTouch]} {
      puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] is kept"
      continue
    }
    set position [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$position < 0 || $position == [llength $sizes] - 1} {
      puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] of [[$driver getMaster] getName] has no larger size"
      continue
    }
    # a larger buffer right behind a clock gate slows the gate's own net,
    # and the gate has no larger size (run r27: 55 ps behind an ICGx1 of the
    # RTL), so the change is taken back where that net would pass the limit
    set master [$driver getMaster]
    $driver swapMaster [$db findMaster [lindex $sizes [expr {$position + 1}]]]
    set gate [clock_gate_before $driver]
    if {$gate ne ""} {
      set input [get_pins [$driver getName]/A]
      set input_slew [expr {max([get_property $input actual_rise_transition_max], [get_property $input actual_fall_transition_max])}]
      if {$input_slew > $limit} {
        $driver swapMaster $master
        puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] kept, since the clock gate [$gate getName] before it would give [format %.1f $input_slew] ps"
        continue
      }
    }
    lappend resized [$driver getName]
    puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] enlarged"
  }
  return $resized
}

# the tree builder gives each macro a branch of its own, which comes out
# earlier than the registers. buffers in front of the clock pin bring each
# macro to the mean arrival at the registers, less a set lead that the read
# path from the macros may use.
proc balance_macro_clocks {lead buffer step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set count 0
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set target [expr {$total / $count - $lead}]
  puts [format "register clock mean %.1f ps, macro target %.1f ps" [expr {$target + $lead}] $target]

  foreach pin $macro_pins {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set side [expr {[$box xMin] - [$macro_box xMin] > [$macro_box xMax] - [$box xMax] ? 1 : -1}]
    set x [expr {double(($side > 0 ? [$macro_box xMax] : [$macro_box xMin]) + $side * 2 * $dbu) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    set added 0
    set before [get_property $pin arrival_max_rise]
    while {$added < 8} {
      set arrival [get_property $pin arrival_max_rise]
      if {$added > 0} {
        set step [expr {($arrival - $before) / $added}]
      }
      if {$arrival + $step / 2 > $target} {
        break
      }
      regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ base
      insert_buffer -buffer_cell $buffer -load_pins $pin -location [list $x $y] \
        -buffer_name ${base}_clock_delay_$added -net_name ${base}_clock_delay_$added
      incr added
      estimate_parasitics -placement
    }
    puts [format "%s: %.1f ps before, %.1f ps after %d buffers" $name $before [get_property $pin arrival_max_rise] $added]
  }
}

# clock nets above the last buffer level: no register or macro among their loads
proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# the tree builder balances the branches behind clock gates by its own delay
# model, and the timer then finds the leaf groups near the spine's taps up
# to 30 ps ahead of those behind the commit slots' gates. a leaf net whose
# registers come earlier than the median by more than the window gets a
# delay buffer in front of its driver. where the net also feeds a macro's
# clock, which keeps its own lead, the buffer takes the registers alone.
proc delay_early_leaves {clock_name window buffer passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups [dict create]
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      dict lappend groups [get_full_name $driver] [list [get_full_name $pin] $arrival]
      lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    set added 0
    dict for {driver members} $groups {
      set sum 0.0
      set pins {}
      foreach member $members {
        lassign $member pin arrival
        set sum [expr {$sum + $arrival}]
        lappend pins $pin
      }
      set mean [expr {$sum / [llength $members]}]
      if {$mean >= $median - $window} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"]]
      if {$loads == [llength $pins]} {
        set targets [get_pins [$inst getName]/A]
      } else {
        set targets [get_pins $pins]
      }
      lassign [$inst getLocation] x y
      regsub -all {[^A-Za-z0-9]+} [$inst getName] _ base
      insert_buffer -buffer_cell $buffer -load_pins $targets \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${base}_leaf_delay_$pass -net_name ${base}_leaf_delay_$pass
      incr added
      puts [format "%s: %.1f ps against a median of %.1f ps, delay buffer %d on %d of %d loads" \
        [$inst getName] $mean $median $pass [llength $targets] $loads]
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
