# Stage reports: timing, cells by kind and threshold, utilization

namespace eval reports {}

proc reports::timing {stage} {
  stage::report $stage.timing.rpt \
    {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1} \
    {report_worst_slack -max -digits 1} \
    {report_tns -max -digits 1} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

proc reports::hold {stage} {
  stage::report $stage.hold.rpt \
    {report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1} \
    {report_worst_slack -min -digits 1} \
    {report_tns -min -digits 1}
}

proc reports::clock {stage} {
  stage::report $stage.clock.rpt \
    {report_clock_skew -scenes ss -digits 1} \
    {report_clock_skew -hold -scenes ff -digits 1} \
    {report_clock_latency -scenes ss -digits 1} \
    {report_clock_latency -scenes ff -digits 1}
}

proc reports::cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- $name {
    SDF* - DFF* - DHL* - DLL* { return flop }
    ICG* { return clock_gate }
    FILLER* { return filler }
    TAPCELL* - DECAP* { return physical }
    BUF* - HB* { return buffer }
    INV* { return inverter }
    TIE* { return tie }
    default { return logic }
  }
}

# Counts by kind and by threshold flavour; SLVT share over every cell but taps and macros
proc reports::cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {}
  array set area {}
  array set flavour {L 0 R 0 SL 0}
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [reports::cell_kind $master]
    incr count($kind)
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area($kind) [expr {[info exists area($kind)] ? $area($kind) + $cell_area : $cell_area}]
    if {$kind ni {macro physical filler} && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      incr flavour($tag)
      incr logic_cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set placed_area 0.0
  # Fillers only close the rows and count as free space.
  foreach kind [array names area] {
    if {$kind ne "filler"} {
      set placed_area [expr {$placed_area + $area($kind)}]
    }
  }
  set channel [open $stage::out/reports/$stage.cells.rpt w]
  puts $channel [format "%-12s %8s %12s" kind cells area_um2]
  foreach kind [lsort [array names count]] {
    puts $channel [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
  }
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * $placed_area / $core_area}]]
  foreach tag {L R SL} {
    puts $channel [format "vt_%s_pct %.1f" $tag [expr {100.0 * $flavour($tag) / max(1, $logic_cells)}]]
  }
  close $channel
  set channel [open $stage::out/reports/$stage.cells.rpt]
  puts [read $channel]
  close $channel
}
