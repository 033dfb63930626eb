source flow/common.tcl
source flow/scan_enable_tree.tcl
load_stage 5_scan_stitch
read_constraints

# the channel blockages only steer global placement. legalization counts the
# taps under them as faults, so they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_design

connect_supplies
detailed_placement
optimize_mirroring

# the scan enable tree was built from the places of global placement, which
# legalization and repair moved: built again from the legal places, and its
# new buffers legalized, so that no net of it stretches past its bounds.
build_scan_enable_tree [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE)] getNet]
connect_supplies
detailed_placement
check_placement -verbose

# every cell on the rails, now that the rows are legal
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_detail_place
