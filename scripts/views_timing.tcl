set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set view_lib $::env(VIEW_LIB)
set view_name [file rootname [file tail $view_lib]]

# the model writer derates the checks but leaves the delay arcs as the
# libraries give them. the grade's cell derates are kept as the SDC sets
# them, so that the arcs can be derated below.
set cell_derates {early 1.0 late 1.0}
rename set_timing_derate set_timing_derate_in_tool
proc set_timing_derate {args} {
  set side [lsearch -inline -regexp $args {^-(early|late)$}]
  set global [expr {[llength [lsearch -all -regexp $args {^[^-]}]] == 1}]
  if {$global && $side ne "" && ("-cell_delay" in $args || [llength $args] == 2)} {
    dict set ::cell_derates [string range $side 1 end] [lsearch -inline -regexp $args {^[^-]}]
  }
  set_timing_derate_in_tool {*}$args
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $views/qrx_$corner.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# internal delays from the timer
# the model writer works some conditional arcs out apart from the timer (an
# OA222 falling arc 13.5 ps short at SS on the path of trn_vrd_ready, shorter
# than any arc of the cell in the library). every delay inside the block is
# therefore written out and read in again as the timer gives it. the cells
# and wires at the ports, and the checks, are left out of that file, so that
# the view still follows the slew and load at each port.
set timer_sdf $views/readback/$view_name.timer.sdf
set internal_sdf $views/readback/$view_name.internal.sdf
write_sdf -compute_unused_arcs -digits 4 $timer_sdf

proc port_end {name} {
  return [expr {[string first / $name] < 0}]
}

set source [open $timer_sdf]
set boundary {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $line -> from to]} {
    if {[port_end $from] && ![port_end $to]} {
      dict set boundary [lindex [split $to /] 0] 1
    } elseif {[port_end $to] && ![port_end $from]} {
      dict set boundary [lindex [split $from /] 0] 1
    }
  }
}
close $source

set source [open $timer_sdf]
set out [open $internal_sdf w]
set block {}
set kept_cells 0
set kept_wires 0
while {[gets $source line] >= 0} {
  if {$block ne ""} {
    lappend block $line
    if {$line eq " )"} {
      set instance [lsearch -inline -regexp $block {^\s*\(INSTANCE}]
      regexp {\(INSTANCE\s*([^)]*)\)} $instance -> instance
      if {$instance eq "" || ![dict exists $boundary $instance]} {
        set in_check 0
        foreach cell_line $block {
          if {[regexp {^  \(TIMINGCHECK} $cell_line]} {
            set in_check 1
          } elseif {$in_check} {
            set in_check [expr {$cell_line ne "  )"}]
          } elseif {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $cell_line -> from to] &&
                     ([port_end $from] || [port_end $to])} {
            continue
          } else {
            incr kept_wires [regexp {^\s*\(INTERCONNECT } $cell_line]
            puts $out $cell_line
          }
        }
        incr kept_cells [expr {$instance ne ""}]
      }
      set block {}
    }
    continue
  }
  if {$line eq " (CELL"} {
    set block [list $line]
    continue
  }
  puts $out $line
}
close $source
close $out
if {$kept_cells == 0 || $kept_wires == 0 || [dict size $boundary] == 0} {
  error "no internal delays in $internal_sdf"
}
read_sdf $internal_sdf
puts "internal delays of $kept_cells cells and $kept_wires wires read from the timer, [dict size $boundary] port cells left to the model writer"

write_timing_model -library_name $view_name -cell_name qrx $views/readback/$view_name.model.lib

# output arrivals from the registers, with the grade's derates and without
# them. the model's clock-to-output arcs carry no derate, and one factor for
# every arc would give the wires the cells' late derate (up to 3.7 ps too
# long at scan_out). each output's arcs are scaled by the ratio of its two
# arrivals instead, which holds the cells' and the wires' shares of its path.
proc register_arrivals {} {
  set arrivals {}
  foreach delay {max min} {
    foreach end [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1] {
      dict set arrivals [get_full_name [get_property $end endpoint]] $delay [get_property $end arrival]
    }
  }
  return $arrivals
}
set derated [register_arrivals]
unset_timing_derate
set underated [register_arrivals]
set output_factors {}
dict for {port sides} $derated {
  foreach delay {max min} {
    if {![dict exists $sides $delay] || ![dict exists $underated $port $delay] || [dict get $underated $port $delay] <= 0} {
      error "output $port has no $delay arrival from the registers without derates"
    }
    dict set output_factors $port $delay [expr {[dict get $sides $delay] / [dict get $underated $port $delay]}]
  }
}
if {[dict size $output_factors] == 0} {
  error "no output is reached from a register"
}
set factors [concat {*}[lmap {port sides} $output_factors {dict values $sides}]]
puts [format "clock-to-output arcs of %d outputs derated by %.4f to %.4f" [dict size $output_factors] \
  [tcl::mathfunc::min {*}$factors] [tcl::mathfunc::max {*}$factors]]

# derated delay arcs
# a timing group is a delay arc when it has cell_rise or cell_fall tables.
# where a pin has two groups of one kind from one related pin, the smaller
# holds the early times and the larger the late ones. a group alone serves
# both, so it is written twice.
proc table_start {line} {
  return [regexp {^\s*cell_(rise|fall)\s*\(} $line]
}

proc group_key {lines} {
  set key {}
  foreach line $lines {
    if {[regexp {^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;} $line -> name value]} {
      dict set key $name $value
    }
  }
  return $key
}

proc first_delay {lines} {
  set in_table 0
  foreach line $lines {
    if {[table_start $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {"\s*(-?[0-9.eE+-]+)} $line -> value]} {
      return $value
    }
  }
  error "timing group without a delay table: [join $lines \n]"
}

proc scale_group {lines factor} {
  set result {}
  set in_table 0
  foreach line $lines {
    if {[table_start $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
      set in_table 0
    } elseif {$in_table && [string first \" $line] >= 0} {
      set scaled ""
      set rest $line
      while {[regexp -indices {"[^"]*"} $rest span]} {
        lassign $span first last
        set text [string range $rest [expr {$first + 1}] [expr {$last - 1}]]
        set numbers [lmap value [split $text ,] {format %.3f [expr {[string trim $value] * $factor}]}]
        append scaled [string range $rest 0 $first] [join $numbers ,] \"
        set rest [string range $rest [expr {$last + 1}] end]
      }
      set line $scaled$rest
    }
    lappend result $line
  }
  return $result
}

proc derate_pin {pin groups} {
  set kinds {}
  foreach group $groups {
    dict lappend kinds [group_key $group] $group
  }
  set result {}
  dict for {key members} $kinds {
    set type [expr {[dict exists $key timing_type] ? [dict get $key timing_type] : "combinational"}]
    if {$type in {rising_edge falling_edge}} {
      if {![dict exists $::output_factors $pin]} {
        error "clock-to-output arc of $pin, which no register reaches"
      }
      set early [dict get $::output_factors $pin min]
      set late [dict get $::output_factors $pin max]
    } else {
      set early [dict get $::cell_derates early]
      set late [dict get $::cell_derates late]
    }
    if {$type eq "min_clock_tree_path"} {
      set sides [list [list [lindex $members 0] $early]]
    } elseif {$type eq "max_clock_tree_path"} {
      set sides [list [list [lindex $members 0] $late]]
    } elseif {[llength $members] == 1} {
      set sides [list [list [lindex $members 0] $early] [list [lindex $members 0] $late]]
    } elseif {[llength $members] == 2} {
      lassign $members smaller larger
      if {[first_delay $smaller] > [first_delay $larger]} {
        lassign $members larger smaller
      }
      set sides [list [list $smaller $early] [list $larger $late]]
    } else {
      error "[llength $members] timing groups of one kind: $key"
    }
    foreach side $sides {
      lappend result {*}[scale_group {*}$side]
    }
  }
  return $result
}

set source [open $views/readback/$view_name.model.lib]
set out [open $view_lib.part w]
set group {}
set delay_groups {}
set depth 0
set pin ""
while {[gets $source line] >= 0} {
  if {$group ne ""} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[lsearch -regexp $group {^\s*cell_(rise|fall)\s*\(}] >= 0} {
        lappend delay_groups $group
      } else {
        puts $out [join $group \n]
      }
      set group {}
    }
    continue
  }
  regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $delay_groups] > 0 && [regexp {^\s*\}\s*$} $line]} {
    puts $out [join [derate_pin $pin $delay_groups] \n]
    set delay_groups {}
  }
  puts $out $line
}
close $source
close $out
file rename -force $view_lib.part $view_lib
puts "other delay arcs derated by [dict get $cell_derates early] early and [dict get $cell_derates late] late"
