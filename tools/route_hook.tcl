# laypnr: the detailed router leaves the guides' layers where timing gains,
# so the clock nets above the last buffer level are held to the trunk layers
# net by net.
set trunk_names {}
foreach net [clock_trunk_nets] {
  lappend trunk_names [$net getName]
}
set_net_routing -layers [join $::grade_clock_trunk_layers -] [get_nets $trunk_names]
puts "trunk layers [join $::grade_clock_trunk_layers -] on [llength $trunk_names] clock nets"
