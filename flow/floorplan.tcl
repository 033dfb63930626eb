source flow/common.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# area after the scan swap
set swap {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] from to
  dict set swap $from $to
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $::env(MACRO_MASTER)} {
      lappend macros $inst
    }
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} [$master getName] -> base suffix] && [dict exists $swap $base]} {
    set twin [$db findMaster [dict get $swap $base]$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 12} {
  error "expected 12 $::env(MACRO_MASTER) macros, found [llength $macros]"
}

# core and die
set core_width [snap $::env(CORE_WIDTH) $site_width]
set core_height [snap $::env(CORE_HEIGHT) $row_height]
if {abs($core_width - $::env(CORE_WIDTH)) > 1e-6 || abs($core_height - $::env(CORE_HEIGHT)) > 1e-6} {
  error "core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um is off the site grid of $site_width x $row_height um"
}
set margin [snap_up $::env(CORE_MARGIN) $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set summary [open $flow_dir/reports/floorplan.txt w]
puts $summary [format "cell_um2 %.1f" $cell_area]
puts $summary [format "macro_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f %.3f" $core_width $core_height]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "die_um2 %.1f" [expr {$die_width * $die_height}]]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_SCRIPT)

# macros by bank and kind
set macro_master [$db findMaster $::env(MACRO_MASTER)]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $::env(MACRO_BANK_REGEX) $name -> bank] || ![regexp $::env(MACRO_KIND_REGEX) $name -> kind]} {
    error "macro $name names no bank or kind"
  }
  if {[info exists slot($bank,$kind)]} {
    error "macros $slot($bank,$kind) and $name share bank $bank kind $kind"
  }
  set slot($bank,$kind) $name
}

# banks 0 and 1 from the west edge, mirrored so that their pins face east
set core_left $margin
set core_right [expr {$margin + $core_width}]
set x $core_left
foreach bank {0 1} {
  foreach kind $::env(MACRO_KINDS) {
    place_macro -macro_name $slot($bank,$kind) -location [list $x $margin] -orientation MY
    set x [snap_up [expr {$x + $macro_width + $channel}] $site_width]
  }
}
set centre_left $x

# banks 3 and 2 from the east edge, unrotated so that their pins face west
set x $core_right
foreach bank {3 2} {
  foreach kind $::env(MACRO_KINDS) {
    set x [expr {$core_left + floor(($x - $macro_width - $core_left) / $site_width + 1e-9) * $site_width}]
    place_macro -macro_name $slot($bank,$kind) -location [list $x $margin] -orientation R0
    set x [expr {$x - $channel}]
  }
}
set centre_right $x
if {$centre_right - $centre_left < $::env(CENTRE_MIN_WIDTH)} {
  error [format "centre region %.1f um is narrower than %s um" [expr {$centre_right - $centre_left}] $::env(CENTRE_MIN_WIDTH)]
}
puts $summary [format "centre_um %.3f %.3f" $centre_left $centre_right]
puts $summary [format "north_band_um %.3f" [expr {$core_height - $macro_height}]]
close $summary

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
set macro_top [expr {$margin + $macro_height}]

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set halo $::env(MACRO_HALO)
set band_bottom [expr {$macro_top + $halo}]
set band_top [expr {$margin + $core_height}]
place_pin -pin_name $::env(CLOCK_PIN) -layer $::env(CLOCK_PIN_LAYER) \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names $::env(NORTH_PINS)] -region top:$centre_left-$centre_right
set_io_pin_constraint -pin_names [port_names $::env(SOUTH_PINS)] -region bottom:$centre_left-$centre_right
set_io_pin_constraint -pin_names [port_names $::env(WEST_PINS)] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names $::env(EAST_PINS)] -region right:$band_bottom-$band_top
place_pins -hor_layers $::env(SHORT_EDGE_PIN_LAYER) -ver_layers $::env(LONG_EDGE_PIN_LAYER)

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# channels on the pin sides are capped in density so that the address
# registers and the hold buffers of the macro inputs still fit after placement.
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $right $margin [expr {$right + $channel}] $top]
  } else {
    set region [list [expr {$left - $channel}] $margin $left $top]
  }
  create_blockage -region $region -max_density $::env(CHANNEL_MAX_DENSITY)
}

save_stage 1_floorplan
