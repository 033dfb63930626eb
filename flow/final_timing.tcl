# final timing of one mode at one corner, in the open tool's timer on the
# final DEF and its SPEF, one session each as sign-off times them. the
# router's timer read endpoints up to 7.5 ps off sign-off's on the same
# parasitics (run r35), so the flow's final figures come from here.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
foreach file $::env(TIMING_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set out [open $::env(TIMING_REPORT) w]
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $out [format "%s %s %s worst %.3f ps, total %.1f ps over %d failing endpoints" $side $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] $total [llength $paths]]
}
close $out

set paths [file rootname $::env(TIMING_REPORT)]
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -fields {slew cap fanout} -digits 1 > $paths.setup.rpt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -fields {slew cap fanout} -digits 1 > $paths.hold.rpt
