set_thread_count $::env(FLOW_THREADS)
set flow_dir $::env(FLOW_DIR)

proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc set_route_adjustments {} {
  foreach entry $::env(ROUTE_ADJUSTMENT) {
    lassign [split $entry :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# routed wires are extracted by flow/extract.tcl in a session of the open
# tool, whose extractor sign-off uses too. the router's own extractor read
# 6.7% more capacitance from the same rules (run r35), so every step that
# times routed wires reads the SPEF that this writes.
proc extract_routed {def spef} {
  set log [file rootname $spef].log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
      -threads 1 -log $log flow/extract.tcl > /dev/null 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  read_spef $spef
}

proc load_stage {name} {
  read_libraries
  read_db $::flow_dir/$name.odb
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# a query in the SDC that matches nothing is only a warning in the timer,
# so each lookup is wrapped while the files are read and an empty answer fails.
proc read_constraints {} {
  set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach lookup $lookups {
    rename ::$lookup ::sdc_plain_$lookup
    proc ::$lookup {args} [string map [list LOOKUP $lookup] {
      set found [::sdc_plain_LOOKUP {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "LOOKUP $args"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $::env(SDC_FILES) {
      read_sdc $file
    }
  } message]
  foreach lookup $lookups {
    rename ::$lookup {}
    rename ::sdc_plain_$lookup ::$lookup
  }
  if {$failed} {
    error $message
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "constraint matches nothing: $miss"
    }
    error "[llength $::sdc_misses] constraint lookups match nothing, first [lindex $::sdc_misses 0]"
  }

  source $::env(RC_SCRIPT)
  # the platform leaves the mesh layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(DONT_USE)
}
