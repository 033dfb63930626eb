set layout [lindex $argv 0]
if {[info exists ::env(TRACE_LAYOUT)] && $::env(TRACE_LAYOUT) ne ""} {
  set layout $::env(TRACE_LAYOUT)
}
set out_dir $::env(TRACE_OUT)
set with_timing [expr {[info exists ::env(TRACE_TIMING)] ? $::env(TRACE_TIMING) : 1}]
set critical_window 50.0
set short_net 10.0
set tree_fanout 8
set long_reach 40.0

set prefixes {rebuffer split load_slew remap wire gate_clone eco_detour}

# layout and libraries
if {$with_timing} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}
if {[string match *.def $layout]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc repair_prefix {name} {
  foreach prefix $::prefixes {
    if {[string match ${prefix}* $name]} {
      return $prefix
    }
  }
  return ""
}

# regions from the macro row
set die [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_left [$die xMin]
set centre_right [$die xMax]
set macro_top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle && [$box xMax] > $centre_left} {
    set centre_left [$box xMax]
  }
  if {[$box xMin] > $middle && [$box xMin] < $centre_right} {
    set centre_right [$box xMin]
  }
  if {[$box yMax] > $macro_top} {
    set macro_top [$box yMax]
  }
}
set bank_width_west [expr {($centre_left - [$die xMin]) / 2.0}]
set bank_width_east [expr {([$die xMax] - $centre_right) / 2.0}]

proc region_of {inst} {
  lassign [$inst getLocation] x y
  if {$x >= $::centre_left && $x < $::centre_right} {
    return centre
  }
  if {$y >= $::macro_top} {
    return north
  }
  if {$x < $::centre_left} {
    set bank [expr {int(($x - [$::die xMin]) / $::bank_width_west)}]
  } else {
    set bank [expr {2 + int(($x - $::centre_right) / $::bank_width_east)}]
  }
  return bank[expr {min(max($bank, 0), 3)}]
}

# count by prefix and region
set repair_cells {}
set counts [dict create]
foreach inst [$block getInsts] {
  set prefix [repair_prefix [$inst getName]]
  if {$prefix eq ""} {
    continue
  }
  lappend repair_cells $inst
  set region [region_of $inst]
  dict incr counts "$prefix $region"
  dict incr counts "$prefix all"
  dict incr counts "all [string map {bank0 banks bank1 banks bank2 banks bank3 banks} $region]"
}
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
puts $summary "layout $layout"
puts $summary "repair cells [llength $repair_cells]"
foreach prefix $prefixes {
  set line [format "%-11s %6d" $prefix [expr {[dict exists $counts "$prefix all"] ? [dict get $counts "$prefix all"] : 0}]]
  foreach region {centre north bank0 bank1 bank2 bank3} {
    set count [expr {[dict exists $counts "$prefix $region"] ? [dict get $counts "$prefix $region"] : 0}]
    append line [format "  %s %5d" $region $count]
  }
  puts $summary $line
}
foreach region {centre north banks} {
  set count [expr {[dict exists $counts "all $region"] ? [dict get $counts "all $region"] : 0}]
  puts $summary "region $region $count"
}
if {!$with_timing} {
  close $summary
  puts [exec cat $out_dir/summary.txt]
  exit
}

# timing at the slow corner with the grade
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
  set parasitics "spef $::env(TRACE_SPEF)"
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# the port budgets count from the clock arrival of the built tree, so the
# constraints are read again once the clocks are propagated
# before the clock tree the clocks stay ideal, as placement timed them
set propagated [expr {![info exists ::env(TRACE_IDEAL_CLOCKS)] || !$::env(TRACE_IDEAL_CLOCKS)}]
if {$propagated} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts $summary "parasitics $parasitics, clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $summary [format "worst setup slack %.1f ps" $worst]

# net geometry
proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $points
}

proc span {points} {
  if {[llength $points] < 4} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffers and inverters
proc passes_through {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# root net of a buffered net, found upstream through buffers and inverters
proc root_net {net} {
  for {set step 0} {$step < 64} {incr step} {
    set source [driver $net]
    if {$source eq ""} {
      return $net
    }
    set inst [$source getInst]
    if {![passes_through $inst]} {
      return $net
    }
    set input [input_term $inst]
    if {$input eq ""} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# loads past the buffers and inverters of a root net
proc leaves {net} {
  if {[dict exists $::leaf_cache [$net getName]]} {
    return [dict get $::leaf_cache [$net getName]]
  }
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set output [output_term $inst]
      if {[passes_through $inst] && $output ne ""} {
        lappend pending [$output getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  dict set ::leaf_cache [$net getName] $found
  return $found
}
set leaf_cache [dict create]

proc module_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(bank\[\d\])} $name -> bank]} {
    return $bank
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> module]} {
    return $module
  }
  return top
}

# bus of a path by its ends
proc bus_of {start end} {
  set start [string map {\\ ""} $start]
  set end [string map {\\ ""} $end]
  if {[regexp {^bank\[(\d)\]\.macros\.\w+\.macro/rd_out} $start -> bank]} {
    return "read return bank $bank"
  }
  if {[regexp {^bank\[(\d)\]\.macros\.\w+\.macro/wd_in} $end -> bank]} {
    return "write bank $bank"
  }
  if {[regexp {^bank\[(\d)\]\.macros\.\w+\.macro/(addr_in|we_in|ce_in)} $end -> bank]} {
    return "address bank $bank"
  }
  if {[regexp {^(forward|modify|ack_fold)\.} $start] && [regexp {^(modify|forward)\.} $end]} {
    return "forwarding"
  }
  return "[module_of $start] to [module_of $end]"
}

# one line a repair cell
set table [open $out_dir/cells.tsv w]
puts $table [join {cell prefix master region net fanout hpwl input_hpwl root_leaves reach slack start end bus series root} "\t"]
set rows {}
set feeder [dict create]
set feeds [dict create]
foreach inst $repair_cells {
  set name [$inst getName]
  set output [output_term $inst]
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  set fanout [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
  set hpwl [span [net_points $net]]
  set input [input_term $inst]
  set input_hpwl 0.0
  set series 0
  if {$input ne ""} {
    set input_net [$input getNet]
    set input_hpwl [span [net_points $input_net]]
    set source [driver $input_net]
    if {$source ne "" && [repair_prefix [[$source getInst] getName]] ne ""
        && [passes_through [$source getInst]] && [llength [loads $input_net]] == 1} {
      set series 1
      dict set feeder $name [[$source getInst] getName]
      dict set feeds [[$source getInst] getName] $name
    }
  }
  set root [root_net $net]
  set ends [leaves $root]
  set points [net_points $root]
  foreach leaf $ends {
    set box [$leaf getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set reach [span $points]

  set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
  set slack none
  set start -
  set end -
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
  set bus [expr {$start eq "-" ? "unconstrained" : [bus_of $start $end]}]
  set row [list $name [repair_prefix $name] [[$inst getMaster] getName] [region_of $inst] [$net getName] \
    $fanout [format %.1f $hpwl] [format %.1f $input_hpwl] [llength $ends] [format %.1f $reach] \
    [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "none"}] $start $end $bus $series \
    [$root getName]]
  puts $table [join $row "\t"]
  lappend rows $row
}
close $table

# groups, critical first, then trees and long wires
set groups [dict create]
set buses [dict create]
set spare [dict create]
set tree_roots [dict create]
foreach row $rows {
  lassign $row name prefix master region net fanout hpwl input_hpwl root_leaves reach slack start end bus series root
  set is_buffer [regexp {^(BUF|HB)} $master]
  if {$slack ne "none" && $slack <= $worst + $critical_window} {
    set group critical
  } elseif {$root_leaves > $tree_fanout} {
    set group tree
  } elseif {$reach >= $long_reach} {
    set group long
  } else {
    set group local
  }
  dict incr groups $group
  dict incr groups "$group $prefix"
  if {$slack eq "none"} {
    dict incr groups "slack unconstrained"
    dict incr groups "unconstrained root $root"
  } else {
    foreach limit {50 100 200 400} {
      if {$slack - $worst <= $limit} {
        dict incr groups "slack within $limit of worst"
      }
    }
  }
  dict incr buses "$group\t$bus"
  if {$is_buffer && $fanout == 1 && $hpwl < $short_net && ($slack eq "none" || $slack > $worst + $critical_window)} {
    dict incr spare "single load short net"
    if {$series} {
      dict incr spare "single load short net behind a repair buffer"
    }
    if {$input_hpwl < $short_net} {
      dict incr spare "single load short net, short input net"
    }
  }
  if {$series} {
    dict incr spare "repair cell behind a repair cell alone"
    if {$input_hpwl < $short_net} {
      dict incr spare "repair cell behind a repair cell alone, net between short"
    }
  }
  if {$group eq "tree"} {
    dict incr tree_roots $root
  }
}

# longest runs of repair buffers in series
set chain_length [dict create]
set longest 0
foreach row $rows {
  lassign $row name
  set length 1
  set current $name
  while {[dict exists $feeder $current] && $length < 1000} {
    set current [dict get $feeder $current]
    incr length
  }
  if {$length > $longest} {
    set longest $length
  }
  if {![dict exists $feeds $name]} {
    dict incr chain_length [expr {min($length, 6)}]
  }
}
foreach length [lsort -integer [dict keys $chain_length]] {
  puts $summary "chain length $length[expr {$length == 6 ? " or more" : ""}]\t[dict get $chain_length $length]"
}
puts $summary "chain longest $longest"

puts $summary [format "groups: window %.0f ps, tree above %d leaves, long reach %.0f um" $critical_window $tree_fanout $long_reach]
foreach key [lsort [dict keys $groups]] {
  puts $summary "group $key\t[dict get $groups $key]"
}
foreach key [lsort [dict keys $buses]] {
  puts $summary "bus $key\t[dict get $buses $key]"
}
set ranked {}
foreach {root count} $tree_roots {
  lappend ranked [list $root $count]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 24] {
  lassign $entry root count
  set source [driver [$block findNet $root]]
  set source_name [expr {$source eq "" ? "port" : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
  puts $summary "tree root $root\t$source_name\tleaves [llength [leaves [$block findNet $root]]]\tcells $count"
}
foreach key [lsort [dict keys $spare]] {
  puts $summary "spare $key\t[dict get $spare $key]"
}

# removal of the single-load buffers on short nets. the parasitics are
# estimated before and after because a read SPEF does not follow the edit,
# and the layout is changed in memory only.
if {[info exists ::env(TRACE_REMOVE)] && $::env(TRACE_REMOVE)} {
  set candidates {}
  foreach row $rows {
    lassign $row name prefix master region net fanout hpwl input_hpwl root_leaves reach slack
    if {[regexp {^(BUF|HB)} $master] && $fanout == 1 && $hpwl < $short_net && $input_hpwl < $short_net
        && ($slack eq "none" || $slack > $worst + $critical_window)} {
      lappend candidates $name
    }
  }
  proc health {} {
    estimate_parasitics -placement
    format "worst %.1f ps, tns %.1f ps, failing ends %d, slew %d, capacitance %d, fanout %d, cells %d" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
      [sta::endpoint_violation_count max] [sta::max_slew_violation_count] \
      [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] [llength [$::block getInsts]]
  }
  puts $summary "removal candidates [llength $candidates]"
  puts $summary "removal before: [health]"
  remove_buffers [get_cells $candidates]
  puts $summary "removal after: [health]"
}
close $summary
puts [exec cat $out_dir/summary.txt]
