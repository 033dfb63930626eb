# routed wires of a DEF to a SPEF, with the kit's extraction rules and the
# cut resistances below. this script runs in the open tool's own session, and
# every step that times routed wires reads the SPEF that it writes.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the technology LEF gives the cut layers no resistance, and the extractor
# takes each via's resistance from its cut layer.
set tech [ord::get_db_tech]
foreach entry $::env(EXTRACT_CUT_OHMS) {
  lassign [split $entry :] layer ohms
  [$tech findLayer $layer] setResistance $ohms
}

# the rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
