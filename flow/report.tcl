source flow/common.tcl
load_stage 6_detail_place
read_constraints

set reports $flow_dir/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_route_adjustments
estimate_parasitics -placement

# worst setup paths at the slow corner
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/placed_setup_paths.txt

# MD loop from the forwarding registers through the mux and the modify logic back to FD
set md_from [get_cells $::env(REPORT_MD_FROM)]
set md_to [get_cells $::env(REPORT_MD_TO)]
report_checks -path_delay max -from $md_from -to $md_to -fields {slew cap fanout} \
  -digits 1 > $reports/md_loop_path.txt

set summary [open $reports/placed_timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set md_path [lindex [find_timing_paths -path_delay max -from $md_from -to $md_to] 0]
puts $summary [format "md_loop_slack_ps %.1f" [get_property $md_path slack]]
puts $summary "md_loop_from [get_full_name [get_property $md_path startpoint]]"
puts $summary "md_loop_to [get_full_name [get_property $md_path endpoint]]"

# utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $summary [format "core_um2 %.1f" $core_area]
puts $summary [format "cell_um2 %.1f" $cell_area]
puts $summary [format "macro_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# first global route and its overflow map
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
