source flow/common.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_repair.tcl
load_corners 7_cts
read_constraints_after_tree
set_layers
source_route_hook

set reports $flow_dir/reports
global_route -guide_file $flow_dir/route.guide -congestion_report_file $reports/global_route_congestion.rpt \
  -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -verbose

# repair on the wires of the global route
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_everywhere
repair_setup $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
buffer_bare_ports $::env(PORT_BUFFER)
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $flow_dir/route.guide \
  -congestion_report_file $reports/global_route_congestion.rpt

# the incremental route keeps the nets that the repairs left alone where they
# were and leaves the overflow around the new cells (run r18: 284 tracks over
# the adjusted capacity, where a whole route of the same netlist leaves 66).
# the repaired netlist is therefore routed again as a whole, and its routes
# give the guides.
global_route -guide_file $flow_dir/route.guide -congestion_report_file $reports/global_route_congestion.rpt \
  -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -verbose

if {[check_antennas] > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
}
check_antennas -report_file $reports/global_route_antennas.txt

estimate_parasitics -global_routing
timing_summary $reports/global_route_timing.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/global_route_hold_paths.txt

save_stage 8_global_route
