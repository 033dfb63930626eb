# tclsh tools/mutant_proof.tcl OUT_DIR PROOF THREADS WALL "LIBS"

lassign $argv out_dir name threads wall libraries

proc fail {message} {
  puts stderr "mutant proof: $message"
  exit 1
}

set register_path {rtl/qrx_sync.v rtl/qrx_reset_sync.v rtl/qrx_clock_gate.v rtl/qrx_host_port.v rtl/qrx_host_engine.v}

# expect: 0 equal, 1 a difference
set proofs [dict create \
  md_has_rx_issue [dict create \
    patch tests/cases/mutant_md_has_rx.patch \
    golden {issue_seen {tests/cases/proof_issue_seen.v rtl/qrx_clock_gate.v rtl/qrx_issue.v}} \
    candidate {issue_seen {tests/cases/proof_issue_seen.v rtl/qrx_clock_gate.v rtl/qrx_issue.v}} \
    mode reset reset {rst_n 0} clocks clk expect 0 \
    uses {rtl/qrx.v md_has_rx 3}] \
  md_has_rx_modify [dict create \
    golden {qrx_modify {rtl/qrx_clock_gate.v rtl/qrx_modify.v}} \
    candidate {modify_seen {tests/cases/proof_modify_seen.v rtl/qrx_clock_gate.v rtl/qrx_modify.v}} \
    mode replace clocks clk expect 0 enables 1] \
  md_has_rx_modify_back [dict create \
    golden {modify_seen {tests/cases/proof_modify_seen.v rtl/qrx_clock_gate.v rtl/qrx_modify.v}} \
    candidate {qrx_modify {rtl/qrx_clock_gate.v rtl/qrx_modify.v}} \
    mode replace clocks clk expect 0 enables 1] \
  read_gate [dict create \
    patch tests/cases/mutant_read_gate.patch \
    golden [list register_path [concat tests/cases/proof_register_path.v $register_path]] \
    candidate [list register_path [concat tests/cases/proof_register_path.v $register_path]] \
    mode reset reset {rst_n 0 reg_rst_n 0} clocks clk expect 0] \
  decode_queue_full [dict create \
    patch tests/cases/mutant_decode_queue_full.patch \
    golden {qrx_decode {rtl/qrx_clock_gate.v rtl/qrx_fifo.v rtl/qrx_decode.v}} \
    candidate {qrx_decode {rtl/qrx_clock_gate.v rtl/qrx_fifo.v rtl/qrx_decode.v}} \
    mode reset reset {rst_n 0} clocks clk expect 1] \
]

if {![dict exists $proofs $name]} {
  fail "no proof $name"
}
set proof [dict get $proofs $name]
set root [pwd]
set job_dir [file normalize $out_dir/$name]

# a net read only where the proof's harness stands
if {[dict exists $proof uses]} {
  lassign [dict get $proof uses] file net count
  set channel [open $file r]
  set found [llength [regexp -all -inline -line "^.*\\m$net\\M.*$" [read $channel]]]
  close $channel
  if {$found != $count} {
    fail "$net is named on $found lines of $file, the proof covers $count"
  }
}

# mutated copy
file delete -force $job_dir
file mkdir $job_dir/in
file copy rtl $job_dir/rtl
if {[dict exists $proof patch]} {
  exec patch -p0 -s -d $job_dir -i [file normalize [dict get $proof patch]]
}

# reference of the RTL
lassign [dict get $proof golden] golden_top golden_files
if {[catch {exec gatesyn ref --top $golden_top {*}[concat {*}[lmap library $libraries {list --lib $library}]] \
      --threads $threads --findings $job_dir/in/ref.findings -o $job_dir/in/ref.v {*}$golden_files \
      > $job_dir/ref.log 2>@1}]} {
  fail "reference of $golden_top failed, see $job_dir/ref.log"
}

# netlist of the mutant
lassign [dict get $proof candidate] candidate_top candidate_files
set mutated {}
foreach file $candidate_files {
  if {[string match rtl/* $file]} {
    lappend mutated $job_dir/$file
  } else {
    lappend mutated $file
  }
}
set env(PROOF_THREADS) $threads
set env(PROOF_LIBS) $libraries
set env(PROOF_TOP) $candidate_top
set env(PROOF_RTL) $mutated
set env(PROOF_NETLIST) $job_dir/in/net.v
if {[catch {exec gatesyn tools/proof_synth.tcl > $job_dir/synth.log 2>@1}]} {
  fail "synthesis of $candidate_top failed, see $job_dir/synth.log"
}

# The netlist stands for the mutated RTL only through the synthesis
# self-check, so a run without it proves nothing.
set channel [open $job_dir/synth.log r]
set log [read $channel]
close $channel
if {![regexp {PROOF-001\] self-check: proved} $log]} {
  fail "synthesis of $candidate_top gave no self-check, see $job_dir/synth.log"
}

# job
set clocks [dict get $proof clocks]
set quoted [lmap library $libraries {string cat ' $library '}]
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$golden_top'"
puts $job "verilog_design2_top: '$candidate_top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: [dict get $proof mode]"
if {[dict exists $proof reset]} {
  puts $job "reset: {[join [lmap {port level} [dict get $proof reset] {string cat $port ": " $level}] {, }]}"
  puts $job "reset_cycles: 4"
}
puts $job "golden_x: free"
puts $job "coarse_cells: true"

# A clock gate of the RTL stands for the enable of its registers, so a
# register that loads only while its gate is open is judged on what it holds.
if {[dict exists $proof enables]} {
  puts $job "clock_gates: as_enables"
}
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
puts $job "constants: {scan_en: 0}"
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "trace_vcd: difference.vcd"
close $job

# check
cd $job_dir
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} result options]
set code 0
if {$status} {
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] ne "CHILDSTATUS"} {
    fail "eqcheck did not run: $result"
  }
  set code [lindex $error_code 2]
}
cd $root

set channel [open $job_dir/run.log r]
set verdict [lsearch -inline -regexp [split [read $channel] \n] {Verdict:}]
close $channel
puts "$name: [regsub {^.*Verdict: } $verdict {}]"

set expect [dict get $proof expect]
if {$code != $expect} {
  fail "$name ended with exit $code, expected [expr {$expect ? {a difference (1)} : {equivalence (0)}}]"
}
puts "$name: as expected"
