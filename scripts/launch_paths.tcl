source flow/common.tcl
source flow/corners.tcl
source flow/clock_repair.tcl

# the setup paths at SS from the registers that the grade clocks ahead of
# the tree (CTS_LAUNCH_ADVANCE), at one stage: the clock arrival of each
# register, the worst endpoints from them, and the worst path in full with
# both clock paths, so that the data delay and the skew against it can be
# read apart. before the tree the clocks are ideal.
set stage $::env(LAUNCH_STAGE)
set report_path $::env(LAUNCH_REPORT)
set count $::env(LAUNCH_ENDPOINTS)
if {[llength $::env(CTS_LAUNCH_ADVANCE)] == 0} {
  error "the grade clocks no register ahead of the tree"
}

load_stage $stage
set built [expr {[scan $stage %d] >= 7}]
if {$built} {
  read_constraints_after_tree
} else {
  read_constraints
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_route_adjustments
set spef $::flow_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# the port budgets start at the mean clock arrival, which the constraints
# take as they are read. read before the parasitics, it came out 18.7 ps
# late on the release grade's routed layout (run r42), so they are read
# again on the parasitics.
if {$built} {
  read_constraints_after_tree
}

set cells [launch_registers $::env(CTS_LAUNCH_ADVANCE)]
set paths [find_timing_paths -from $cells -path_delay max -group_path_count $count -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "no setup path from the registers at $stage"
}
set out [open $report_path w]
puts $out "setup paths at SS from the $::env(CTS_LAUNCH_ADVANCE) registers at $stage, [llength $cells] registers, clocks [expr {$built ? "propagated" : "ideal"}]"
if {$built} {
  puts $out "clock arrivals (late, rise)"
  foreach cell [lsort [lmap cell $cells {get_full_name $cell}]] {
    puts $out [format "%8.1f  %s" [get_property [get_pins $cell/CLK] arrival_max_rise] $cell]
  }
}
puts $out "worst endpoints"
foreach path $paths {
  puts $out [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out ""
puts $out "worst path"
close $out
report_checks -from $cells -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_path
puts "launch paths of $stage: [llength $paths] endpoints from [llength $cells] registers"
