read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set views $::env(VIEW_DIR)

# abstract for the chip top
write_abstract_lef -bloat_occupied_layers $views/qrx.lef

# netlist without taps and fillers
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/qrx.v

# parasitics with the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $views/qrx.spef
