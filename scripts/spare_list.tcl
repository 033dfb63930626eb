read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z]+)_([0-9]+)_} $name -> region number]} {
    error "spare $name has no cluster in its name"
  }
  set master [$inst getMaster]
  set cell [regsub {_ASAP7_75t_.*$} [$master getName] {}]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {[$iterm isInputSignal]} {
      lappend inputs "$pin=$net_name"
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs "$pin=$net_name"
    }
  }
  lassign [$inst getLocation] x y
  dict lappend clusters "${region}_$number" $cell
  lappend rows [list $name $cell [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient] [$inst getPlacementStatus] [join $inputs ,] [join $outputs ,]]
}
if {[llength $rows] == 0} {
  error "no spare cells in $::env(SPARE_LAYOUT)"
}

set out [open $::env(SPARE_LIST).part w]
puts $out "# spare cells of [file tail $::env(SPARE_LAYOUT)], written by make spares"
puts $out "# instance cell x_um y_um orientation status inputs outputs"
foreach row [lsort -index 0 -dictionary $rows] {
  puts $out [join $row " "]
}
puts $out "# clusters"
dict for {cluster cells} $clusters {
  set counts [dict create]
  foreach cell $cells {
    dict incr counts $cell
  }
  puts $out "# $cluster [llength $cells] cells: [join [lmap {cell count} $counts {format %s:%d $cell $count}] { }]"
}
close $out
file rename -force $::env(SPARE_LIST).part $::env(SPARE_LIST)
puts "[llength $rows] spare cells and ties in [dict size $clusters] clusters"
