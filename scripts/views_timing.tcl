set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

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
set internal_sdf $views/readback/internal_$corner.sdf
write_sdf -compute_unused_arcs -digits 4 $views/readback/timer_$corner.sdf

proc port_end {name} {
  return [expr {[string first / $name] < 0}]
}

set source [open $views/readback/timer_$corner.sdf]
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

set source [open $views/readback/timer_$corner.sdf]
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

write_timing_model -library_name qrx_$corner -cell_name qrx $views/readback/qrx_$corner.model.lib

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

proc derate_pin {groups} {
  set kinds {}
  foreach group $groups {
    dict lappend kinds [group_key $group] $group
  }
  set early [dict get $::cell_derates early]
  set late [dict get $::cell_derates late]
  set result {}
  dict for {key members} $kinds {
    set type [expr {[dict exists $key timing_type] ? [dict get $key timing_type] : "combinational"}]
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

set source [open $views/readback/qrx_$corner.model.lib]
set out [open $views/qrx_$corner.lib.part w]
set group {}
set delay_groups {}
set depth 0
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
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $delay_groups] > 0 && [regexp {^\s*\}\s*$} $line]} {
    puts $out [join [derate_pin $delay_groups] \n]
    set delay_groups {}
  }
  puts $out $line
}
close $source
close $out
file rename -force $views/qrx_$corner.lib.part $views/qrx_$corner.lib
puts "delay arcs derated by [dict get $cell_derates early] early and [dict get $cell_derates late] late"
