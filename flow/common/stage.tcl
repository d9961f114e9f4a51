# Stage entry and exit: the database, the constraints and the saved results

namespace eval stage {
  variable out $::env(FLOW_OUT)
}

# Settings of the tool that runs the stage, which the flow scripts leave to it
proc stage::hook {} {
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    uplevel #0 [list source $::env(FLOW_HOOK)]
  }
}

proc stage::open_netlist {design netlist corners sdc dont_use} {
  kit::lef
  kit::liberty $corners
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
  kit::parasitics
  set_dont_use $dont_use
  stage::hook
}

proc stage::open_database {database corners sdc dont_use} {
  read_db $database
  kit::liberty $corners
  read_sdc $sdc
  kit::parasitics
  set_dont_use $dont_use
  stage::hook
}

# Database for the next stage, and a DEF for the open tools and sign-off
proc stage::save {design name} {
  variable out
  file mkdir $out
  write_db $out/$design.$name.odb
  write_def $out/$design.$name.def
}

# Commands whose output goes into the log and into reports/NAME
proc stage::report {name args} {
  variable out
  file mkdir $out/reports
  file delete $out/reports/$name
  foreach command $args {
    uplevel 1 [list tee -append -file $out/reports/$name $command]
  }
}
