# scan enable tree, designed for the transition limit by region (see the
# specification, Scan enable tree). the loads are split into compact groups,
# each driven by a buffer at its centre: the enable pins in groups of at most
# the leaf fanout within the leaf span, the leaf buffers in groups of at most
# the region fanout within the region span, and the region buffers in tap
# groups. a trunk of repeaters runs along the north band from the port, and
# each tap hangs from its step of the trunk through a drop of repeaters, one
# every drop step, so that no net of the tree runs far.

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc microns {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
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

# groups that never span a macro: the points are first split by the gap
# between macros that they stand in, or the band above the macro row
proc split_by_gaps {points fanout span} {
  set edges {}
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [$box xMax]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  set parts [dict create]
  foreach point $points {
    lassign $point x y
    if {$y > $top} {
      dict lappend parts north $point
      continue
    }
    set gap 0
    foreach edge $edges {
      if {$edge <= $x} {
        incr gap
      }
    }
    dict lappend parts $gap $point
  }
  set groups {}
  dict for {part members} $parts {
    lappend groups {*}[split_groups $members $fanout $span]
  }
  return $groups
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

# a tap at the centre of its region buffers, fed from the trunk net through
# repeaters that stand one drop step apart on the way down. the first stands
# beside the trunk, so the trunk takes one small input for each tap.
proc drive_tap {group input master drop_master name trunk_y step} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach point $group {
    lassign $point load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]

  set number 0
  set drop_y $trunk_y
  while {1} {
    set repeater [odb::dbInst_create $block $drop_master ${name}_drop_${number}_buffer]
    set net [odb::dbNet_create $block ${name}_drop_$number]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $net
    place_at $repeater $x $drop_y
    set input $net
    incr number
    if {$drop_y - $y <= $step} {
      break
    }
    set drop_y [expr {$drop_y - $step}]
  }

  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  foreach point $group {
    [lindex $point 2] connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_at $buffer $x $y
}

# enable pins behind the port, through the buffers of an earlier tree and
# any buffer that repair put into it. the buffers passed are kept in
# tree_buffers, for removal.
set tree_buffers {}
proc scan_enable_pins {enable_net} {
  global tree_buffers
  set tree_buffers {}
  set pins {}
  set nets [list $enable_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match scan_enable_* [$inst getName]] && \
          ![string match BUF* [[$inst getMaster] getName]]} {
        lappend pins $iterm
        continue
      }
      lappend tree_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# the buffers that scan_enable_pins passed, and the nets they drive
proc remove_scan_enable_tree {} {
  global tree_buffers
  foreach inst $tree_buffers {
    $inst setDoNotTouch 0
  }
  foreach inst $tree_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set tree_buffers {}
}

# builds the tree anew from the places of its loads
proc build_scan_enable_tree {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [scan_enable_pins $enable_net] {
    lappend loads [concat [centre [$iterm getInst]] [list $iterm]]
  }
  set removed [llength $::tree_buffers]
  remove_scan_enable_tree

  set leaf_groups [split_by_gaps $loads $::env(SCAN_ENABLE_LEAF_FANOUT) [microns $::env(SCAN_ENABLE_LEAF_SPAN)]]
  set leaves [drive_groups $leaf_groups [$db findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)] scan_enable_leaf]
  set region_groups [split_by_gaps $leaves $::env(SCAN_ENABLE_REGION_FANOUT) [microns $::env(SCAN_ENABLE_REGION_SPAN)]]
  set regions [drive_groups $region_groups [$db findMaster $::env(SCAN_ENABLE_REGION_BUFFER)] scan_enable_region]

  # trunk from the port westwards, one repeater a step, with its taps
  set core [$block getCoreArea]
  set step [microns $::env(SCAN_ENABLE_TRUNK_STEP)]
  set trunk_y [expr {[$core yMax] - [microns $::env(SCAN_ENABLE_TRUNK_DEPTH)]}]
  set trunk_master [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]
  set tap_master [$db findMaster $::env(SCAN_ENABLE_TAP_BUFFER)]
  set drop_master [$db findMaster $::env(SCAN_ENABLE_DROP_BUFFER)]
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
      drive_tap $group $net $tap_master $drop_master scan_enable_tap_${slice}_$number $trunk_y \
        [microns $::env(SCAN_ENABLE_DROP_STEP)]
      incr number
    }
  }
  # later repair would take the shift paths' slack as smaller cells, which
  # then break the transition limit, so the cells are kept as built
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "scan enable tree: [llength $loads] loads, $removed old buffers removed, [llength $leaves] leaf buffers, [llength $regions] region buffers, [expr {$last_slice + 1}] trunk steps"
}
