lassign $argv netlist_path report_path
set expected_chains $::env(SCAN_CHAINS)
set scan_in $::env(SCAN_IN)
set scan_out $::env(SCAN_OUT)
set test_mode $::env(SCAN_TEST_MODE)

set output_pins {Y QN Q GCLK H L CON SN rd_out}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# netlist
set file [open $netlist_path]
set text [read $file]
close $file
set body [string range $text [string first ";" $text] end]

set master [dict create]
set pins [dict create]
set loads [dict create]
set driver [dict create]
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name connections]} {
    continue
  }
  if {$cell in {input output wire inout module assign}} {
    continue
  }
  dict set master $name $cell
  foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)} $connections] {
    if {$net eq ""} {
      continue
    }
    dict set pins $name $pin $net
    if {$pin in $output_pins} {
      dict set driver $net [list $name $pin]
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}

proc is_scan_flop {name} {
  string match SDF* [dict get $::master $name]
}

proc is_repeater {name} {
  regexp {^(BUF|INV|CKINV|HB)} [dict get $::master $name]
}

proc is_inverter {name} {
  regexp {^(INV|CKINV)} [dict get $::master $name]
}

proc output_net {name} {
  dict for {pin net} [dict get $::pins $name] {
    if {$pin in $::output_pins} {
      return $net
    }
  }
  return ""
}

# test_mode through buffers
proc is_test_mode {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $::test_mode} {
      return 1
    }
    if {![dict exists $::driver $net]} {
      return 0
    }
    set name [lindex [dict get $::driver $net] 0]
    if {![regexp {^(BUF|HB)} [dict get $::master $name]] || ![dict exists $::pins $name A]} {
      return 0
    }
    set net [dict get $::pins $name A]
  }
  return 0
}

# an AND that passes the chain to its port only while test_mode is high
proc is_test_mode_gate {name pin} {
  if {![regexp {^AND2} [dict get $::master $name]] || $pin ni {A B}} {
    return 0
  }
  set other [dict get {A B B A} $pin]
  if {![dict exists $::pins $name $other]} {
    return 0
  }
  is_test_mode [dict get $::pins $name $other]
}

# next element of a chain behind a net, a scan input or a scan output port
# reached through buffers, inverters and the test_mode gate at the port.
# functional fanout ends anywhere else.
proc chain_targets {net} {
  set targets {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {[string match "$::scan_out\\\[*\\\]" $current]} {
      lappend targets [list port $current $inversions]
    }
    if {![dict exists $::loads $current]} {
      continue
    }
    foreach load [dict get $::loads $current] {
      lassign $load name pin
      if {$pin eq "SI" && [is_scan_flop $name]} {
        lappend targets [list flop $name $inversions]
      } elseif {[is_repeater $name] || [is_test_mode_gate $name $pin]} {
        set next [output_net $name]
        if {$next ne "" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue [list $next [expr {$inversions + [is_inverter $name]}]]
        }
      }
    }
  }
  return $targets
}

# clock port behind a clock pin
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $::driver $net]} {
      return $net
    }
    lassign [dict get $::driver $net] name pin
    set cell [dict get $::master $name]
    if {[string match ICG* $cell]} {
      set net [dict get $::pins $name CLK]
    } elseif {[is_repeater $name]} {
      set net [dict get $::pins $name A]
    } else {
      return "$name/$pin"
    }
  }
  return ""
}

# expected chains
set chain_clock {}
foreach entry $expected_chains {
  lassign [split $entry :] clock count
  for {set index 0} {$index < $count} {incr index} {
    lappend chain_clock $clock
  }
}

# trace
set on_chain [dict create]
set report [open $report_path w]
set plusargs {}
for {set chain 0} {$chain < [llength $chain_clock]} {incr chain} {
  set net "$scan_in\[$chain\]"
  set order {}
  set inversions 0
  set clocks {}
  set ended 0
  while {!$ended} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      fail "chain $chain: [llength $targets] scan targets behind $net after [llength $order] flops ([lrange $targets 0 3])"
      break
    }
    lassign [lindex $targets 0] kind name steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$name ne "$scan_out\[$chain\]"} {
        fail "chain $chain ends at $name"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain $name]} {
      fail "chain $chain reaches $name again, which is on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend order $name
    incr inversions
    dict set clocks [clock_root [dict get $pins $name CLK]] 1
    set net [dict get $pins $name QN]
  }
  set clock [lindex $chain_clock $chain]
  if {[dict keys $clocks] ne [list $clock]} {
    fail "chain $chain is clocked by [dict keys $clocks], expected $clock"
  }
  set invert [expr {$inversions % 2}]
  puts $report "chain $chain clock $clock length [llength $order] inversions $inversions invert $invert ended $ended"
  puts "chain $chain on $clock: [llength $order] flops, $inversions inversions"
  lappend plusargs "+length$chain=[llength $order]" "+invert$chain=$invert"
  set chain_order($chain) $order
}

# a pin on the output of a tie cell
proc tied {name pin} {
  if {![dict exists $::pins $name $pin]} {
    return 0
  }
  set net [dict get $::pins $name $pin]
  if {![dict exists $::driver $net]} {
    return 0
  }
  string match TIE* [dict get $::master [lindex [dict get $::driver $net] 0]]
}

# every scan flop on a chain, but the spare flops, whose data inputs are tied
set scan_flops 0
set spare_flops 0
dict for {name cell} $master {
  if {![string match SDF* $cell]} {
    continue
  }
  if {[tied $name D] && [tied $name SI] && [tied $name SE]} {
    incr spare_flops
    if {[dict exists $on_chain $name]} {
      fail "spare flop $name is on chain [dict get $on_chain $name]"
    }
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain $name]} {
    fail "scan flop $name is on no chain"
  }
}
puts $report "scan flops $scan_flops on chains [dict size $on_chain], spare flops $spare_flops"
for {set chain 0} {$chain < [llength $chain_clock]} {incr chain} {
  puts $report "chain $chain order"
  foreach name $chain_order($chain) {
    puts $report "  $name"
  }
}
close $report

set file [open [file rootname $report_path].args w]
puts $file [join $plusargs \n]
close $file

puts "$scan_flops scan flops, [dict size $on_chain] on chains, $spare_flops spare flops, [llength $failures] faults"
exit [expr {[llength $failures] > 0}]
