set def $::env(CHECK_DEF)
set report_path $::env(CHECK_REPORT)
set port $::env(CHECK_PORT)

# the scan enable tree of a layout: the nets that the port drives through
# buffers. the flow builds that tree itself and names its buffers
# scan_enable_*, so a buffer of another name in it is a repair cell or a
# cell that something else put there. the tree may end only on SE pins, and
# every SE pin of the layout is on the tree, but a spare cell's, which a tie
# cell drives.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set results {}
set failures 0

proc expect {condition item detail} {
  global results failures
  if {$condition} {
    lappend results "pass  $item: $detail"
  } else {
    lappend results "FAIL  $item: $detail"
    incr failures
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "no port $port with a net in $def"
}

set own_buffers 0
set other_cells {}
set enables {}
set stray_loads {}
set seen_nets {}
set queue [list [$bterm getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      if {[string match BUF* $master] && [string match scan_enable_* $name]} {
        incr own_buffers
      } else {
        lappend other_cells "$name ($master)"
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    } elseif {$pin eq "SE"} {
      dict set enables $name 1
    } else {
      lappend stray_loads "$pin of $name ($master)"
    }
  }
}

# every SE pin of the layout
set missing {}
set spares 0
set total 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    continue
  }
  incr total
  if {[dict exists $enables [$inst getName]]} {
    continue
  }
  set net [$iterm getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
  }
  if {[string match spare_* [$inst getName]] && $driver ne "" && [string match TIE* [$driver getName]]} {
    incr spares
  } else {
    lappend missing [$inst getName]
  }
}

expect [expr {[llength $other_cells] == 0}] "buffers of the tree" \
  [format "%d of its own (scan_enable_*), %d others%s" $own_buffers [llength $other_cells] \
    [expr {[llength $other_cells] > 0 ? ", first [join [lrange $other_cells 0 4] {, }]" : ""}]]
expect [expr {[llength $stray_loads] == 0}] "loads of the tree" \
  [format "%d SE pins, %d other pins%s" [dict size $enables] [llength $stray_loads] \
    [expr {[llength $stray_loads] > 0 ? ", first [join [lrange $stray_loads 0 4] {, }]" : ""}]]
expect [expr {[llength $missing] == 0 && $total > 0}] "SE pins of the layout" \
  [format "%d, %d on the tree, %d of spare cells on ties, %d elsewhere%s" $total [dict size $enables] $spares \
    [llength $missing] [expr {[llength $missing] > 0 ? ", first [join [lrange $missing 0 4] {, }]" : ""}]]

set report [open $report_path w]
puts $report "scan enable tree of $port in $def"
foreach line $results {
  puts $report $line
}
puts $report "[expr {$failures == 0 ? "pass" : "FAIL"}]  scan enable tree: $failures faults"
close $report

foreach line $results {
  if {[string match FAIL* $line]} {
    puts $line
  }
}
puts "scan enable tree: $own_buffers buffers, [dict size $enables] SE pins, $failures faults"
if {$failures > 0} {
  exit 1
}
