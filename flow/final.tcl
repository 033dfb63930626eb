source flow/common.tcl
source flow/corners.tcl
source flow/timing_summary.tcl
source flow/clock_repair.tcl
load_corners 10_eco
read_constraints_after_tree

set block [ord::get_db_block]
set reports $flow_dir/reports

# only plain filler cells go in after routing, because decap cells carry
# metal that can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# clock nets above the last buffer level, by the length of wire on each layer
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
        if {[dict exists $lengths $layer]} {
          set length [expr {[dict get $lengths $layer] + $length}]
        }
        dict set lengths $layer $length
      }
      set last $point
    }
  }
  return $lengths
}

set trunk_layers $::grade_clock_trunk_layers
set trunks 0
set on_layer 0.0
set off_layer 0.0
set longest_off 0.0
set faults {}
foreach net [clock_trunk_nets] {
  incr trunks
  dict for {layer length} [wire_lengths $net] {
    if {$layer in $trunk_layers} {
      set on_layer [expr {$on_layer + $length}]
    } else {
      set off_layer [expr {$off_layer + $length}]
      set longest_off [expr {max($longest_off, $length)}]
      if {$length > $::env(TRUNK_ACCESS_LENGTH)} {
        lappend faults [format "%s %s %.2f um" [$net getName] $layer $length]
      }
    }
  }
}
set out [open $reports/clock_trunk_layers.txt w]
puts $out "trunk_nets $trunks"
puts $out [format "trunk_wire_on_layers_um %.1f" $on_layer]
puts $out [format "trunk_wire_off_layers_um %.1f" $off_layer]
puts $out [format "longest_off_layer_um %.2f" $longest_off]
puts $out "nets_off_layer_beyond_access [llength $faults]"
foreach fault $faults {
  puts $out $fault
}
close $out

# multi-corner timing on extracted wires
extract_routed $flow_dir/final.def $flow_dir/final.spef
timing_summary $reports/final_timing.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_$corner.txt
  report_clock_skew -scenes $corner > $reports/final_skew_$corner.txt
  report_clock_skew -hold -scenes $corner >> $reports/final_skew_$corner.txt
  report_clock_latency -scenes $corner > $reports/final_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -violators > $reports/final_limits.txt
