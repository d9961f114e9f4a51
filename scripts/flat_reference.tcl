# Port budgets of the flat zs_top, counted from the top's own reference register
#
# The constraints count the top's port budgets from the register nearest the mean clock arrival
# of the registers (at_mean_arrival of the sign-off's SDC helper). In the top's own sessions, its
# sign-off included, each slice is a block with a timing view, so that mean takes in the top's
# registers only. Linked flat, the slices' 59,000 registers join the mean, which at SS then lies
# about 11 ps earlier and picks a slice register; every budget moves with it. Flat timing is to
# check the budgets under which the top was signed off, so its sessions set flat_port_reference
# and the constraints call this procedure in place of at_mean_arrival. It ranks the registers as
# at_mean_arrival does, on the laypnr form of the helper's register list, leaving out every
# register inside a slice instance.

proc flat_port_reference {clock} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "flat_port_reference: the SDC helper's register list (::clock_arrival::sinks) is not defined in this tool"
  }
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "flat_port_reference: $clock reaches no register, or the tree is not built"
  }
  set off {}
  set counts {}
  dict for {corner pins} $found {
    set own {}
    dict for {pin time} $pins {
      if {![string match {u_slice[0-7]/*} [get_full_name $pin]]} {
        dict set own $pin $time
      }
    }
    if {![dict size $own]} {
      error "flat_port_reference: $clock reaches no register of the top outside the slices at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    lappend counts "$corner: [dict size $own] of [dict size $pins] registers, mean [format %.2f $mean]"
    dict for {pin time} $own {
      dict lappend off $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
  puts "flat_port_reference: $clock counts from $name, [format %.2f $gap] from the mean of the top's own registers ([join $counts {; }])"
  return [list -clock $clock -reference_pin $pin]
}
set flat_port_reference 1
