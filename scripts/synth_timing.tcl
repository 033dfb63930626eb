set reports $::env(REPORTS)

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design qrx
read_sdc $::env(SDC)

check_setup -verbose > $reports/check_setup.txt

# worst paths per group
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold.txt

# loop through the forwarding mux, from the result registers of FD, WR and WB
# through the mux in front of modify back to the FD register
set fd [get_cells modify.fd_*]
set wr_wb [get_cells {ack_fold.wr_* ack_fold.wb_* forward.wr_source_* forward.wb_source_*}]
report_checks -path_delay max -from $fd -to $fd -digits 1 > $reports/md_loop.txt
report_checks -path_delay max -from $wr_wb -to $fd -digits 1 >> $reports/md_loop.txt
report_checks -path_delay max -to $fd -digits 1 >> $reports/md_loop.txt

set summary [open $reports/summary.txt w]
foreach group {clk reg_clk} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  foreach end $ends {
    puts $summary [format "%-10s setup %8.1f ps  %s -> %s" $group [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
foreach {name from} [list "md loop from fd" $fd "md loop from wr, wb" $wr_wb] {
  set end [find_timing_paths -path_delay max -from $from -to $fd]
  puts $summary [format "%-10s setup %8.1f ps  %s -> %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts $summary [format "worst setup %8.1f ps" [worst_slack -max]]
puts $summary [format "worst hold  %8.1f ps" [worst_slack -min]]
puts $summary [format "setup tns   %8.1f ps" [total_negative_slack -max]]
close $summary
