# timing from clock tree synthesis on sees the slow and the fast corner at
# once, so that hold is repaired at both. the macro has a typical view only,
# which serves at either corner under the derates of the grade.
proc load_corners {name} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::flow_dir/$name.odb
}

# the port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the clocks are propagated.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  # a stage may hold data nets under the grade's transition limit
  if {[info exists ::data_slew_limit]} {
    set_max_transition $::data_slew_limit [current_design]
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [join $::grade_clock_trunk_layers -]
  set_route_adjustments
}

# sign-off holds nets under case analysis to the slew limit too, so the
# design is repaired with the test controls free.
proc repair_design_everywhere {} {
  unset_case_analysis [get_ports $::env(CASE_PORTS)]
  repair_design
  read_constraints_after_tree
}

# the router's own settings, where the tool's make include names a file of them
proc source_route_hook {} {
  if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
  }
}

# ports whose net meets a cell other than a buffer. repair can take out the
# buffer that a port was given, and sign-off wants one at every port that
# switches.
proc bare_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $::env(CASE_PORTS)} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $name
        break
      }
    }
  }
  return $bare
}

proc buffer_bare_ports {buffer} {
  set block [ord::get_db_block]
  foreach name [bare_ports] {
    set net [[$block findBTerm $name] getNet]
    regsub -all {[^A-Za-z0-9]+} $name _ base
    insert_buffer -buffer_cell $buffer -net [get_nets -quiet [$net getName]] \
      -buffer_name port_buffer_$base -net_name port_buffer_$base
    puts "buffer at port $name"
  }
}

# setup repair sizes and swaps first, and buffers only where that leaves
# the worst slack under the margin: the buffering pass of the repair
# otherwise takes out and puts in buffers by the thousand on paths that
# already meet it (see the specification, Design repair). the tools' own
# options of the repair come from SETUP_REPAIR_OPTIONS.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal {*}$::env(SETUP_REPAIR_OPTIONS)
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "setup after sizing: worst slack %.1f ps against a margin of %s ps" $worst $margin]
  if {$worst < $margin} {
    repair_timing -setup -setup_margin $margin {*}$::env(SETUP_REPAIR_OPTIONS)
  }
}

# hold repair pads with the delay cells alone, which the flow bars
# elsewhere: one of them gives the delay of two or three of the smallest
# buffers, which the repair would otherwise take (see the specification,
# Design repair). the buffers are barred for the repair and freed after it.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set buffers {}
  foreach cell [get_lib_cells */BUF*] {
    if {![get_property $cell dont_use]} {
      lappend buffers $cell
    }
  }
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
  unset_dont_use $buffers
}
