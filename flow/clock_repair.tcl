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

# the next drive of a clock driver, or "" at the largest. a buffer steps
# through CTS_SIZES. a clock gate steps through CTS_GATE_SIZES and keeps its
# threshold voltage; the gates of one family have the same clock pin load.
proc next_clock_size {master_name} {
  if {[string match ICG* $master_name]} {
    if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} {
      return ""
    }
    set sizes $::env(CTS_GATE_SIZES)
    set position [lsearch -exact $sizes $base]
    if {$position < 0 || $position == [llength $sizes] - 1} {
      return ""
    }
    set next [lindex $sizes [expr {$position + 1}]]$suffix
  } else {
    set sizes $::env(CTS_SIZES)
    set position [lsearch -exact $sizes $master_name]
    if {$position < 0 || $position == [llength $sizes] - 1} {
      return ""
    }
    set next [lindex $sizes [expr {$position + 1}]]
  }
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    error "clock repair: no cell $next in the libraries"
  }
  return $next
}

proc pin_edge {name} {
  set pin [get_pins $name]
  expr {max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}
}

proc sharpen_clock_nets_once {limit} {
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
    set master [$driver getMaster]
    set next [next_clock_size [$master getName]]
    if {$next eq ""} {
      puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] of [$master getName] has no larger size"
      continue
    }
    # a larger buffer right behind a clock gate slows the gate's own net
    # (run r27: 55 ps behind an ICGx1 of the RTL), so the gate takes a
    # larger drive where that net would pass the limit, and the change is
    # taken back where no size of the gate holds it.
    $driver swapMaster [$db findMaster $next]
    set gate [clock_gate_before $driver]
    if {$gate ne ""} {
      set gate_master [$gate getMaster]
      set input [$driver getName]/A
      while {[pin_edge $input] > $limit} {
        set gate_next [next_clock_size [[$gate getMaster] getName]]
        if {$gate_next eq ""} {
          break
        }
        $gate swapMaster [$db findMaster $gate_next]
      }
      set input_slew [pin_edge $input]
      if {$input_slew > $limit} {
        $driver swapMaster $master
        $gate swapMaster $gate_master
        puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] kept, since the clock gate [$gate getName] before it would give [format %.1f $input_slew] ps at its largest size"
        continue
      }
      if {[$gate getMaster] ne $gate_master} {
        lappend resized [$gate getName]
        puts "clock net [$net getName]: clock gate [$gate getName] before the driver enlarged to [[$gate getMaster] getName]"
      }
    }
    lappend resized [$driver getName]
    puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] enlarged to $next"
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

# intentional skew. the registers that launch a critical class of paths are
# clocked earlier than the tree left them, from a point of the free clock
# nearer its root, through a short chain of buffers of their own. the
# offset is what the paths from them need to reach the margin, and at most
# the setup slack of the paths into them less the same margin, which is the
# slack that the offset borrows. the reset bounds are left out of that
# slack, since they ignore the clock's latency.
proc launch_registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      error "launch advance: no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

proc worst_clocked_slack {paths} {
  set worst ""
  foreach end $paths {
    set start [get_full_name [get_property $end startpoint]]
    if {$start in {rst_n reg_rst_n}} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the driver of a net reaches the clock port through buffers alone
proc on_free_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc advance_launch {patterns margin radius buffer stage_delay} {
  if {[llength $patterns] == 0} {
    return
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $buffer]
  set cells [launch_registers $patterns]

  # arrivals, the need of the paths from the registers and the slack into them
  set total 0.0
  set sx 0
  set sy 0
  set limit ""
  set into {}
  foreach cell $cells {
    set clock [get_pins [get_full_name $cell]/CLK]
    set arrival [get_property $clock arrival_max_rise]
    set total [expr {$total + $arrival}]
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    set inputs {}
    foreach name {D SI SE} {
      lappend inputs {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
    set slack [worst_clocked_slack [find_timing_paths -to $inputs \
      -path_delay max -group_path_count 20 -endpoint_path_count 1]]
    if {$slack eq ""} {
      continue
    }
    lappend into [list [get_full_name $cell] $arrival $slack]
    set earliest [expr {$arrival - ($slack - $margin)}]
    if {$limit eq "" || $earliest > $limit} {
      set limit $earliest
    }
  }
  set count [llength $cells]
  set mean [expr {$total / $count}]
  set out [worst_clocked_slack [find_timing_paths -from $cells -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set target [expr {$mean - ($margin - $out)}]
  if {$limit ne "" && $target < $limit} {
    set target $limit
  }
  puts [format "launch advance: %d registers at a mean of %.1f ps, worst slack from them %.1f ps, target %.1f ps, earliest allowed %s ps" \
    $count $mean $out $target [expr {$limit eq "" ? "-" : [format %.1f $limit]}]]
  if {$out >= $margin || $target >= $mean - 5.0} {
    puts "launch advance: no gain, the registers stay"
    return
  }

  # the sources: nets of the free clock near the registers
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  set reach [expr {round($radius * $dbu)}]
  set sources {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $cx) + abs($y - $cy) > $reach || ![on_free_clock $net]} {
      continue
    }
    lappend sources [list $net [get_property [get_pins [$driver getName]] arrival_max_rise]]
  }
  if {[llength $sources] == 0} {
    puts "launch advance: no net of the free clock within $radius um, the registers stay"
    return
  }

  # the last stage drives the registers. its delay is measured on a first
  # source, and the source and the stages in front of it are then chosen so
  # that the registers come nearest the target and not before the earliest
  # allowed arrival. each stage in front is reckoned at the stage delay.
  set first [launch_pick $sources 0.0 $stage_delay $target $limit]
  lassign $first source stages
  set last [launch_stage [lindex $source 0] 0 $master $cx $cy]
  set old_nets {}
  foreach cell $cells {
    set iterm [[$block findInst [get_full_name $cell]] findITerm CLK]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $last 1]
  }
  estimate_parasitics -placement
  launch_prune $old_nets
  set last_delay [expr {[launch_mean $cells] - [lindex $source 1]}]
  lassign [launch_pick $sources $last_delay $stage_delay $target $limit] source stages
  puts [format "launch advance: last stage %.1f ps, source %s at %.1f ps with %d stages in front" \
    $last_delay [[lindex $source 0] getName] [lindex $source 1] $stages]
  set input [lindex $source 0]
  set chain [list $last]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set front [launch_stage $input $stage $master $cx $cy]
    set input [lindex $front 1]
    lappend chain $front
  }
  set pin [[lindex $last 0] findITerm A]
  $pin disconnect
  $pin connect $input
  estimate_parasitics -placement
  # a stage more while the registers come earlier than allowed
  while {$limit ne "" && [launch_mean $cells] < $limit && [llength $chain] < 6} {
    set front [launch_stage $input [llength $chain] $master $cx $cy]
    set input [lindex $front 1]
    lappend chain $front
    $pin disconnect
    $pin connect $input
    estimate_parasitics -placement
  }
  set after [launch_mean $cells]
  puts [format "launch advance: %d registers moved from a mean of %.1f ps to %.1f ps through %d buffers, an offset of %.1f ps" \
    $count $mean $after [llength $chain] [expr {$mean - $after}]]
  foreach entry $into {
    lassign $entry name arrival slack
    puts [format "launch advance: %s from %.1f ps, slack into it %.1f ps before" $name $arrival $slack]
  }
}

# the source and the number of stages in front of the last that bring the
# registers nearest the target, not before the limit
proc launch_pick {sources last_delay stage_delay target limit} {
  set best ""
  foreach source $sources {
    set arrival [lindex $source 1]
    for {set stages 0} {$stages <= 3} {incr stages} {
      set predicted [expr {$arrival + ($last_delay > 0 ? $last_delay : $stage_delay) + $stages * $stage_delay}]
      if {$limit ne "" && $predicted < $limit} {
        continue
      }
      set distance [expr {abs($predicted - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $source $stages]
      }
    }
  }
  if {$best eq ""} {
    # every source comes too early: the latest, with the most stages
    set latest [lindex [lsort -real -index 1 $sources] end]
    return [list $latest 3]
  }
  return [lrange $best 1 2]
}

proc launch_stage {input index master x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block clock_launch_$index]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master clock_launch_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# a leaf that the move left with no load loses its buffer, and so on up
# the tree while a tree buffer drives nothing
proc launch_prune {nets} {
  set block [ord::get_db_block]
  set pending [lsort -unique $nets]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match clkbuf_* [$driver getName]] || [$driver isDoNotTouch]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    puts "launch advance: [$driver getName] drives nothing after the move and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend pending $input
    }
  }
}

proc launch_mean {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $cells]}]
}
