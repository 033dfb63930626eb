# inputs are timed for hold from the mean clock arrival, and many of them
# load registers behind clock gates, which the tree clocks later. one chain
# of buffers at the port serves all of its loads, where repair at the loads
# would take a buffer for each.
proc delay_input_ports {margin buffer setup_room} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach port [get_ports -quiet *] {
      if {[get_property $port direction] ne "input"} {
        continue
      }
      set hold [find_timing_paths -from $port -path_delay min -group_path_count 1]
      if {[llength $hold] == 0 || [get_property [lindex $hold 0] slack] >= $margin} {
        continue
      }
      set setup [find_timing_paths -from $port -path_delay max -group_path_count 1]
      if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] < $setup_room} {
        continue
      }
      set name [get_full_name $port]
      set net [[$block findBTerm $name] getNet]
      regsub -all {[^A-Za-z0-9]+} $name _ base
      insert_buffer -buffer_cell $buffer -net [get_nets -quiet [$net getName]] \
        -buffer_name input_hold_${base}_$pass -net_name input_hold_${base}_$pass
      incr changed
    }
    incr added $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "input hold buffers: $added"
}

# flop whose scan input a net reaches through buffers, and the net at the pin
proc chain_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $current]
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

# whether a net reaches the data pin of a flop, through buffers and inverters
proc feeds_data_pin {net flop} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst eq $flop && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# scan chains are stitched by location before the tree exists, so a chain
# hops between branches of the tree and every hop fails hold at the fast
# corner by the skew and derate of the branches. each chain is put in the
# order of the tree instead, so that flops on one leaf follow each other and
# leaves follow each other as the tree reaches them. the ends of a chain
# stay, and a flop that feeds the data pin of its successor stays next to
# it, which keeps a synchronizer's first stage ahead of its second.
proc order_chains_by_tree {inputs} {
  set block [ord::get_db_block]
  foreach port [lsort -dictionary [get_ports -quiet $inputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set flops {}
    set found [chain_successor $net]
    while {[llength $found] > 0 && [llength $flops] < 100000} {
      lassign $found flop scan_net
      if {[llength $flops] > 0} {
        set ::scan_out([lindex $flops end]) $scan_net
      }
      lappend flops $flop
      set found [chain_successor [[$flop findITerm QN] getNet]]
    }
    if {[llength $flops] < 3} {
      continue
    }

    # units of flops that must stay together
    set units {}
    set unit [list [lindex $flops 0]]
    foreach flop [lrange $flops 1 end] {
      set previous [lindex $unit end]
      set joined [feeds_data_pin [[$previous findITerm QN] getNet] $flop]
      if {$joined} {
        lappend unit $flop
      } else {
        lappend units $unit
        set unit [list $flop]
      }
    }
    lappend units $unit

    # key of a unit: the drivers from the root down to its leaf
    set middle {}
    foreach unit [lrange $units 1 end-1] {
      lappend middle [list [tree_path [lindex $unit 0]] $unit]
    }
    set order [lindex $units 0]
    foreach entry [lsort -index 0 $middle] {
      lappend order {*}[lindex $entry 1]
    }
    if {[llength $units] > 1} {
      lappend order {*}[lindex $units end]
    }

    # each flop keeps the net (and any buffer) that carried its scan data
    # out, so the chain passes the same number of inversions.
    set previous ""
    foreach flop $order {
      if {$previous ne ""} {
        set scan_in [$flop findITerm SI]
        if {[$scan_in getNet] ne $::scan_out($previous)} {
          $scan_in disconnect
          $scan_in connect $::scan_out($previous)
        }
      }
      set previous $flop
    }
    puts "[get_full_name $port]: [llength $order] flops in [llength $units] units"
  }
}

proc tree_path {flop} {
  set path {}
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  join $path /
}
