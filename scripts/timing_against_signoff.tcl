# usage: tclsh timing_against_signoff.tcl REPORT_JSON TIMING_SUMMARY TOLERANCE_PS
package require json

lassign $argv report_json summary tolerance
set source [open $report_json]
set figures [dict get [json::json2dict [read $source]] figures]
close $source

set compared 0
set faults 0
set source [open $summary]
foreach line [split [read -nonewline $source] \n] {
  if {![regexp {^(setup|hold) (\S+) (\S+) worst (-?[0-9.]+) ps} $line -> side mode corner own]} {
    puts "FAIL unread line: $line"
    incr faults
    continue
  }
  set key ${side}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    puts "FAIL sign-off gives no $key"
    incr faults
    continue
  }
  set signoff [expr {[dict get $figures $key] * 1000.0}]
  set difference [expr {$own - $signoff}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  puts [format "%s %s %s %s: flow %.3f ps, sign-off %.3f ps, difference %+.3f ps" $verdict $side $mode $corner $own $signoff $difference]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  incr compared
}
close $source

if {$compared == 0} {
  puts "FAIL no figure compared"
  incr faults
}
exit [expr {$faults > 0}]
