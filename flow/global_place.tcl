source flow/common.tcl
load_stage 3_pdn
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_route_adjustments

global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
