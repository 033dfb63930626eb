source flow/common.tcl
source flow/scan_enable_tree.tcl
source flow/spare_cells.tcl
load_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc single_input_cell {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[single_input_cell $inst]} {
      set iterm [lindex [input_pins $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# flop behind a net through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![single_input_cell $inst]} {
      return NULL
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return NULL
}

# flop data pins fed by a net through buffers and inverters only
proc fed_data_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isSequential]} {
        lappend pins $iterm
      } elseif {[single_input_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "no clock port found behind [$inst getName]"
    }
    dict lappend flops $root $inst
    set domain($inst) $root
  }
}

# a synchronizer's first stage takes its data straight from a flop of the
# other clock and feeds only its second stage. it is put just ahead of the
# second stage, so that no chain ends on it and its output reaches no
# other logic.
set first_stages {}
foreach root [dict keys $flops] {
  foreach inst [dict get $flops $root] {
    set from [source_flop [[$inst findITerm D] getNet]]
    if {$from eq "NULL" || ![info exists domain($from)] || $domain($from) eq $root} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [fed_data_pins $output]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set second [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![info exists domain($second)] || $domain($second) ne $root} {
      continue
    }
    dict set first_stages $inst $second
  }
}
puts "[dict size $first_stages] synchronizer first stages"

# chains by location, each clock's flops cut into slices along the strip
# and each slice walked in bands from north to south, alternating east
# and west
set band [expr {round(8 * 0.27 * $dbu)}]
set chain 0
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root count
  if {![dict exists $flops $root]} {
    error "no scan flops on clock $root"
  }
  set members {}
  foreach inst [dict get $flops $root] {
    if {![dict exists $first_stages $inst]} {
      lappend members [concat [centre $inst] [list $inst]]
    }
  }
  set members [lsort -integer -index 0 $members]
  set total [llength $members]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set walk {}
    foreach member [lrange $members $first $last] {
      lassign $member x y inst
      set row [expr {-($y / $band)}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend walk [list $row $key $inst]
    }
    set order {}
    foreach step [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
      lappend order [lindex $step 2]
    }
    dict set chains $chain $order
    set chain_clock($chain) $root
    incr chain
  }
  dict unset flops $root
}
if {[dict size $flops] > 0} {
  error "scan flops on clocks without chains: [dict keys $flops]"
}

# first stages ahead of their second stages
dict for {first second} $first_stages {
  dict for {index order} $chains {
    set position [lsearch -exact $order $second]
    if {$position >= 0} {
      dict set chains $index [linsert $order $position $first]
      break
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# drop a net without loads and the ties and buffers that only fed it
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], not by a tie or a buffer"
    }
    foreach pin [input_pins $inst] {
      if {[$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# stitch
set out_gate [$db findMaster $::env(SCAN_OUT_GATE)]
set test_mode_net [port_net $block $::env(SCAN_TEST_MODE)]
set report [open $flow_dir/reports/scan_chains.txt w]
dict for {index order} $chains {
  set previous [port_net $block $::env(SCAN_IN)\[$index\]]
  set position 0
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [output_net $block $inst QN scan_chain_${index}_$position]
    incr position
  }

  # the port is driven by an AND of the last flop and test_mode, so the
  # functional net of the last flop carries no port load. the last flop has
  # no reset, and the gate holds the port at 0 in functional mode as the RTL
  # does. what drove the port before (a tie) is removed.
  set port_name $::env(SCAN_OUT)\[$index\]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  set port [odb::dbNet_create $block $port_name]
  $bterm connect $port
  set last [lindex $order end]
  set gate [odb::dbInst_create $block $out_gate scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $port
  place_at $gate {*}[centre $last]

  puts $report "chain $index clock $chain_clock($index) length [llength $order] first [[lindex $order 0] getName] last [$last getName]"
  puts "chain $index on $chain_clock($index): [llength $order] flops"
}
foreach index [dict keys $chains] {
  puts $report "chain $index order"
  foreach inst [dict get $chains $index] {
    puts $report "  [$inst getName]"
  }
}
close $report

# scan enable tree, from the places of global placement. detailed
# placement builds it again from the legal places.
build_scan_enable_tree [port_net $block $::env(SCAN_ENABLE)]

place_spare_cells $block

connect_supplies

save_stage 5_scan_stitch
