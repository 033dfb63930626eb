source flow/common.tcl
source flow/corners.tcl

# the worst setup endpoints of a stage at SS, sorted into classes by where
# they start and end. before the tree the clocks are ideal; from the tree on
# they are propagated and the parasitics come from placement or, on a routed
# stage, from its SPEF.
set stage $::env(CLASS_STAGE)
set report_path $::env(CLASS_REPORT)
set margin $::env(CLASS_MARGIN)
set endpoints $::env(CLASS_ENDPOINTS)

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

# classes, first match wins
set classes {
  "macro read"          {start {^bank\[\d\]\.macros\..*_macro}}
  "port input"          {start {^[a-z_]+(\[\d+\])?$}}
  "port output"         {end {^[a-z_]+(\[\d+\])?$}}
  "forwarding, return"  {end {^forward\.(return|wr_|wb_)}}
  "modify, forwarding"  {end {^modify\.fd_}}
  "issue"               {end {^issue\.}}
  "commit checks"       {end {^(commit_queue|verdict|ack_fold)\.}}
  "decode"              {end {^decode\.}}
  "macro write"         {end {^bank\[\d\]\.macros\.}}
  "host"                {end {^host_}}
}
proc class_of {start end} {
  foreach {name rule} $::classes {
    lassign $rule side pattern
    set text [expr {$side eq "start" ? $start : $end}]
    if {[regexp $pattern $text]} {
      return $name
    }
  }
  return "other"
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "" && [string first / $name] >= 0} {
    return [join [lrange [split $name /] 0 end-1] /]
  }
  return $name
}

# clock arrival at a register's clock pin, late for launch and early for capture
proc clock_arrival {pin kind} {
  if {[llength $pin] == 0 || !$::built} {
    return ""
  }
  set value [get_property $pin [expr {$kind eq "launch" ? "arrival_max_rise" : "arrival_min_rise"}]]
  return [expr {[string is double -strict $value] ? $value : ""}]
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin] > 0} {
      return $pin
    }
  }
  return {}
}

set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -slack_max $margin] {
  set start [instance_of [get_property $end startpoint]]
  set finish [instance_of [get_property $end endpoint]]
  set depth 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr depth
    }
  }
  set launch [clock_arrival [clock_pin $start] launch]
  set capture [clock_arrival [clock_pin $finish] capture]
  lappend rows [list [class_of $start $finish] [get_property $end slack] $depth $launch $capture $start $finish]
}
if {[llength $rows] == 0} {
  error "no setup endpoint within $margin ps at $stage"
}

set out [open $report_path w]
puts $out "setup endpoints of $stage at SS within $margin ps of slack, [llength $rows] found, clocks [expr {$built ? "propagated" : "ideal"}]"
puts $out [format "%-20s %6s %9s %9s %6s %9s %9s  %s" class count worst median depth launch capture "worst path"]
set summary {}
foreach row $rows {
  dict lappend summary [lindex $row 0] $row
}
foreach name [concat [dict keys $classes] other] {
  if {![dict exists $summary $name]} {
    continue
  }
  set members [lsort -real -index 1 [dict get $summary $name]]
  set worst [lindex $members 0]
  set slacks [lmap row $members {lindex $row 1}]
  set median [lindex $slacks [expr {[llength $slacks] / 2}]]
  set depths [lmap row $members {lindex $row 2}]
  lassign $worst -> slack depth launch capture start finish
  puts $out [format "%-20s %6d %9.1f %9.1f %3d-%-3d %9s %9s  %s -> %s" $name [llength $members] $slack $median \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}] $start $finish]
}
puts $out ""
puts $out "worst endpoints"
foreach row [lrange [lsort -real -index 1 $rows] 0 39] {
  lassign $row name slack depth launch capture start finish
  puts $out [format "%8.1f %3d %8s %8s  %-20s %s -> %s" $slack $depth \
    [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}] $name $start $finish]
}
close $out
puts "path classes of $stage: [llength $rows] endpoints in [dict size $summary] classes"
