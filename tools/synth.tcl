set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner
read_liberty {*}$::env(SYNTH_LIBS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# barred cells
# The weak xp cells crowd their pins, scan flops and clock gates come from
# the layout flow or the RTL, and DFFHQx4 has no scan twin. Of the RVT
# library only the clock gate that the RTL places is used.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R}

# Full-adder and majority cells gave ripple chains on the 62-bit decode
# bounds and the credit sums, 80 ps short after placement. Without them the
# adders are built from prefix logic.
if {$::env(SYNTH_NO_FULL_ADDERS)} {
  set_dont_use {FAx1_ASAP7* MAJ*_ASAP7*}
}

# Registers keep their names, values and polarity, so that the equivalence
# check and the sign-off comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top qrx {*}$parameters {*}$::env(SYNTH_RTL)

if {$::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Placement added about 100 ps of wire and buffer delay to paths that the
# estimate showed just met, and synthesis had built their adders as ripple
# chains of full adders. A larger setup uncertainty on clk, for synthesis
# alone, keeps that margin for layout; the SDC itself is not changed.
if {$::env(SYNTH_SETUP_MARGIN) > 0} {
  set_clock_uncertainty -setup [expr {28 + $::env(SYNTH_SETUP_MARGIN)}] [get_clocks clk]
}

# clock gates from register enables
# Registers on the free clock whose enable holds them on most cycles get a
# library gate in place of their load multiplexer (see the specification,
# Clock gating in synthesis). Registers that the RTL already gates get none,
# so that no clock passes two gates.
if {$::env(SYNTH_CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE_CELL)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) -not_behind_gates
}

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 10 > $out/paths.txt
report_check_types -violators > $out/limits.txt
write_register_record -flat $out/registers.tsv

# threshold mix
set total 0
set slvt 0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
}
set share [expr {100.0 * $slvt / $total}]
set summary [open $out/summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" $share]
close $summary

# The specification allows SLVT on at most a quarter of the cells.
if {$share > 25.0} {
  puts stderr [format "SLVT on %.1f%% of the cells, above 25%%" $share]
  exit 1
}

write_netlist $out/qrx.v
