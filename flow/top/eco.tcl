# zs_top ECO on the routed database: threshold swaps on the cells of late paths
#
# The routed top's last setup misses are a few picoseconds on port paths, where hold cells stand
# between the port and the register. A cell changed for its LVT or SLVT twin keeps its footprint,
# pin shapes and wires, so this ECO changes no routing: the database, DEF, netlist and GDS are
# written again, and the extraction of the route stage still holds.
#
# The route stage's own extraction read up to 8 ps more slack than the sign-off command on the
# port paths of run 9, so the wires are extracted again first, by OpenROAD from the routed DEF.
# Each step is a session of one corner, read in the sign-off command's order (parasitics, then
# the constraints, then propagated clocks), since the constraints pick the port budgets' reference
# register from that corner's clock arrivals when they are read:
#   setup  at SS, functional mode: on each end under the setup aim, the slowest swappable cell of
#          its worst path is changed, one at a time, until the end meets the aim or no cell is left;
#          the swaps are written to a list.
#   hold_func, hold_shift  at FF, one mode each: the listed swaps are applied, and on each end
#          under the hold aim the swaps on its worst hold path are taken back; the shift step
#          starts from the functional step's list and writes the database, DEF and netlist.
#   check_func, check_shift  at SS, one mode each: setup reports of the written database.
# Each mode has a session of its own, because constraints read on top of another mode's add to
# them rather than take their place.

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

# The aims are the route stage's margins: 5 ps of setup past the constraints, 8 ps of hold.
set eco_setup_aim 5.0
set eco_hold_aim 8.0
# Most swaps on one end before it is given up
set eco_swaps_per_end 12
set eco_faster {R L L SL}

set step $::env(FLOW_ECO_STEP)
set swaps_file $stage::out/$design.eco_swaps.txt
set kept_func_file $stage::out/$design.eco_kept_func.txt
set kept_file $stage::out/$design.eco_kept.txt
file mkdir $stage::out
# The routed wires as extracted by OpenROAD with the kit's via resistance (flow/common/extract.tcl)
set spef $::env(FLOW_SPEF)

namespace eval eco {
  variable swapped [dict create]
}

proc eco::session {database corner sdc} {
  read_db $database
  kit::liberty [list $corner]
  read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
  read_spef $::spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc eco::constraints {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The faster twin of a master, or "" for a master with none or a cell that is not swapped
# (registers, clock gates, ties, physical cells and macros).
proc eco::faster_master {name} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)} $name]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem tag]} {
    return ""
  }
  if {![dict exists $::eco_faster $tag]} {
    return ""
  }
  set twin $stem[dict get $::eco_faster $tag]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc eco::swap {inst_name master_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $master_name is not the footprint of [$old getName] ($inst_name)"
  }
  # Held cells (port buffers, hold cells) are held against removal and moves; a twin of the same
  # footprint and function keeps what the hold is for.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $inst_name] [get_lib_cells */$master_name]
  $inst setDoNotTouch $held
  return [$old getName]
}

# Data path cells of a path end after its start point, as {instance master delay} with the
# largest delay first
proc eco::path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end_inst [get_full_name [get_cells -quiet -of_objects [get_property $path_end endpoint]]]
  set cells {}
  set on_data 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {!$on_data} {
      if {$name eq $start} {
        set on_data 1
      }
      set previous $arrival
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set inst [get_full_name [get_cells -quiet -of_objects $pin]]
      if {$inst ne "" && $inst ne $end_inst} {
        lappend cells [list $inst [get_property [get_cells $inst] ref_name] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $cells]
}

proc eco::late_ends {aim} {
  find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $aim
}

proc eco::early_ends {aim} {
  find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $aim
}

proc eco::end_slack {end_pin side} {
  set ends [find_timing_paths -path_delay $side -to $end_pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "eco: no $side path to $end_pin"
  }
  get_property [lindex $ends 0] slack
}

proc eco::read_swaps {file} {
  set swaps {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 3} {
      close $channel
      error "eco: unreadable line in $file: $line"
    }
    lappend swaps $line
  }
  close $channel
  return $swaps
}

# Takes back the swaps on the worst hold path of each end under the aim; returns the count
proc eco::take_back_for_hold {aim mode} {
  variable swapped
  set taken 0
  foreach path_end [eco::early_ends $aim] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    foreach point [get_property $path_end points] {
      set inst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
      if {$inst ne "" && [dict exists $swapped $inst]} {
        eco::swap $inst [dict get $swapped $inst]
        dict unset swapped $inst
        puts "eco: $mode hold [format %.1f $slack] at $end: $inst taken back"
        incr taken
      }
    }
  }
  return $taken
}

switch -- $step {
  setup {
    eco::session $::env(FLOW_IN) ss $func_sdc
    reports::timing eco_before
    set swaps {}
    set ends [eco::late_ends $eco_setup_aim]
    puts "eco: [llength $ends] ends under $eco_setup_aim ps of setup slack at SS"
    foreach path_end $ends {
      set end_pin [get_property $path_end endpoint]
      set end [get_full_name $end_pin]
      set slack [get_property $path_end slack]
      set first $slack
      set count 0
      while {$slack < $eco_setup_aim && $count < $eco_swaps_per_end} {
        set path_end [lindex [find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
        set done 0
        foreach cell [eco::path_cells $path_end] {
          lassign $cell inst master delay
          set twin [eco::faster_master $master]
          if {$twin eq ""} {
            continue
          }
          eco::swap $inst $twin
          set after [eco::end_slack $end_pin max]
          if {$after <= $slack} {
            eco::swap $inst $master
            continue
          }
          lappend swaps [list $inst $master $twin]
          set slack $after
          set done 1
          break
        }
        if {!$done} {
          break
        }
        incr count
      }
      puts "eco: $end setup [format %.1f $first] -> [format %.1f $slack] ps with $count swaps"
    }
    set channel [open $swaps_file w]
    puts $channel "# instance, master before, master after: threshold swaps for setup at SS"
    foreach swap $swaps {
      puts $channel $swap
    }
    close $channel
    puts "eco: [llength $swaps] swaps listed"
  }
  hold_func - hold_shift {
    # The functional step applies the setup step's list, the shift step the functional step's.
    set mode [expr {$step eq "hold_func" ? "func" : "shift"}]
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set list_in [expr {$mode eq "func" ? $swaps_file : $kept_func_file}]
    eco::session $::env(FLOW_IN) ff $sdc
    foreach swap [eco::read_swaps $list_in] {
      lassign $swap inst master twin
      set before [eco::swap $inst $twin]
      if {$before ne $master} {
        error "eco: $inst is $before, where the list has $master"
      }
      dict set eco::swapped $inst $master
    }
    set listed [dict size $eco::swapped]
    # A swap taken back only slows its paths, so the rounds end once no end under the aim has a
    # swapped cell on its worst hold path.
    while {[eco::take_back_for_hold $eco_hold_aim $mode]} {}
    puts "eco: $mode: [dict size $eco::swapped] of $listed swaps kept"
    set channel [open [expr {$mode eq "func" ? $kept_func_file : $kept_file}] w]
    puts $channel "# instance, master before, master after: threshold swaps kept after the $mode hold check at FF"
    dict for {inst master} $eco::swapped {
      puts $channel [list $inst $master [[[[ord::get_db_block] findInst $inst] getMaster] getName]]
    }
    close $channel
    reports::hold eco_ff_$mode
    if {$mode eq "shift"} {
      stage::save $design eco
      write_verilog $stage::out/$design.eco.v
      reports::cells eco
    }
  }
  check_func - check_shift {
    # Setup at SS of the written database in one mode. A swap that the shift step takes back
    # slows its paths again, so the functional setup is read on what was written.
    set mode [expr {$step eq "check_func" ? "func" : "shift"}]
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    eco::session $stage::out/$design.eco.odb ss $sdc
    reports::timing eco_ss_$mode
  }
  default {
    error "eco: unknown step $step"
  }
}
