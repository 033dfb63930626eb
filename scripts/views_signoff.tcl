package require json

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set tolerance $::env(VIEW_SIGNOFF_TOLERANCE)
set signoff_dir $::env(VIEW_SIGNOFF_DIR)
set lines {}
set faults {}

proc finish {} {
  set out [open $::env(VIEW_REPORT) w]
  foreach line [concat $::lines $::faults] {
    puts $out $line
  }
  if {[llength $::faults] == 0} {
    puts $out "pass"
  }
  close $out
  exit [expr {[llength $::faults] > 0}]
}

proc compare {what own signoff} {
  set difference [expr {$own - $signoff}]
  set line [format "%s %.2f ps, sign-off %.2f ps, difference %+.2f ps" $what $own $signoff $difference]
  lappend ::lines $line
  if {abs($difference) > $::tolerance} {
    lappend ::faults "FAIL $line"
  }
}

# the hand-off netlist, SPEF and SDC, as the chip's timing reads them
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(VIEW_DIR)/qrx.v
link_design qrx
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_DIR)/qrx_${mode}_$corner.sdc
set_propagated_clock [all_clocks]
lappend lines "$mode $corner: [file tail $::env(VIEW_SPEF)] against $signoff_dir"

# sign-off's worst slack of this mode and corner
set report_json $signoff_dir/report.json
if {![file exists $report_json]} {
  lappend faults "FAIL no sign-off report $report_json"
  finish
}
set source [open $report_json]
set figures [dict get [json::json2dict [read $source]] figures]
close $source
foreach {side delay} {setup max hold min} {
  set key ${side}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    lappend faults "FAIL sign-off gives no $key"
    continue
  }
  set own [expr {[sta::time_sta_ui [sta::worst_slack_cmd $delay]]}]
  compare "worst $side" $own [expr {[dict get $figures $key] * 1000.0}]
}

# least slack over the path groups, since each group gives its own worst path
proc least_slack {args} {
  set least ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# the object that a path report names, a port or an instance
proc report_object {name kind} {
  if {[string match "*port*" $kind]} {
    return [get_ports -quiet $name]
  }
  get_cells -quiet $name
}

# every path of sign-off's setup and hold reports, timed from its startpoint
# to its endpoint here
foreach {side delay} {setup max hold min} {
  set path_report $signoff_dir/timing/$mode/$corner/$side.rpt
  if {![file exists $path_report]} {
    lappend faults "FAIL no sign-off path report $path_report"
    continue
  }
  set source [open $path_report]
  set text [read $source]
  close $source
  set paths 0
  foreach block [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
    set from [lindex $block 0]
    set rest [string range $text $from end]
    set next [string first "\nStartpoint: " $rest 1]
    if {$next > 0} {
      set rest [string range $rest 0 $next]
    }
    if {![regexp {^Startpoint: (\S+)\s*(\([^)]*\))?} $rest -> start start_kind]
        || ![regexp {\nEndpoint: (\S+)\s*(\([^)]*\))?} $rest -> end end_kind]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $rest -> slack]} {
      lappend faults "FAIL unread path in $path_report at character $from"
      continue
    }
    set start_object [report_object $start $start_kind]
    set end_object [report_object $end $end_kind]
    if {[llength $start_object] == 0 || [llength $end_object] == 0} {
      lappend faults "FAIL $side path $start to $end: not in the hand-off netlist"
      continue
    }
    set own [least_slack -from $start_object -to $end_object -path_delay $delay]
    if {$own eq ""} {
      lappend faults "FAIL $side path $start to $end: not timed here"
      continue
    }
    compare "$side $start to $end" $own [expr {$slack * 1000.0}]
    incr paths
  }
  if {$paths == 0} {
    lappend faults "FAIL no path read from $path_report"
  }
}

# wider comparison: the worst setup endpoints on the hand-off SPEF, timed
# again on sign-off's own parasitics in this session
if {[info exists ::env(VIEW_WIDE_SPEF)] && $::env(VIEW_WIDE_SPEF) ne ""} {
  # the pins are taken from the path list before any other search, which
  # would reuse the storage of its paths
  set pins {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(VIEW_WIDE_ENDPOINTS) -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path pin]
    if {![dict exists $seen [get_full_name $pin]]} {
      dict set seen [get_full_name $pin] 1
      lappend pins $pin
    }
  }
  set ends {}
  foreach pin $pins {
    lappend ends [list $pin [least_slack -to $pin -path_delay max]]
  }
  read_spef $::env(VIEW_WIDE_SPEF)
  set largest 0.0
  set where ""
  foreach end $ends {
    lassign $end pin own
    set other [least_slack -to $pin -path_delay max]
    if {abs($own - $other) >= abs($largest)} {
      set largest [expr {$own - $other}]
      set where [get_full_name $pin]
    }
  }
  set line [format "wider: %d worst setup endpoints, largest difference %+.3f ps at %s, against %s" \
    [llength $ends] $largest $where $::env(VIEW_WIDE_SPEF)]
  lappend lines $line
  if {[llength $ends] == 0 || abs($largest) > $tolerance} {
    lappend faults "FAIL $line"
  }
}

finish
