# zs_top ECO on the routed database: threshold swaps on the cells of late paths, then slower
# twins and delay buffers for hold in the flat design
#
# The routed top's last setup misses are a few picoseconds on port paths, where hold cells stand
# between the port and the register. A cell changed for its LVT or SLVT twin keeps its footprint,
# pin shapes and wires, so the swaps change no routing. Only the flat_delay step below routes,
# incrementally, and the stage's rules extract the written DEF again after it.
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
#   flat_ends  at FF, functional mode, flat: the written netlist with every slice's routed netlist
#          and extraction under its instance, as flat timing reads them; the ends under the flat
#          hold aim are listed with their worst hold path's top-level cells, last cell first.
#   flat_swaps  at SS, functional mode: on each listed end, cells of that path are changed for
#          their slower twins, last first, each kept only if every path through it still meets
#          the setup aim, until the delay added to the end's hold path at SS is a set multiple of
#          the hold missing at FF; the database, DEF and netlist are written again. The two flat
#          steps run in rounds (FLOW_ECO_ROUND), each round reading the last one's database.
#   flat_delay  at SS, functional mode: where threshold swaps could not close an end (the
#          second round's list), a delay buffer goes in front of its register, is placed and
#          routed incrementally, and stays only if the end's setup still meets the aim; the
#          database, DEF and netlist are written again, and the wires are extracted anew.
#   check_func, check_shift  at SS, one mode each: setup reports of the written database.
#
# The flat steps catch what the slices' timing views hide from the top's own sessions: hold
# inside and across a slice reads a few ps worse flat than through the views. Flat, the port
# budgets count from the top's own registers as in the top's sessions (scripts/flat_reference.tcl);
# up to run 14 they counted from the mean arrival of every register, the slices' included,
# whose tree clocks them 70 to 80 ps before the top's at FF, and most of the ends that these
# steps mended came from that.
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
set eco_slower {SL L L R}
# Buffer that flat_delay puts in front of a register (about 12 ps at FF, 25 ps at SS)
set eco_delay_cell BUFx2_ASAP7_75t_R
# Flat hold: the aim, and the setup delay at SS to add for each picosecond of hold missing at FF
# (a cell's delay at FF is about half its delay at SS)
set eco_flat_hold_aim 1.0
set eco_flat_ratio 2.5

set step $::env(FLOW_ECO_STEP)
# The layout tool's own steps for edits on a routed design are in the file that FLOW_ECO_STEPS
# names.
if {![info exists ::env(FLOW_ECO_STEPS)] || $::env(FLOW_ECO_STEPS) eq ""} {
  error "eco: FLOW_ECO_STEPS names no file for the routed edits"
}
source $::env(FLOW_ECO_STEPS)
set swaps_file $stage::out/$design.eco_swaps.txt
set kept_func_file $stage::out/$design.eco_kept_func.txt
set kept_file $stage::out/$design.eco_kept.txt
# The flat steps run in rounds, each with its own lists.
set flat_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set flat_ends_file $stage::out/$design.eco_flat_ends_$flat_round.txt
set flat_swaps_file $stage::out/$design.eco_flat_swaps_$flat_round.txt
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

# The faster (or slower) twin of a master, or "" for a master with none or a cell that is not
# swapped (registers, clock gates, ties, physical cells and macros).
proc eco::faster_master {name {twins ""}} {
  if {$twins eq ""} {
    set twins $::eco_faster
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)} $name]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem tag]} {
    return ""
  }
  if {![dict exists $twins $tag]} {
    return ""
  }
  set twin $stem[dict get $twins $tag]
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

# The least slack over the path groups that end at the pin: the list holds one path a group, in
# no order of slack.
proc eco::end_slack {end_pin side} {
  set ends [find_timing_paths -path_delay $side -to $end_pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "eco: no $side path to $end_pin"
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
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

# Worst setup slack of the paths through a cell's outputs
proc eco::slack_through {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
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
  flat_ends {
    # The same design as flat timing reads: both routed netlists, linked by hierarchy, with each
    # slice's extraction read under its instance path.
    kit::liberty {ff}
    kit::lef
    read_verilog $stage::out/$design.eco.v
    read_verilog $::env(FLOW_FLAT_SLICE_NETLIST)
    link_design -hier $design
    # The slices are the top-level hierarchical instances (a pattern here also matches cells
    # inside them).
    set slices {}
    foreach cell [get_cells u_slice*] {
      set name [get_full_name $cell]
      if {[string first / $name] < 0 && [get_property $cell is_hierarchical]} {
        lappend slices $name
      }
    }
    if {[llength $slices] != 8} {
      error "eco: [llength $slices] slice instances in the flat design, expected 8"
    }
    read_spef $::spef
    foreach slice $slices {
      read_spef -path $slice $::env(FLOW_FLAT_SLICE_SPEF)
    }
    set ::clock_tree_built 1
    # As in flat timing: the port budgets count from the top's own registers.
    source scripts/flat_reference.tcl
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    # As in flat timing: the scan links between slices are out of functional timing.
    set_false_path -through [get_pins u_slice*/scan_in*]
    set channel [open $flat_ends_file w]
    puts $channel "# end, flat hold slack at FF, {instance master} of the top's cells on its worst hold path, last first"
    set count 0
    foreach path_end [eco::early_ends $eco_flat_hold_aim] {
      set end [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set cells {}
      foreach cell [eco::path_cells $path_end] {
        lassign $cell inst master
        if {[string first / $inst] < 0} {
          lappend cells [list $inst $master]
        }
      }
      # path_cells sorts by delay; the hold path is walked from its end.
      set order {}
      foreach point [lreverse [get_property $path_end points]] {
        set inst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
        foreach cell $cells {
          if {[lindex $cell 0] eq $inst && $cell ni $order} {
            lappend order $cell
          }
        }
      }
      puts $channel [list $end [format %.2f $slack] $order]
      puts "eco: flat hold [format %.2f $slack] ps at $end, [llength $order] top cells on the path"
      incr count
    }
    close $channel
    puts "eco: round $flat_round: $count ends under $eco_flat_hold_aim ps of flat hold slack at FF"
  }
  flat_swaps {
    eco::session $stage::out/$design.eco.odb ss $func_sdc
    set swaps {}
    set channel [open $flat_ends_file r]
    set lines {}
    while {[gets $channel line] >= 0} {
      if {![regexp {^\s*(#|$)} $line]} {
        if {[llength $line] != 3} {
          close $channel
          error "eco: unreadable line in $flat_ends_file: $line"
        }
        lappend lines $line
      }
    }
    close $channel
    foreach line $lines {
      lassign $line end slack cells
      set end_pin [get_pins [string map {[ \\[ ] \\]} $end]]
      set need [expr {$eco_flat_ratio * ($eco_flat_hold_aim - $slack)}]
      set added 0.0
      # Up to two passes, so that a cell can go two steps (SLVT to LVT to RVT).
      foreach pass {1 2} {
        foreach cell $cells {
          if {$added >= $need} {
            break
          }
          set inst [lindex $cell 0]
          set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
          set twin [eco::faster_master $master $eco_slower]
          if {$twin eq ""} {
            continue
          }
          set hold_before [eco::end_slack $end_pin min]
          eco::swap $inst $twin
          set setup_after [eco::slack_through $inst]
          if {$setup_after eq "" || $setup_after < $eco_setup_aim} {
            eco::swap $inst $master
            continue
          }
          set added [expr {$added + [eco::end_slack $end_pin min] - $hold_before}]
          lappend swaps [list $inst $master $twin]
        }
      }
      puts "eco: $end flat hold [format %.2f $slack] ps: [format %.1f $added] ps of hold path delay added at SS, [format %.1f $need] aimed at"
    }
    set channel [open $flat_swaps_file w]
    puts $channel "# instance, master before, master after: slower twins for flat hold at FF, setup checked at SS"
    foreach swap $swaps {
      puts $channel $swap
    }
    close $channel
    puts "eco: round $flat_round: [llength $swaps] swaps for flat hold"
    reports::timing eco_flat${flat_round}_ss_func
    stage::save $design eco
    write_verilog $stage::out/$design.eco.v
    reports::cells eco
  }
  flat_delay {
    eco::session $stage::out/$design.eco.odb ss $func_sdc
    set lines {}
    set channel [open $flat_ends_file r]
    while {[gets $channel line] >= 0} {
      if {![regexp {^\s*(#|$)} $line]} {
        if {[llength $line] != 3} {
          close $channel
          error "eco: unreadable line in $flat_ends_file: $line"
        }
        lappend lines $line
      }
    }
    close $channel
    set delays {}
    if {[llength $lines]} {
      # The session of edits opens before the first edit.
      eco::edits_open
      foreach line $lines {
        lassign $line end slack
        set end_pin [get_pins [string map {[ \\[ ] \\]} $end]]
        set inst [get_full_name [get_cells -of_objects $end_pin]]
        eco::trial_begin
        set buffer [insert_buffer -buffer_cell $eco_delay_cell -load_pins $end_pin -buffer_name flat_hold_delay \
          -net_name flat_hold_delay]
        set violations [eco::place_and_route_edits $kit::dir/rcx_patterns.rules]
        set setup [eco::end_slack $end_pin max]
        if {$setup < $eco_setup_aim || $violations > 0} {
          eco::trial_end 0
          puts "eco: flat hold [format %.2f $slack] ps at $end: no delay, setup would be [format %.1f $setup] ps, $violations routing violations"
          continue
        }
        eco::trial_end 1
        set name [get_full_name $buffer]
        lappend delays [list $end $name $eco_delay_cell]
        puts "eco: flat hold [format %.2f $slack] ps at $end: $name put in, setup [format %.1f $setup] ps at SS"
      }
      global_route -end_incremental
      # The edits take the fillers out; they go back as the route stage laid them.
      filler_placement $spacer_cells
      global_connect
      check_placement
    }
    set channel [open $stage::out/$design.eco_flat_delays.txt w]
    puts $channel "# end, instance, master: delay buffers in front of registers for flat hold at FF"
    foreach delay $delays {
      puts $channel $delay
    }
    close $channel
    puts "eco: [llength $delays] delay buffers for flat hold"
    if {[eco::wiring_faults] != 0} {
      error "eco: the wiring has faults after the delay buffers"
    }
    reports::timing eco_delay_ss_func
    stage::save $design eco
    write_verilog $stage::out/$design.eco.v
    reports::cells eco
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
