# Holds the top's layout and its flow settings to the floorplan and scan targets of the
# specification. Run in openroad with KIT_DIR, CHECK_SETTINGS, CHECK_DEF and CHECK_SLICE_LEF set,
# and CHECK_STAGE floorplan, place or route (with CHECK_CHAINS). Exits 1 on any failure.

# Targets of the specification
set target {
  aspect 1.3
  aspect_tolerance 0.005
  slice_master zs_slice
  slice_count 8
  slice_orient R0
  channel_max 12.0
  top_layer M7
  top_supply_layer M9
  chains {4 clk 5 reg_clk}
  slvt_share 0.35
}
# Port edges, first matching pattern wins
set port_edges {
  qin* west
  load_* west
  pass* east
  flush_* east
  reg_* north
  clk north
  rst_n north
  test_mode north
  scan_en north
  scan_in* north
  scan_out* north
}

set failures 0
proc pass {text} {
  puts "PASS: $text"
}
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc plain {name} {
  string map {\\ {}} $name
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {floorplan place route}} {
  puts "FAIL: CHECK_STAGE is '$stage', not floorplan, place or route"
  exit 1
}
set inputs {CHECK_DEF CHECK_SETTINGS CHECK_SLICE_LEF KIT_DIR}
if {$stage in {place route}} {
  lappend inputs CHECK_CHAINS
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    exit 1
  }
}
source $::env(CHECK_SETTINGS)

# Views and layout
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(CHECK_SLICE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$block getName] ne "zs_top"} {
  puts "FAIL: the layout is [$block getName], not zs_top"
  exit 1
}
puts "check_top_floorplan: zs_top $stage from $::env(CHECK_DEF)"

# Settings against the targets
foreach {setting value key} [list route_layer_max $route_layer_max top_layer die_aspect $die_aspect aspect \
    slice_master $slice_master slice_master scan_chains $scan_chains chains] {
  if {$value ne [dict get $target $key]} {
    fail "settings: $setting is $value, target [dict get $target $key]"
  } else {
    pass "settings: $setting $value"
  }
}
if {$slice_channel > [dict get $target channel_max]} {
  fail "settings: slice channel $slice_channel um, at most [dict get $target channel_max]"
} else {
  pass "settings: slice channel $slice_channel um"
}

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
  fail [format "outline: %.3f x %.3f um, height over width %.4f, target %s" [um [$die dx]] [um [$die dy]] $aspect [dict get $target aspect]]
} else {
  pass [format "outline: %.3f x %.3f um, height over width %.4f" [um [$die dx]] [um [$die dy]] $aspect]
}

# Slice column: u_slice0 at the north, one column, R0, fixed, channels within the limit
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $target slice_master]} {
    lappend slices [list [plain [$inst getName]] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != [dict get $target slice_count]} {
  fail "slices: [llength $slices] of [dict get $target slice_master], target [dict get $target slice_count]"
}
set column_ok 1
set previous {}
set column_x {}
set channels {}
set channel_boxes {}
set index 0
foreach entry $slices {
  lassign $entry name inst
  set box [$inst getBBox]
  if {$name ne "u_slice$index"} {
    fail "slices: $name is the slice in place $index from the north"
    set column_ok 0
  }
  if {[$inst getOrient] ne [dict get $target slice_orient]} {
    fail "slices: $name is [$inst getOrient], target [dict get $target slice_orient]"
    set column_ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "slices: $name is [$inst getPlacementStatus], not fixed"
    set column_ok 0
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "slices: $name lies outside the core"
    set column_ok 0
  }
  # The slices' M4 and M6 pins meet the top's tracks only on this grid.
  if {[$box yMin] % round($slice_track_grid * $dbu) != 0} {
    fail [format "slices: %s stands at y %.3f um, off the %.3f um grid of the pin tracks" $name [um [$box yMin]] $slice_track_grid]
    set column_ok 0
  }
  if {$column_x eq {}} {
    set column_x [$box xMin]
  }
  if {$previous ne {}} {
    if {[$box xMin] != $column_x} {
      fail "slices: $name is not in the column of u_slice0"
      set column_ok 0
    }
    set gap [expr {[$previous yMin] - [$box yMax]}]
    lappend channels [um $gap]
    if {$gap <= 0} {
      fail "slices: $name is not south of the slice before it"
      set column_ok 0
    } elseif {[um $gap] > [dict get $target channel_max]} {
      fail [format "slices: channel above %s is %.3f um, at most %s" $name [um $gap] [dict get $target channel_max]]
      set column_ok 0
    } else {
      lappend channel_boxes [list [$box xMin] [$box yMax] [$box xMax] [$previous yMin]]
    }
  }
  set previous $box
  incr index
}
if {$column_ok && [llength $slices] == [dict get $target slice_count]} {
  pass "slices: u_slice0 to u_slice[expr {$index - 1}] north to south in one column, [dict get $target slice_orient], fixed, on the pin track grid, channels [lsort -unique [lmap value $channels {format %.3f $value}]] um"
}

# Channels: plain, with no rows and no cells
# Taps and fillers go only into rows, and the floorplan leaves the channels without rows, so
# after routing a channel still holds no cell of any kind.
set rows_in 0
set cells_in 0
foreach channel $channel_boxes {
  lassign $channel x0 y0 x1 y1
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr rows_in
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set o [$inst getBBox]
    if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
      incr cells_in
    }
  }
}
if {$rows_in || $cells_in} {
  fail "channels: $rows_in rows and $cells_in cells between slices"
} else {
  pass "channels: no row or cell between slices"
}

# Placement and utilization
set unplaced 0
set outside 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$unplaced || $outside} {
  fail "placement: $unplaced instances unplaced, $outside outside the core"
} else {
  pass "placement: every instance placed inside the core"
}
# The specification gives the slices a starting utilization and the top none, so the top's is
# reported at every stage and has no bound.
puts [format "INFO: utilization %.1f%% of the core with the slices, without taps, fillers and decaps (no bound at the top)" \
  [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]]

# Pins: every signal port placed on the edge that the specification gives, on the pin layers
set allowed_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set unplaced_pins {}
set unknown {}
set wrong_edge {}
set wrong_layer {}
set counts [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set base [regsub {\[\d+\]$} $name {}]
  set edge ""
  foreach {pattern side} $port_edges {
    if {[string match $pattern $base]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    lappend unknown $name
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced_pins $name
    continue
  }
  dict incr counts $edge
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed_layers} {
        lappend wrong_layer "$name ($layer)"
      }
      set on_edge [switch $edge {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        north { expr {[$box yMax] == [$die yMax]} }
      }]
      if {!$on_edge} {
        lappend wrong_edge "$name (not $edge)"
      }
    }
  }
}
if {[llength $unknown]} {
  fail "pins: [llength $unknown] ports with no edge in the specification, such as [lrange $unknown 0 4]"
}
if {[llength $unplaced_pins]} {
  fail "pins: [llength $unplaced_pins] unplaced, such as [lrange $unplaced_pins 0 4]"
}
if {[llength $wrong_edge]} {
  fail "pins: [llength $wrong_edge] off their edge, such as [lrange $wrong_edge 0 4]"
}
if {[llength $wrong_layer]} {
  fail "pins: [llength $wrong_layer] on other layers than $allowed_layers, such as [lrange $wrong_layer 0 4]"
}
if {![llength $unknown] && ![llength $unplaced_pins] && ![llength $wrong_edge] && ![llength $wrong_layer]} {
  pass "pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, on $allowed_layers"
}

# Layers: signals up to the top layer, supply up to the supply layer and no further
set decoder [odb::new_dbWireDecoder]
proc wire_top_level {wire} {
  global decoder
  set top 0
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
set signal_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target top_supply_layer]] getRoutingLevel]
set high_signal 0
set high_supply 0
set supply_levels {}
set routed_nets 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$supply} {
        dict set supply_levels $level 1
        if {$level > $supply_level} {
          incr high_supply
        }
      } elseif {$level > $signal_level} {
        incr high_signal
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    incr routed_nets
    if {[wire_top_level $wire] > $signal_level} {
      incr high_signal
    }
  }
}
if {$high_signal} {
  fail "layers: $high_signal signal nets above [dict get $target top_layer]"
} elseif {$stage eq "route" && !$routed_nets} {
  fail "layers: no routed signal net in the layout"
} else {
  pass "layers: none of $routed_nets routed signal nets above [dict get $target top_layer]"
}
if {$high_supply} {
  fail "layers: $high_supply supply shapes above [dict get $target top_supply_layer]"
} elseif {![dict exists $supply_levels $supply_level]} {
  fail "grid: no supply shape on [dict get $target top_supply_layer]"
} else {
  pass "grid: supply shapes up to [dict get $target top_supply_layer]"
}

# Threshold flavours, of standard cells without taps, fillers and decaps
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    incr flavour($tag)
  }
}
set total [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set share [expr {double($flavour(SL)) / max(1, $total)}]
if {$share > [dict get $target slvt_share]} {
  fail [format "threshold: SLVT %.1f%% of cells, at most %.0f%%" [expr {100 * $share}] [expr {100 * [dict get $target slvt_share]}]]
} else {
  pass [format "threshold: SLVT %.1f%% of %d standard cells (taps, fillers and decaps left out)" [expr {100 * $share}] $total]
}

# Clock slew
# The constraints set no max transition on clock paths (set_max_transition -clock_path), so
# there is no clock slew target to measure here. Sign-off holds every pin to its library limit.

# Scan: every flop but the reset synchronizers' a scan flop, enabled from the scan enable port
# Repair and hold buffers (BUF, HB) and inverter pairs can sit on scan paths once the design
# is repaired, so the walk back from a scan input passes through them.
proc source_through_repeaters {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain [$bterm getName]] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list pin "[plain [$inst getName]]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list none {} $inversions]
}

# Clock port of a clock pin, back through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm A]
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops [plain [$inst getName]] $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
if {[llength $plain_flops]} {
  fail "scan: [llength $plain_flops] flops without asynchronous clear are not scan flops, such as [lrange $plain_flops 0 4]"
} else {
  pass "scan: all [dict size $scan_flops] flops without asynchronous clear are scan flops"
}
set enable_faults {}
foreach inst [dict values $scan_flops] {
  lassign [source_through_repeaters [[$inst findITerm SE] getNet]] kind name inversions
  if {$kind ne "port" || $name ne $scan_enable_port || $inversions % 2} {
    lappend enable_faults [plain [$inst getName]]
  }
}
if {[llength $enable_faults]} {
  fail "scan: SE of [llength $enable_faults] flops does not come from $scan_enable_port, such as [lrange $enable_faults 0 2]"
} else {
  pass "scan: every SE comes from $scan_enable_port"
}

if {$stage eq "floorplan"} {
  if {$failures} {
    puts "check_top_floorplan: FAIL, $failures failures"
    exit 1
  }
  puts "check_top_floorplan: PASS"
  exit 0
}

# Chains: one a clock domain, linked as the chain file says, not inverting, not ending on a
# synchronizer's first stage
set chains {}
set channel [open $::env(CHECK_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)$} $line -> index length]} {
    set current $index
    dict set chains $current {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend chains $current [plain $name]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    fail "scan: unread line in the chain file: $line"
  }
}
close $channel

if {[lsort [dict keys $chains]] ne [lsort [dict keys [dict get $target chains]]]} {
  fail "scan: chains [dict keys $chains], target [dict keys [dict get $target chains]]"
}
set seen {}
dict for {index names} $chains {
  if {![dict exists [dict get $target chains] $index]} {
    continue
  }
  set clock [dict get [dict get $target chains] $index]
  set expected [list port "$scan_in_port\[$index\]"]
  set inverted 0
  set broken {}
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      lappend broken "$name is no scan flop"
      continue
    }
    if {[dict exists $seen $name]} {
      lappend broken "$name is also in chain [dict get $seen $name]"
    }
    dict set seen $name $index
    set inst [dict get $scan_flops $name]
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $clock} {
      lappend broken "$name is clocked from '$port', not $clock"
    }
    lassign [source_through_repeaters [[$inst findITerm SI] getNet]] kind source inversions
    if {[list $kind $source] ne $expected} {
      lappend broken "SI of $name from $kind $source, expected [lindex $expected 1]"
    }
    incr inverted [expr {$inversions + 1}]
    set expected [list pin "$name/QN"]
  }
  if {[llength $names] && [string match $scan_sync_first_stage [lindex $names end]]} {
    lappend broken "ends on the synchronizer stage [lindex $names end]"
  }
  set out_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  lassign [source_through_repeaters $out_net] kind source inversions
  if {[list $kind $source] ne $expected} {
    lappend broken "$scan_out_port\[$index\] from $kind $source, expected [lindex $expected 1]"
  }
  incr inverted $inversions
  if {$inverted % 2} {
    lappend broken "inverts its data end to end"
  }
  if {[llength $broken]} {
    fail "scan: chain $index: [llength $broken] faults, such as [lrange $broken 0 2]"
  } else {
    pass "scan: chain $index of [llength $names] flops on $clock, linked from $scan_in_port\[$index\] to $scan_out_port\[$index\], not inverting"
  }
}
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$missing} {
  fail "scan: $missing scan flops in no chain"
} else {
  pass "scan: every scan flop in one chain"
}

# Chains through the slices: every other scan input enters u_slice0, each slice's scan output
# feeds the next slice's scan input, and u_slice7's leaves at the scan output, not inverting
set slice_order [lmap entry $slices {lindex $entry 0}]
set through {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [plain [$bterm getName]] -> base index] && $base eq $scan_in_port
      && ![dict exists [dict get $target chains] $index]} {
    lappend through $index
  }
}
if {![llength $through]} {
  fail "scan: no chain through the slices"
}
foreach index [lsort -integer $through] {
  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
    fail "scan: chain $index through the slices has no connected $scan_out_port\[$index\]"
    continue
  }
  set visited {}
  set broken {}
  lassign [source_through_repeaters [$out_bterm getNet]] kind source inverted
  while {$kind eq "pin" && [regexp {^(u_slice\d+)/(.*)$} $source -> slice pin] && $pin eq "$scan_out_port\[$index\]"} {
    if {$slice in $visited} {
      lappend broken "$slice is passed twice"
      break
    }
    set visited [linsert $visited 0 $slice]
    set net [[[$block findInst $slice] findITerm "$scan_in_port\[$index\]"] getNet]
    if {$net eq "NULL"} {
      set kind none
      set source "$slice/$scan_in_port\[$index\] unconnected"
      break
    }
    lassign [source_through_repeaters $net] kind source inversions
    incr inverted $inversions
  }
  if {[list $kind $source] ne [list port "$scan_in_port\[$index\]"]} {
    lappend broken "starts at $kind $source, not at $scan_in_port\[$index\]"
  }
  if {$visited ne $slice_order} {
    lappend broken "passes {$visited}, not {$slice_order}"
  }
  if {$inverted % 2} {
    lappend broken "inverts its data between the slices"
  }
  if {[llength $broken]} {
    fail "scan: chain $index through the slices: [llength $broken] faults, such as [lrange $broken 0 2]"
  } else {
    pass "scan: chain $index from $scan_in_port\[$index\] through [llength $visited] slices in order to $scan_out_port\[$index\], not inverting"
  }
}

if {$failures} {
  puts "check_top_floorplan: FAIL, $failures failures"
  exit 1
}
puts "check_top_floorplan: PASS"
exit 0
