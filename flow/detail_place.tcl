source flow/common.tcl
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
check_placement -verbose

# every cell on the rails, now that the rows are legal
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_detail_place
