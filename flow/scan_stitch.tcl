source flow/common.tcl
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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

# scan enable tree, designed for the transition limit by region (see the
# specification, Scan enable tree). the loads are split into compact groups,
# each driven by a buffer at its centre: the enable pins in groups of at most
# the leaf fanout within the leaf span, the leaf buffers in groups of at most
# the region fanout within the region span. a trunk of repeaters runs along
# the north band from the port, and each step of it drives one tap buffer,
# and its taps take the region buffers of its slice of the die, a few each.
set enable_net [port_net $block $::env(SCAN_ENABLE)]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads [concat [centre [$iterm getInst]] [list $iterm]]
}

# groups of at most $fanout points whose box has a half perimeter of at most
# $span, by halving the longer side of the box at the median
proc split_groups {points fanout span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $fanout && $width + $height <= $span} {
    return [list $points]
  }
  if {[llength $points] < 2} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_groups [lrange $sorted $half end] $fanout $span]
}

# one buffer for each group, at the mean place of its loads. returns the
# buffers' inputs as points.
proc drive_groups {groups master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set number 0
  foreach group $groups {
    set name ${prefix}_$number
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach point $group {
      lassign $point load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr number
  }
  return $inputs
}

proc microns {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# a tap buffer at the mean place of its region buffers, fed from the trunk
proc drive_tap {group input master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  set x 0
  set y 0
  foreach point $group {
    lassign $point load_x load_y iterm
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_at $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

set leaf_groups [split_groups $loads $::env(SCAN_ENABLE_LEAF_FANOUT) [microns $::env(SCAN_ENABLE_LEAF_SPAN)]]
set leaves [drive_groups $leaf_groups [$db findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)] scan_enable_leaf]
set region_groups [split_groups $leaves $::env(SCAN_ENABLE_REGION_FANOUT) [microns $::env(SCAN_ENABLE_REGION_SPAN)]]
set regions [drive_groups $region_groups [$db findMaster $::env(SCAN_ENABLE_REGION_BUFFER)] scan_enable_region]

# trunk from the port westwards, one repeater a step, each with a tap
set core [$block getCoreArea]
set step [microns $::env(SCAN_ENABLE_TRUNK_STEP)]
set trunk_y [expr {[$core yMax] - [microns $::env(SCAN_ENABLE_TRUNK_DEPTH)]}]
set trunk_master [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(SCAN_ENABLE_TAP_BUFFER)]
set slices [dict create]
foreach region $regions {
  set slice [expr {([$core xMax] - [lindex $region 0]) / $step}]
  dict lappend slices $slice $region
}
set last_slice [tcl::mathfunc::max {*}[dict keys $slices]]
set input $enable_net
for {set slice 0} {$slice <= $last_slice} {incr slice} {
  set x [expr {[$core xMax] - $slice * $step - $step / 2}]
  set name scan_enable_trunk_$slice
  set repeater [odb::dbInst_create $block $trunk_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$repeater findITerm A] connect $input
  [$repeater findITerm Y] connect $net
  place_at $repeater $x $trunk_y
  set input $net
  if {![dict exists $slices $slice]} {
    continue
  }
  set tap_groups [split_groups [dict get $slices $slice] $::env(SCAN_ENABLE_TAP_FANOUT) \
    [microns $::env(SCAN_ENABLE_TAP_SPAN)]]
  set number 0
  foreach group $tap_groups {
    drive_tap $group $net $tap_master scan_enable_tap_${slice}_$number
    incr number
  }
}
puts "scan enable tree: [llength $loads] loads, [llength $leaves] leaf buffers, [llength $regions] region buffers, [expr {$last_slice + 1}] trunk steps"

connect_supplies

save_stage 5_scan_stitch
