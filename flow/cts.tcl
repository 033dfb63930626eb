source flow/common.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_repair.tcl
source flow/hold.tcl
source flow/scan_enable_tree.tcl
source flow/spare_cells.tcl
load_corners 6_detail_place
read_constraints
set_layers
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# spine along the north band
# the root stands under the clock pin, and a repeater every step carries
# the spine to each end of the strip.
set port [$block findBTerm $::env(CLOCK_PIN)]
set port_net [$port getNet]
set port_box [$port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set spine_y [expr {[$core yMax] - round($::env(CTS_SPINE_DEPTH) * $dbu)}]
set tap_y [expr {$spine_y - 2 * $row_height}]
set step [expr {round($::env(CTS_SPINE_STEP) * $dbu)}]
set spine_master [$db findMaster $::env(CTS_SPINE_BUFFER)]
set tap_master [$db findMaster $::env(CTS_TAP_BUFFER)]

set spare_clocks [unhang_spare_clocks $port_net]
set sinks [$port_net getITerms]
set root_net [clock_net clock_spine_root]
clock_buffer $spine_master clock_spine_root_buffer $root_x $spine_y $port_net $root_net
set nodes [list [list centre $root_x $root_net]]
foreach {side sign} {west -1 east 1} {
  set input $root_net
  for {set index 1} {1} {incr index} {
    set x [expr {$root_x + $sign * $index * $step}]
    if {$x < [$core xMin] + $step / 4 || $x > [$core xMax] - $step / 4} {
      break
    }
    set net [clock_net clock_spine_${side}_$index]
    clock_buffer $spine_master clock_spine_${side}_${index}_buffer $x $spine_y $input $net
    lappend nodes [list ${side}_$index $x $net]
    set input $net
  }
}

# one tap at every node, which keeps the loads of the tree off the spine
set taps {}
foreach node $nodes {
  lassign $node name x net
  set tap_net [clock_net clock_tap_$name]
  clock_buffer $tap_master clock_tap_${name}_buffer $x $tap_y $net $tap_net
  lappend taps [list $x $tap_net]
}

# every sink of the port to the nearest tap along the strip
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach tap $taps {
    lassign $tap tap_x tap_net
    set distance [expr {abs($tap_x - $x)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tap_net
      set nearest_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
foreach tap $taps {
  set net [lindex $tap 1]
  puts "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}

# the spine cells are kept, and the tree builder balances the taps against
# each other, with delay buffers on the spine nets where it needs them.
connect_supplies
detailed_placement
set spine_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_spine_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    lappend spine_cells [$inst getName]
  }
}
set_dont_touch [get_cells $spine_cells]

# ports
buffer_ports -inputs -outputs

# tree, with the tool's own options where its make include names a file of them
set tree_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_slew $::env(CTS_MAX_SLEW) {*}$tree_options
hang_spare_clocks $spare_clocks
set_propagated_clock [all_clocks]

set reports $flow_dir/reports
estimate_parasitics -placement
balance_macro_clocks $::env(MACRO_CLOCK_LEAD) $::env(MACRO_CLOCK_BUFFER) $::env(MACRO_CLOCK_STEP)
sharpen_clock_nets $::env(CTS_SLEW_TARGET) 4
delay_early_leaves $::env(CLOCK_PIN) $::env(CTS_LEAF_WINDOW) $::env(CTS_LEAF_DELAY) 2
# intentional skew of the grade, if it has any
if {[llength $::env(CTS_LAUNCH_ADVANCE)] > 0} {
  advance_launch $::env(CTS_LAUNCH_ADVANCE) $::env(SETUP_MARGIN) $::env(CTS_LAUNCH_RADIUS) \
    $::env(CTS_LAUNCH_BUFFER) $::env(CTS_LAUNCH_STAGE_DELAY)
  estimate_parasitics -placement
  sharpen_clock_nets $::env(CTS_SLEW_TARGET) 2
}
connect_supplies
detailed_placement

# the tree builder moves clock gates next to their flops, and their test
# enables with them, so the scan enable tree is built again from here
build_scan_enable_tree [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
connect_supplies
detailed_placement
order_chains_by_tree $::env(SCAN_IN)*
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $reports/cts_latency_$corner.txt
  report_clock_skew -scenes $corner > $reports/cts_skew_$corner.txt
  report_clock_skew -hold -scenes $corner >> $reports/cts_skew_$corner.txt
}

# repair against the port budgets of the built tree. the tree before any
# repair is kept, so that its paths can be read as the tree left them.
read_constraints_after_tree
estimate_parasitics -placement
write_db $flow_dir/7_cts_tree.odb
repair_design_everywhere
repair_setup $::env(SETUP_MARGIN)
delay_input_ports $::env(HOLD_PORT_MARGIN) $::env(HOLD_BUFFER) $::env(HOLD_PORT_SETUP_ROOM)
repair_hold $::env(HOLD_MARGIN)
buffer_bare_ports $::env(PORT_BUFFER)
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
timing_summary $reports/cts_timing.txt

save_stage 7_cts
