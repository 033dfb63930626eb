source flow/common.tcl
read_physical
read_libraries
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match, every endpoint and input constrained, no loops
if {[catch {read_constraints} message]} {
  lappend failures "constraints: $message"
}
with_output_to_variable setup_report {
  check_setup -verbose
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      lappend failures "timing set-up: $warning"
    }
  }
}

# macros inside the core, on the grid, upright and apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net of its kind
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      if {$open_pins < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins off their nets"
}

# the grid itself, with the macros, before the cells are legal
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "flow checks of $::env(CHECK_DEF)"
foreach failure $failures {
  puts "check failed: $failure"
  puts $report "FAIL  $failure"
}
puts $report "[llength $failures] failed"
close $report
if {[llength $failures] > 0} {
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
