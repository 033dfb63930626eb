# worst paths from scan_en in shift at one corner, to the scan flops' SE
# pins and to the clock gates' test enables

set corner $::env(PATH_CORNER)
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design qrx
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

set flop_pins {}
set gate_pins {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    lappend gate_pins $pin
  } elseif {[string match SDF* $cell]} {
    lappend flop_pins $pin
  }
}

set out [open $::env(PATH_REPORT).part w]
puts $out "corner $corner, shift constraints [file tail $::env(PATH_SDC)], parasitics [file tail $::env(PATH_SPEF)]"
foreach {kind pins} [list "scan flop SE" $flop_pins "clock gate SE" $gate_pins] {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set ends 0
    set tied 0
    foreach path $paths {
      incr ends
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$ends == 0} {
      error "no $delay path from scan_en to a $kind pin"
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $out [format "%-14s %-5s %5d of %5d pins timed, worst slack %8.1f ps at %s" $kind $check $ends [llength $pins] $worst $end]
  }
}
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1 > $::env(PATH_REPORT).setup
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 > $::env(PATH_REPORT).hold
close $out
file rename -force $::env(PATH_REPORT).part $::env(PATH_REPORT)
