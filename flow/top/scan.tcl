# Top scan chains: one chain a clock domain, stitched by place
#
# The common stitch splits one domain into bands. Here each chain takes every scan flop of its
# clock, found by walking back from the flop's clock pin through clock gates and buffers.

namespace eval top_scan {}

proc top_scan::clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set upstream "NULL"
    foreach pin {CLK A} {
      set upstream [$inst findITerm $pin]
      if {$upstream ne "NULL"} break
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

# Serpentine order in columns, north to south and back, with each synchronizer's second stage
# right behind its first, so no chain ends on a first stage.
proc top_scan::order {flops first_pattern column_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column [expr {round($column_width * $dbu)}]
  set names [dict create]
  foreach flop $flops {
    dict set names [$flop getName] $flop
  }
  set followers [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {[string match $first_pattern $name]} {
      set second [string map {.stage1$ .stage2$} $name]
      if {[dict exists $names $second]} {
        dict set followers $name [dict get $names $second]
      }
    }
  }
  set followed [lmap flop [dict values $followers] {$flop getName}]
  set keyed {}
  foreach flop $flops {
    if {[$flop getName] in $followed} {
      continue
    }
    lassign [scan::center $flop] x y
    set bin [expr {$x / $column}]
    set key [expr {$bin % 2 ? $y : -$y}]
    lappend keyed [list $flop $bin $key]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set flop [lindex $entry 0]
    lappend ordered $flop
    if {[dict exists $followers [$flop getName]]} {
      lappend ordered [dict get $followers [$flop getName]]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan: ordered [llength $ordered] of [llength $flops] flops"
  }
  return $ordered
}

# Links one chain from its scan input port to its scan output port. An odd chain ends in an
# inverter, so that every chain passes its input unchanged, as the slices' chains do.
proc top_scan::link {chain ordered in_port out_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set source [scan::net_of_port $block "$in_port\[$chain\]"]
  foreach flop $ordered {
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $source
    }
  }
  set out_net [scan::net_of_port $block "$out_port\[$chain\]"]
  scan::free_net $out_net
  set kind [expr {[llength $ordered] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $kind] "scan_out_driver$chain"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $out_net
  lassign [scan::center [lindex $ordered end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

proc top_scan::stitch {chains in_port out_port first_pattern column_width chain_file} {
  set domains [dict create]
  foreach flop [scan::flops] {
    if {![$flop isPlaced]} {
      error "scan: [$flop getName] is not placed"
    }
    set port [top_scan::clock_port [$flop findITerm CLK]]
    set chain ""
    dict for {index clock} $chains {
      if {$port eq $clock} {
        set chain $index
      }
    }
    if {$chain eq ""} {
      error "scan: [$flop getName] is clocked from '$port', which no chain serves"
    }
    dict lappend domains $chain $flop
  }

  set lengths {}
  set channel [open $chain_file w]
  puts $channel "# chain index, then its flops from scan input to scan output"
  dict for {chain clock} $chains {
    if {![dict exists $domains $chain]} {
      error "scan: no scan flop on $clock for chain $chain"
    }
    set ordered [top_scan::order [dict get $domains $chain] $first_pattern $column_width]
    top_scan::link $chain $ordered $in_port $out_port
    puts $channel "chain $chain length [llength $ordered]"
    foreach flop $ordered {
      puts $channel "  [$flop getName]"
    }
    lappend lengths $chain [llength $ordered]
  }
  close $channel
  return $lengths
}
