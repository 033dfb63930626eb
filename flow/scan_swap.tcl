source flow/common.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set swap {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] from to
  dict set swap $from $to
}

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "no scan enable port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]

proc non_scan_master {name} {
  foreach pattern $::env(SCAN_NON_SCAN_MASTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the scan twin has two more pins, so each flop is rebuilt under its own
# name with the same nets, and the enable is joined at once.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  if {[non_scan_master $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> base suffix] || ![dict exists $swap $base]} {
    error "flop [$inst getName] of $master_name has no scan twin"
  }
  set twin [$db findMaster [dict get $swap $base]$suffix]
  if {$twin eq "NULL"} {
    error "no master [dict get $swap $base]$suffix"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# clock gates that synthesis inserted come with their test enable tied low.
# each takes the scan enable, as the RTL's gates do, so that the chains
# shift through it.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $enable_net} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  incr joined
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

puts "swapped $swapped flops for scan flops"
puts "joined $joined clock gates to the scan enable"
puts "kept [llength $kept] flops out of scan:"
foreach name [lsort $kept] {
  puts "  $name"
}

save_stage 2_scan
