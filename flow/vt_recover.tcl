# threshold voltage by slack. at TT an SLVT cell of the kit leaks about ten
# times as much as its LVT twin (BUFx2: 13.6 against 1.3 nW) and takes
# somewhat more internal power; the twin has the same outline and pins, so
# a routed cell can take it without new wires. cells whose paths keep slack to spare take their LVT twin, in
# batches from the largest slack down; a batch that brings the worst setup
# slack below the kept slack, or adds a slew or load violation, is taken back
# and tried again in halves.

proc vt_twin {master} {
  set name [$master getName]
  if {![string match *_SL $name]} {
    return NULL
  }
  [ord::get_db] findMaster "[string range $name 0 end-3]_L"
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# least setup slack over the pins of a cell, in ps
proc cell_slack {inst} {
  set least 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc vt_state_ok {keep_slack slews loads} {
  expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $keep_slack
    && [limit_violations -max_slew] <= $slews
    && [limit_violations -max_capacitance] <= $loads}
}

# largest slew at the output pins of a cell, in ps; empty where the
# functional mode times none of them
proc cell_output_slew {inst} {
  set most ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && ($most eq "" || $slew > $most)} {
      set most $slew
    }
  }
  return $most
}

proc swap_all {pairs} {
  foreach pair $pairs {
    lassign $pair inst master
    $inst swapMaster $master
  }
}

# slews and loads are judged in the functional mode, and only cells whose
# outputs that mode times, with a slew of at most max_slew ps, are tried; the
# repair rounds that follow judge every mode.
# min_slack: least slack of a cell that is tried, in ps. keep_slack: the
# worst setup slack that must stay, in ps (or the worst slack before, if
# that is lower). batch: cells tried at once at first. at most
# VT_RECOVER_TRIES batches are timed; cells left then keep SLVT.
proc recover_vt {min_slack max_slew keep_slack batch} {
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$before < $keep_slack} {
    set keep_slack $before
  }
  set slews [limit_violations -max_slew]
  set loads [limit_violations -max_capacitance]
  set candidates {}
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [vt_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    incr slvt
    if {[$inst isDoNotTouch] || [on_clock_net $inst]} {
      continue
    }
    set slack [cell_slack $inst]
    set slew [cell_output_slew $inst]
    if {$slack >= $min_slack && $slew ne "" && $slew <= $max_slew} {
      lappend candidates [list $slack $inst $twin [$inst getMaster]]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "vt recovery: $slvt SLVT cells with an LVT twin, [llength $candidates] with at least $min_slack ps of slack and at most $max_slew ps of slew"
  set queue {}
  for {set i 0} {$i < [llength $candidates]} {incr i $batch} {
    lappend queue [lrange $candidates $i [expr {$i + $batch - 1}]]
  }
  set swapped 0
  set tries 0
  while {[llength $queue] > 0 && $tries < $::env(VT_RECOVER_TRIES)} {
    set group [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr tries
    set forward {}
    set back {}
    foreach item $group {
      lassign $item slack inst twin master
      lappend forward [list $inst $twin]
      lappend back [list $inst $master]
    }
    swap_all $forward
    if {[vt_state_ok $keep_slack $slews $loads]} {
      incr swapped [llength $group]
      continue
    }
    swap_all $back
    if {[llength $group] > 1} {
      set half [expr {[llength $group] / 2}]
      set queue [linsert $queue 0 [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]]
    }
  }
  puts [format "vt recovery: %d cells to LVT in %d tries; worst setup slack %.1f ps (%.1f before)" \
    $swapped $tries [sta::time_sta_ui [sta::worst_slack_cmd max]] $before]
  return $swapped
}
