set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, as sign-off times them, so that each port budget's
# reference is the register that sign-off takes at that corner. one register
# for all three corners read port paths up to 1.1 ps off sign-off (run r35).
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $views/qrx.v
link_design qrx
read_spef $views/qrx_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the mode's constraints are copied with each port budget's reference, the
# register nearest the mean clock arrival at this corner, written out as a
# pin of this layout. the copy then reads without the sign-off's helper.
set source [open $::env(VIEW_SDC)]
set lines [split [read -nonewline $source] \n]
close $source
set out [open $::env(VIEW_SDC_OUT).part w]
puts $out "# [file tail $::env(VIEW_SDC)] with the port budgets' references of the layout [file tail $::env(VIEW_DEF)] at $corner,"
puts $out "# written by make views; grade.tcl must lie in the same folder"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [format "# mean arrival of %s at its registers, ps: %.1f" $name [mean_clock_arrival $name]]
}
# the speed grade's period is written in as a number, so that the copy needs
# no variable of the session that reads it.
source [file join constraints speed_grade.tcl]
set references 0
foreach line $lines {
  if {[regexp {^source\s+(/\S+)$} $line]} {
    continue
  }
  if {[regexp {^source .*speed_grade\.tcl\]$} $line]} {
    puts $out "# speed grade $speed_grade"
    puts $out "set core_period $core_period"
    puts $out "set reset_bound_start $reset_bound_start"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set words [at_mean_arrival $clock]
    set reference [lsearch -exact $words -reference_pin]
    if {$reference < 0} {
      error "no reference register for $clock: the clock reaches no register"
    }
    set pin [get_full_name [lindex $words [expr {$reference + 1}]]]
    set line "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    incr references
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "a use of the sign-off's helper is left: $line"
  }
  puts $out $line
}
close $out
if {$references == 0} {
  error "[file tail $::env(VIEW_SDC)] sets no port budget reference"
}
file rename -force $::env(VIEW_SDC_OUT).part $::env(VIEW_SDC_OUT)
