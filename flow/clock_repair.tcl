# The tree builder bounds the edges at the registers only, so a clock net
# whose edge at a buffer input comes out slow has its driver enlarged here.
proc sharpen_clock_nets {limit} {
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
    set position [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$position < 0 || $position == [llength $sizes] - 1} {
      puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] of [[$driver getMaster] getName] has no larger size"
      continue
    }
    $driver swapMaster [$db findMaster [lindex $sizes [expr {$position + 1}]]]
    lappend resized [$driver getName]
    puts "clock net [$net getName]: edge [format %.1f $slew] ps, driver [$driver getName] enlarged"
  }
  return $resized
}
