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
