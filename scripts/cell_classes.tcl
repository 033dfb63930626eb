lassign $argv def_path

set rules {
  macros        {master fakeram_*}
  fill          {master FILLER* master DECAP*}
  {taps and end caps} {master TAPCELL*}
  {spare ties}  {name spare_*_tie_*}
  {spare cells} {name spare_*}
  {clock tree}  {name clkbuf_* name clock_spine_* name clock_tap_* name *_clock_delay_* name clock_launch_* name clock_spare_leaf_*}
  hold          {name hold*}
  {port buffers} {name input* name output* name port_buffer_*}
  {timing and slew repair} {name rebuffer* name split* name load_slew* name remap* name wire* name gate_clone* name eco_detour_*}
  {scan enable and outputs} {name scan_enable_* name scan_out_gate_*}
  logic         {name *}
}

set counts [dict create]
foreach {class patterns} $rules {
  dict set counts $class 0
}

set file [open $def_path]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    continue
  }
  set name [string map {\\ ""} $name]
  foreach {class patterns} $rules {
    set hit 0
    foreach {kind pattern} $patterns {
      if {[string match $pattern [set $kind]]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict incr counts $class
      break
    }
  }
}
close $file
if {!$inside} {
  puts stderr "no COMPONENTS section in $def_path"
  exit 1
}

set functional 0
foreach {class count} $counts {
  puts [format "%-26s %7d" $class $count]
  if {$class ni {macros fill {taps and end caps} {spare ties} {spare cells}}} {
    incr functional $count
  }
}
puts [format "%-26s %7d" "cells with a function" $functional]
