source flow/common.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_repair.tcl
source flow/vt_recover.tcl
source flow/trunk_jogs.tcl
# sign-off read the transition at the end of a long routed net up to about
# 1.5% above the router's own timing (run r18: 90.8 and 91.3 ps where the
# flow read 90 or less), so the repairs on the routed design hold data nets
# to ECO_MAX_SLEW ps.
set ::data_slew_limit $::env(ECO_MAX_SLEW)
load_corners 9_detail_route
read_constraints_after_tree
set_layers
source_route_hook

set block [ord::get_db_block]
set reports $flow_dir/reports
read_spef $flow_dir/9_detail_route.spef
timing_summary $reports/eco_before.txt

# power first: cells with slack to spare go to LVT before the repair rounds,
# which then judge the result in every mode.
recover_vt $::env(VT_RECOVER_SLACK) $::env(VT_RECOVER_SLEW) $::env(VT_RECOVER_KEEP) $::env(VT_RECOVER_BATCH)

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# unchanged cells are locked while new and resized ones are legalized, so
# that the routed wires of the rest stay valid.
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets whose loads still break the transition limit in any mode. a repair
# that finds nothing to change on such a net leaves it as the detailed router
# drew it, which may be a detour around a crowded area (run r18: 2-pin nets
# of about 20 um with 130 to 170 um of wire), so its wires are drawn again.
proc slew_violation_nets {} {
  unset_case_analysis [get_ports $::env(CASE_PORTS)]
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  read_constraints_after_tree
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# a 2-pin net over the transition limit whose wire runs several times its
# half perimeter has been drawn round a crowded area or a macro (run r29: 21
# um across macro 3 of bank 1 with 170 um of wire, 116 ps). it is split by a
# repeater at each end of the detour's far side, in the columns of its two
# pins, so that each part stays short wherever the router takes it.
set detours 0
proc split_detoured_nets {ratio master_name} {
  global detours
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach net [slew_violation_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] != 1} {
      continue
    }
    set pins [$net getTermBBox]
    set half_perimeter [expr {max([$pins dx] + [$pins dy], [$block getDbUnitsPerMicron])}]
    if {[$wire getLength] <= $ratio * $half_perimeter} {
      continue
    }
    set span [$wire getBBox]
    if {[$span yMax] - [$pins yMax] >= [$pins yMin] - [$span yMin]} {
      set y [$span yMax]
    } else {
      set y [$span yMin]
    }
    set load [lindex $loads 0]
    set name eco_detour_$detours
    set near_driver [odb::dbInst_create $block $master ${name}_driver_side]
    set near_load [odb::dbInst_create $block $master ${name}_load_side]
    set first [odb::dbNet_create $block ${name}_first]
    set second [odb::dbNet_create $block ${name}_second]
    $driver disconnect
    $driver connect $first
    [$near_driver findITerm A] connect $first
    [$near_driver findITerm Y] connect $second
    [$near_load findITerm A] connect $second
    [$near_load findITerm Y] connect $net
    foreach {repeater pin} [list $near_driver $driver $near_load $load] {
      set box [[$pin getInst] getBBox]
      $repeater setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
      $repeater setPlacementStatus PLACED
    }
    puts "eco: [$net getName] of [format %.1f [expr {[$wire getLength] / 1000.0}]] um over [format %.1f [expr {$half_perimeter / 1000.0}]] um split at y = [format %.1f [expr {$y / 1000.0}]] um"
    incr detours
    incr count
  }
  return $count
}

proc setup_short {} {
  expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)}
}

proc violations {} {
  expr {[setup_short] || [sta::worst_slack_cmd min] < 0
    || [limit_violations_everywhere -max_slew] > 0 || [limit_violations -max_capacitance] > 0
    || [llength [bare_ports]] > 0}
}

# each repair runs only where its own check fails, because a repair
# without a target resizes cells all over the routed design.
set rounds 0
while {$rounds < $::env(ECO_ROUNDS) && [violations]} {
  set before [cell_state]
  global_route -start_incremental
  split_detoured_nets $::env(ECO_DETOUR_RATIO) $::env(ECO_DETOUR_BUFFER)
  sharpen_clock_nets $::env(ECO_CLOCK_SLEW_TARGET) 1
  if {[limit_violations_everywhere -max_slew] > 0 || [limit_violations -max_capacitance] > 0} {
    repair_design_everywhere
  }
  if {[setup_short]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(SETUP_REPAIR_OPTIONS)
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  buffer_bare_ports $::env(PORT_BUFFER)
  connect_supplies
  legalize_new_cells $before
  set touched [changed_nets $before]
  foreach net [slew_violation_nets] {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  puts "eco round [expr {$rounds + 1}]: [llength $touched] nets touched"
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -guide_file $flow_dir/route_eco.guide
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
      -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
  }
  incr rounds
  file mkdir $flow_dir/eco_rounds
  write_def $flow_dir/eco_rounds/round_$rounds.def
  extract_routed $flow_dir/eco_rounds/round_$rounds.def $flow_dir/eco_rounds/round_$rounds.spef
}

# the repairs' routes and the first detailed route can leave a trunk wire
# jogging through the layers below the trunk's; those trunks are routed again
if {[reroute_trunk_jogs $::env(TRUNK_PIN_REACH) $::env(TRUNK_JOG_CLEARANCE) $reports] > 0} {
  if {[check_antennas] > 0} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
      -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
  }
  if {[llength [trunk_jogs $::env(TRUNK_PIN_REACH)]] > 0} {
    puts "eco: trunk jogs remain after the reroute"
  }
}

check_placement -verbose
save_stage 10_eco

extract_routed $flow_dir/10_eco.def $flow_dir/10_eco.spef
timing_summary $reports/eco_after.txt
