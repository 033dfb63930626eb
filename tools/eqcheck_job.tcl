# tclsh tools/eqcheck_job.tcl JOB_DIR NETLIST TOP "PORTS" "CLOCKS" "CONSTANTS" WALL THREADS "LIBS" [HINTS]

lassign $argv job_dir netlist top removed_ports clocks constants wall threads libraries hints

proc fail {message} {
  puts stderr "eqcheck job: $message"
  exit 1
}

proc yaml_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted '$item'
  }
  return "\[[join $quoted {, }]\]"
}

# netlist copy
set channel [open $netlist r]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header ports_range]} {
  fail "no module $top in $netlist"
}
set ports [string map {"\n" " "} [string range $text {*}$ports_range]]
set kept {}
foreach port [split $ports ,] {
  set port [string trim $port]
  if {$port ni $removed_ports} {
    lappend kept $port
  }
}
set text [string replace $text {*}$header "module $top ([join $kept {, }]);"]

# An output that the reference lacks becomes a plain wire, so its drivers
# stay in the netlist and are still compared where other outputs read them.
foreach port $removed_ports {
  set pattern "\\moutput(\\s+(wire\\s+)?(\\\[\[^\]\]+\\\])?)\\s*$port\\s*;"
  if {[regsub $pattern $text "wire \\3 $port;" text] != 1} {
    fail "no single output $port in $netlist"
  }
}

file mkdir $job_dir/in
set channel [open $job_dir/in/net.v w]
puts -nonewline $channel $text
close $channel

# hints
if {$hints ne ""} {
  file copy $hints $job_dir/in/stages
}

# job
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"

# With two asynchronous clocks the glitch and crossing guards can't apply,
# so they are off; the crossings are judged by the sign-off instead.
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}

if {[llength $constants] > 0} {
  set pairs {}
  foreach {name value} $constants {
    lappend pairs "$name: $value"
  }
  puts $job "constants: {[join $pairs {, }]}"
}
if {$hints ne ""} {
  puts $job {hints: ['in/stages']}
}
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
