# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# end-of-life aging on top of variation
set_timing_derate -late [expr {1.05 * 1.04}] -cell_delay

# the macros come with a typical view only, so they carry twice the variation
# of the cells at every corner, with the same aging on top.
set grade_typical_only [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $grade_typical_only
set_timing_derate -late [expr {1.10 * 1.04}] -cell_delay $grade_typical_only

# transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# clock nets above the last buffer level are routed on these layers only.
# clock tree synthesis and routing read this setting after the SDC.
set grade_clock_trunk_layers {M6 M7}
