# Scan insertion on the database: flop swap and chain stitching by place
#
# ASAP7's scan flops (SDFHx1 to x3) have QN only, like the DFFHQN flops that synthesis uses, so
# every stage of a chain inverts. A chain of odd length ends in an inverter, so that each chain
# as a whole passes its input unchanged, delayed by its length.

namespace eval scan {}

proc scan::net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replaces every DFFHQNx<n> by SDFHx<n> of the same threshold and ties SE to the enable port.
# The master cannot be swapped in place, as the scan flop has two more pins.
proc scan::swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan::net_of_port $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin of $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Plain flops that are left have no scan twin and would be missed by every chain.
proc scan::unswapped_flops {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend names "[$inst getName] ($master_name)"
    }
  }
  return $names
}

proc scan::flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes the cells that drive a net before the chain takes it over: only buffers, inverters
# and tie cells may stand there, and a tie cell goes once nothing else reads it.
proc scan::free_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|TIE)} $master_name]} {
      error "scan: [$net getName] is driven by [$inst getName] ($master_name), not a tie"
    }
    set sources {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sources [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach source $sources {
      set driver [$source getFirstOutput]
      if {$driver ne "NULL" && [llength [$source getITerms]] == 1
          && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $source
      }
    }
  }
}

# Splits the placed scan flops into bands from south to north, one chain a band, and orders
# each band west to east in columns, up one column and down the next. Writes the chains to
# chain_file and returns their lengths.
proc scan::stitch {flops chains in_port out_port sync_pattern column_width chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_width * $dbu)}]

  # Bands by y
  set placed {}
  foreach flop $flops {
    if {![$flop isPlaced]} {
      error "scan: [$flop getName] is not placed"
    }
    lassign [scan::center $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }

  set lengths {}
  file mkdir [file dirname $chain_file]
  set channel [open $chain_file w]
  puts $channel "# chain index, then its flops from scan input to scan output"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $placed $first $last]

    # Serpentine order within the band
    set keyed {}
    foreach entry $band {
      lassign $entry flop x y
      set bin [expr {$x / $column}]
      set key [expr {$bin % 2 ? -$y : $y}]
      lappend keyed [list $flop $bin $key]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # A chain must not end on a synchronizer's first stage
    set end [expr {[llength $ordered] - 1}]
    while {$end >= 0 && [string match $sync_pattern [[lindex $ordered $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $ordered $end]
    set ordered [concat [lreplace $ordered $end $end] [list $tail]]

    # Links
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

    # Chain output, through an inverter where the chain inverts
    set out_net [scan::net_of_port $block "$out_port\[$chain\]"]
    scan::free_net $out_net
    set length [llength $ordered]
    if {$length % 2} {
      set driver [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_driver$chain"]
    } else {
      set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_driver$chain"]
    }
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $out_net
    lassign [scan::center $tail] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts $channel "chain $chain length $length"
    foreach flop $ordered {
      puts $channel "  [$flop getName]"
    }
    lappend lengths $length
  }
  close $channel
  return $lengths
}
