set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $views/qrx.spef
foreach file $::env(VIEW_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
} else {
  write_timing_model -library_name qrx_$corner -cell_name qrx $views/qrx_$corner.lib
}
