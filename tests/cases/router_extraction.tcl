# the hand-off SPEF as release 1.3 wrote it: the router's own extractor on
# the final DEF, with no cut resistance in the database. the comparison of
# the hand-off views with sign-off must fail on it.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(VIEW_BAD_SPEF)
