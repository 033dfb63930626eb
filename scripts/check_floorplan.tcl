set def $::env(CHECK_DEF)
set report_path $::env(CHECK_REPORT)
set check_chains $::env(CHECK_CHAINS)

# targets of the floorplan and of scan
set die_area_max 46200.0
set utilization_start 52.0
set utilization_placed_max 60.0
set aspect_target 4.0
set aspect_tolerance 0.4
set margin_min 2.0
set channel_min 9.0
set halo_min 1.0
set centre_min 60.0
set clock_offset_max 5.0
set macro_count 12
set signal_layer_top M7
set power_layers {M8 M9}
set pin_layer_long M5
set pin_layer_short M4
set pin_layer_clock M7
set chain_clocks {clk clk clk clk clk clk clk clk clk clk clk clk clk clk clk clk reg_clk}
set chain_spread_max 4
set non_scan_max 4
set enable_fanout_max 32
set spare_clusters_expected [expr {[lindex $::env(SPARE_CENTRE_GRID) 0] * [lindex $::env(SPARE_CENTRE_GRID) 1] + $::env(SPARE_BAND_CLUSTERS) + $macro_count}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}
set failures 0

proc expect {condition item detail} {
  global results failures
  if {[uplevel 1 [list expr $condition]]} {
    lappend results "pass  $item: $detail"
  } else {
    lappend results "FAIL  $item: $detail"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# settings
expect {abs($::env(CORE_WIDTH) / $::env(CORE_HEIGHT) - $aspect_target) <= $aspect_tolerance} "settings aspect" \
  [format "CORE_WIDTH x CORE_HEIGHT %s x %s um, target %.1f" $::env(CORE_WIDTH) $::env(CORE_HEIGHT) $aspect_target]
expect {$::env(MACRO_CHANNEL) >= $channel_min} "settings channel" "MACRO_CHANNEL $::env(MACRO_CHANNEL), at least $channel_min"
expect {$::env(MACRO_HALO) >= $halo_min} "settings halo" "MACRO_HALO $::env(MACRO_HALO), at least $halo_min"
expect {$::env(MAX_ROUTING_LAYER) eq $signal_layer_top} "settings signal layers" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), top $signal_layer_top"
expect {$::env(MIN_ROUTING_LAYER) in {M1 M2}} "settings lowest signal layer" "$::env(MIN_ROUTING_LAYER)"
expect {$::env(LONG_EDGE_PIN_LAYER) eq $pin_layer_long && $::env(SHORT_EDGE_PIN_LAYER) eq $pin_layer_short && $::env(CLOCK_PIN_LAYER) eq $pin_layer_clock} \
  "settings pin layers" "long $::env(LONG_EDGE_PIN_LAYER), short $::env(SHORT_EDGE_PIN_LAYER), clock $::env(CLOCK_PIN_LAYER)"
set chain_setting {}
foreach clock $chain_clocks {
  dict incr chain_setting $clock
}
set chain_setting [join [lmap {clock count} $chain_setting {string cat $clock : $count}]]
expect {$::env(SCAN_CHAINS) eq $chain_setting} "settings chains" "SCAN_CHAINS $::env(SCAN_CHAINS), target $chain_setting"

# die and core
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set margins [list [expr {$core_left - $die_left}] [expr {$core_bottom - $die_bottom}] \
  [expr {$die_right - $core_right}] [expr {$die_top - $core_top}]]
expect {[tcl::mathfunc::min {*}$margins] >= $margin_min} "core margin" [format "%.2f um at least, target %.1f" [tcl::mathfunc::min {*}$margins] $margin_min]
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
expect {abs($core_right - $core_left - $::env(CORE_WIDTH)) < 0.001 && abs($core_top - $core_bottom - $::env(CORE_HEIGHT)) < 0.001} "core size" \
  [format "%.3f x %.3f um, settings %s x %s um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
set die_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
expect {$die_area <= $die_area_max} "die area" [format "%.1f um2, at most %.0f" $die_area $die_area_max]
expect {abs($aspect - $aspect_target) <= $aspect_tolerance} "core aspect" [format "%.2f, target %.1f" $aspect $aspect_target]

# utilization of cells, taps and macros over the core
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
expect {$utilization >= $utilization_start - 1.0 && $utilization <= $utilization_placed_max} "utilization" \
  [format "%.1f%%, from %.0f%% at the floorplan to at most %.0f%% placed" $utilization $utilization_start $utilization_placed_max]

# macros by bank and kind
expect {[llength $macros] == $macro_count} "macro count" "[llength $macros], target $macro_count"
set west {}
set east {}
set named 1
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $::env(MACRO_BANK_REGEX) $name -> bank] || ![regexp $::env(MACRO_KIND_REGEX) $name -> kind]} {
    expect 0 "macro $name" "names no bank or kind"
    set named 0
    continue
  }
  set box [box_of [$inst getBBox]]
  set orient [$inst getOrient]
  set placed [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}]
  expect {[lindex $box 1] == $core_bottom} "macro $name south" [format "bottom %.3f um, core bottom %.3f um" [lindex $box 1] $core_bottom]
  expect $placed "macro $name fixed" [$inst getPlacementStatus]
  if {$bank in {0 1}} {
    expect {$orient eq "MY"} "macro $name orientation" "$orient, bank $bank takes MY"
    lappend west [list [lindex $box 0] $bank $name $box]
  } else {
    expect {$orient eq "R0"} "macro $name orientation" "$orient, bank $bank takes R0"
    lappend east [list [lindex $box 0] $bank $name $box]
  }
}

# banks 0 and 1 at the west end in that order, banks 2 and 3 at the east end
set west [lsort -real -index 0 $west]
set east [lsort -real -index 0 $east]
expect {[lmap entry $west {lindex $entry 1}] eq {0 0 0 1 1 1}} "west banks" "[lmap entry $west {lindex $entry 1}] from the west edge"
expect {[lmap entry $east {lindex $entry 1}] eq {2 2 2 3 3 3}} "east banks" "[lmap entry $east {lindex $entry 1}] to the east edge"
set west_max 0.0
foreach entry $west {
  set west_max [expr {max($west_max, [lindex $entry 0])}]
}
set east_min $core_right
foreach entry $east {
  set east_min [expr {min($east_min, [lindex $entry 0])}]
}
foreach entry $east {
  expect {[lindex $entry 0] > $west_max} "macro [lindex $entry 2] side" "east of every west macro"
}

# pin-side channels
set centre_left $core_left
set centre_right $core_right
set boxes [lmap inst $macros {box_of [$inst getBBox]}]
foreach entry [concat $west $east] {
  lassign $entry x bank name box
  lassign $box left bottom right top
  if {$bank in {0 1}} {
    set channel [list $right $bottom [expr {$right + $channel_min}] $top]
    set centre_left [expr {max($centre_left, $right + $channel_min)}]
  } else {
    set channel [list [expr {$left - $channel_min}] $bottom $left $top]
    set centre_right [expr {min($centre_right, $left - $channel_min)}]
  }
  set clear 1
  foreach other $boxes {
    if {[overlaps $channel $other]} {
      set clear 0
    }
  }
  expect $clear "macro $name channel" [format "%.1f um free on the pin side" $channel_min]
}
expect {$centre_right - $centre_left >= $centre_min} "centre region" \
  [format "%.1f to %.1f um, at least %.0f um wide" $centre_left $centre_right $centre_min]

# rows clear of every macro
set row_hits 0
foreach row [$block getRows] {
  set row_box [box_of [$row getBBox]]
  foreach box $boxes {
    lassign $box left bottom right top
    set halo_box [list [expr {$left - $halo_min + 0.001}] [expr {$bottom - $halo_min + 0.001}] \
      [expr {$right + $halo_min - 0.001}] [expr {$top + $halo_min - 0.001}]]
    if {[overlaps $row_box $halo_box]} {
      incr row_hits
    }
  }
}
expect {$row_hits == 0} "macro halos" "$row_hits rows within $halo_min um of a macro"

# channel density against the cap that placement was given
foreach entry [concat $west $east] {
  lassign $entry x bank name box
  lassign $box left bottom right top
  if {$bank in {0 1}} {
    set channel [list $right $bottom [expr {$right + $::env(MACRO_CHANNEL)}] $top]
  } else {
    set channel [list [expr {$left - $::env(MACRO_CHANNEL)}] $bottom $left $top]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] row_left row_bottom row_right row_top
    lassign $channel channel_left channel_bottom channel_right channel_top
    set width [expr {min($row_right, $channel_right) - max($row_left, $channel_left)}]
    set height [expr {min($row_top, $channel_top) - max($row_bottom, $channel_bottom)}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + $width * $height}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    lassign [box_of [$inst getBBox]] cell_left cell_bottom cell_right cell_top
    set x [expr {($cell_left + $cell_right) / 2}]
    set y [expr {($cell_bottom + $cell_top) / 2}]
    lassign $channel channel_left channel_bottom channel_right channel_top
    if {$x >= $channel_left && $x < $channel_right && $y >= $channel_bottom && $y < $channel_top} {
      set used [expr {$used + ($cell_right - $cell_left) * ($cell_top - $cell_bottom)}]
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0.0}]
  expect {$density <= $::env(CHANNEL_MAX_DENSITY) + 5.0} "macro $name channel density" \
    [format "%.0f%%, cap %s%%" $density $::env(CHANNEL_MAX_DENSITY)]
}

# pins by edge and layer
set macro_top $core_bottom
foreach box $boxes {
  set macro_top [expr {max($macro_top, [lindex $box 3])}]
}
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return {}
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  set box [lindex $boxes 0]
  list [[$box getTechLayer] getName] {*}[box_of $box]
}
proc edge_of {left bottom right top} {
  global die_left die_bottom die_right die_top
  if {abs($top - $die_top) < 0.001} {
    return north
  } elseif {abs($bottom - $die_bottom) < 0.001} {
    return south
  } elseif {abs($left - $die_left) < 0.001} {
    return west
  } elseif {abs($right - $die_right) < 0.001} {
    return east
  }
  return inside
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set place [pin_place $bterm]
  if {$place eq {}} {
    lappend pin_faults "$name has no single pin shape"
    continue
  }
  lassign $place layer left bottom right top
  set edge [edge_of $left $bottom $right $top]
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  if {$name eq $::env(CLOCK_PIN)} {
    set want [list north $pin_layer_clock]
    set inside [expr {abs($x - ($die_left + $die_right) / 2) <= $clock_offset_max}]
  } elseif {[string match cry_* $name] || $name eq "rst_n"} {
    set want [list north $pin_layer_long]
    set inside [expr {$x >= $centre_left && $x <= $centre_right}]
  } elseif {[string match trn_* $name]} {
    set want [list south $pin_layer_long]
    set inside [expr {$x >= $centre_left && $x <= $centre_right}]
  } elseif {[string match reg_* $name]} {
    set want [list west $pin_layer_short]
    set inside [expr {$y >= $macro_top}]
  } elseif {$name in {test_mode scan_en} || [string match scan_in* $name] || [string match scan_out* $name]} {
    set want [list east $pin_layer_short]
    set inside [expr {$y >= $macro_top}]
  } else {
    lappend pin_faults "$name belongs to no edge"
    continue
  }
  if {[list $edge $layer] ne $want || !$inside} {
    lappend pin_faults [format "%s on the %s edge, %s, at (%.2f, %.2f), wants %s" $name $edge $layer $x $y $want]
  }
}
expect {[llength $pin_faults] == 0} "pins" "[llength $pin_faults] of $pin_count misplaced"
foreach fault [lrange $pin_faults 0 19] {
  lappend results "      $fault"
}

# power grid straps by layer, without the fill between stacked vias
set supply_layers {}
set m6_over_macros 0
set m5_over_macro {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$wire getTechLayer]
      set layer_name [$layer getName]
      dict set supply_layers $layer_name 1
      set box [box_of $wire]
      foreach macro_box $boxes {
        if {[overlaps $box $macro_box]} {
          if {$layer_name eq "M6"} {
            incr m6_over_macros
          } elseif {$layer_name eq "M5"} {
            dict set m5_over_macro $macro_box [$net getName] 1
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        expect {[[$box getTechLayer] getName] eq [lindex $power_layers end]} "supply pin [$bterm getName]" \
          "on [[$box getTechLayer] getName], target [lindex $power_layers end]"
        break
      }
    }
  }
}
foreach layer $power_layers {
  expect {[dict exists $supply_layers $layer]} "supply mesh on $layer" "[lsort [dict keys $supply_layers]]"
}
expect {$m6_over_macros == 0} "no M6 straps over the macros" "$m6_over_macros M6 supply shapes over a macro"
set fed 0
foreach box $boxes {
  if {[dict exists $m5_over_macro $box] && [dict size [dict get $m5_over_macro $box]] == 2} {
    incr fed
  }
}
expect {$fed == [llength $boxes]} "M5 straps over the macros" "$fed of [llength $boxes] macros crossed by both supplies on M5"

# chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc through_cell {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[through_cell $inst]} {
      set iterm [first_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![through_cell $inst]} {
      return NULL
    }
    set net [[first_input $inst] getNet]
  }
  return NULL
}

# test_mode through buffers
proc is_test_mode {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $::env(SCAN_TEST_MODE)}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[first_input $inst] getNet]
  }
  return 0
}

# an AND that passes the chain to its port only while test_mode is high
proc test_mode_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getMTerm] ne [$iterm getMTerm]} {
      return [is_test_mode [$other getNet]]
    }
  }
  return 0
}

proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[through_cell $inst] && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# an input on the output of a tie cell
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# spare cells: every input tied but a flop's clock, every output open, fixed
set spare_count 0
set tie_count 0
set spare_faults {}
set spare_clusters {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  regexp {^spare_([a-z]+_[0-9]+)_} [$inst getName] -> cluster
  dict incr spare_clusters $cluster
  if {[string match TIE* [$master getName]]} {
    incr tie_count
  } else {
    incr spare_count
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend spare_faults "[$inst getName] not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match $::env(SPARE_CLOCKED) [$master getName]]} {
        if {[clock_of $iterm] eq ""} {
          lappend spare_faults "[$inst getName] unclocked"
        }
      } elseif {![tied $iterm]} {
        lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] not tied"
      }
    } elseif {[$iterm isOutputSignal] && ![string match TIE* [$master getName]] && [$iterm getNet] ne "NULL"} {
      lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] connected"
    }
  }
}
expect {[dict size $spare_clusters] == $spare_clusters_expected && [llength $spare_faults] == 0} "spare cells" \
  "$spare_count spares and $tie_count ties in [dict size $spare_clusters] clusters of $spare_clusters_expected, [llength $spare_faults] faults [lrange $spare_faults 0 3]"

if {$check_chains} {
  set scan_flops {}
  set spare_flops 0
  set non_scan {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match SDF* [$master getName]] && [tied [$inst findITerm D]] && [tied [$inst findITerm SI]] && [tied [$inst findITerm SE]]} {
      # a spare flop, out of the chains
      incr spare_flops
    } elseif {[string match SDF* [$master getName]]} {
      dict set scan_flops $inst 0
    } else {
      set asynchronous [expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}]
      lappend non_scan [list [$inst getName] $asynchronous]
    }
  }
  expect {[llength $non_scan] <= $non_scan_max && [llength [lsearch -all -index 1 $non_scan 0]] == 0} "non-scan flops" \
    "[llength $non_scan], each with an asynchronous reset, at most $non_scan_max (the reset synchronizers)"

  set lengths {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set in_port [$block findBTerm $::env(SCAN_IN)\[$index\]]
    set out_port [$block findBTerm $::env(SCAN_OUT)\[$index\]]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      expect 0 "chain $index" "no scan ports"
      continue
    }
    set net [$in_port getNet]
    set members {}
    set fault ""
    while {$fault eq ""} {
      set next {}
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        set fault "a net feeds [llength $next] scan inputs"
        break
      }
      set flop [lindex $next 0]
      if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] != 0} {
        set fault "[$flop getName] is met twice"
        break
      }
      dict set scan_flops $flop [expr {$index + 1}]
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set fault "[$flop getName] drives nothing"
      }
    }
    if {$fault eq "" && [llength $members] > 0} {
      set reaches 0
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {[lsearch -exact [$current getBTerms] $out_port] >= 0} {
          set reaches 1
        }
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && ([through_cell $inst] || [test_mode_gate $iterm])} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
      if {!$reaches} {
        set fault "the last flop does not reach $::env(SCAN_OUT)\[$index\]"
      }
    }
    if {$fault eq "" && [llength $members] == 0} {
      set fault "no flops"
    }
    expect {$fault eq ""} "chain $index stitched" [expr {$fault eq "" ? "[llength $members] flops" : $fault}]
    if {[llength $members] == 0} {
      continue
    }
    lappend lengths [list $index [llength $members]]

    set wrong 0
    foreach flop $members {
      if {[clock_of [$flop findITerm CLK]] ne [lindex $chain_clocks $index]} {
        incr wrong
      }
    }
    expect {$wrong == 0} "chain $index clock" "$wrong flops off [lindex $chain_clocks $index]"

    # a synchronizer's first stage takes a flop of the other clock and feeds
    # only the data pin of its second stage.
    set last [lindex $members end]
    set own_clock [clock_of [$last findITerm CLK]]
    set source [flop_behind [[$last findITerm D] getNet]]
    set first_stage 0
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL" && [clock_of [$source findITerm CLK]] ne $own_clock} {
      set loads [loads_through_buffers [[$last findITerm QN] getNet]]
      set data_loads [lsearch -all -inline -regexp [lmap iterm $loads {[$iterm getMTerm] getName}] {^D$}]
      if {[llength $data_loads] == 1 && [llength $loads] <= 2} {
        set first_stage 1
      }
    }
    expect {!$first_stage} "chain $index end" "[$last getName]"
  }

  set missed 0
  dict for {flop chain} $scan_flops {
    if {$chain == 0} {
      incr missed
    }
  }
  expect {$missed == 0} "scan flops in chains" "$missed of [dict size $scan_flops] in no chain, and $spare_flops spare flops with every data input tied"
  set core_lengths [lmap entry $lengths {expr {[lindex $entry 0] < 16 ? [lindex $entry 1] : [continue]}}]
  if {[llength $core_lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    expect {$spread <= $chain_spread_max} "chain balance" "lengths $core_lengths differ by $spread"
  }

  # scan enable through a tree of buffers
  set enable [$block findBTerm $::env(SCAN_ENABLE)]
  set nets [list [$enable getNet]]
  set widest 0
  set reached 0
  set foreign 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set fanout 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } else {
        incr foreign
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  expect {$reached >= [dict size $scan_flops] && $foreign == 0} "scan enable loads" "$reached enable pins, $foreign other loads"
  expect {$widest <= $enable_fanout_max} "scan enable tree" "widest fanout $widest, at most $enable_fanout_max"
}

set report [open $report_path w]
puts $report "check of $def"
foreach line $results {
  puts $report $line
}
puts $report "$failures failed"
close $report
foreach line $results {
  puts $line
}
if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
