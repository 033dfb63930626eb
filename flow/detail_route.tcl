source flow/common.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_repair.tcl
load_corners 8_global_route
read_constraints_after_tree
set_layers
source_route_hook
read_guides $flow_dir/route.guide

set reports $flow_dir/reports
detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1

save_stage 9_detail_route

check_antennas -report_file $reports/detail_route_antennas.txt
extract_routed $flow_dir/9_detail_route.def $flow_dir/9_detail_route.spef
timing_summary $reports/detail_route_timing.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/detail_route_setup_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/detail_route_hold_paths.txt
