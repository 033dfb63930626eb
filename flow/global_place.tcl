source flow/common.tcl
load_stage 3_pdn
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_route_adjustments

# the tool's own repair settings, where its make include names a file of
# them
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

# the placer repairs nothing: the design is repaired once, after the scan
# chains are stitched, on the placement that the repair is made for.
global_placement -timing_driven -virtual_cts -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
