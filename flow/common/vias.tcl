# Supply via pads over macros
#
# pdngen joins a macro's M4 supply bars to the M5 straps above with vias whose M4 pad fills
# the crossing, so each pad is as tall as its bar: 0.096 um, an even multiple of the M4 width,
# which M4.W.3 forbids. Inside the bar that is the macro's own shape, but a block's GDS draws
# the pad alone, since the macro is a black box. The pad is cut to three M4 widths, keeping
# its long edges on the 24 nm grid (M4.AUX.1) and inside the bar, and the cuts enclosed by
# at least 12 nm on both long sides.

namespace eval vias {}

# Trims the pad on layer of every via that stands only over instances of macro_master, when
# the pad is tall_um high, to keep_um from its bottom edge, in a copy of the via named _trim. Returns the count of
# vias placed with a trimmed pad.
proc vias::trim_macro_pads {macro_master layer tall_um keep_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tall [expr {round($tall_um * $dbu)}]
  set keep [expr {round($keep_um * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros [$inst getBBox] }
  }
  if {![llength $macros]} { error "vias: no instance of $macro_master" }

  # Uses of each block via, over the macros and elsewhere
  array set over {}
  array set elsewhere {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
        set name [$via getName]
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set inside 0
        foreach box $macros {
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set inside 1; break }
        }
        if {$inside} { incr over($name) } else { incr elsewhere($name) }
      }
    }
  }

  set trimmed 0
  foreach name [lsort [array names over]] {
    set via [$block findVia $name]
    set pads {}
    set cuts {}
    foreach box [$via getBoxes] {
      set box_layer [[$box getTechLayer] getName]
      if {$box_layer eq $layer} { lappend pads $box }
      if {[[$box getTechLayer] getType] eq "CUT"} { lappend cuts $box }
    }
    if {[llength $pads] != 1 || [[lindex $pads 0] getDY] != $tall} continue
    if {[info exists elsewhere($name)]} {
      error "vias: $name stands over $macro_master $over($name) times and elsewhere $elsewhere($name) times"
    }
    set pad [lindex $pads 0]
    set x0 [$pad xMin]; set x1 [$pad xMax]; set y0 [$pad yMin]; set y1 [expr {[$pad yMin] + $keep}]
    foreach cut $cuts {
      if {[$cut yMin] - $y0 < 12 * $dbu / 1000 || $y1 - [$cut yMax] < 12 * $dbu / 1000} {
        error "vias: a trimmed $layer pad of $name would enclose its cut by less than 12 nm"
      }
    }
    # A via's shapes are fixed once made, so a trimmed copy takes each of its places.
    set trimmed_via [odb::dbVia_create $block "${name}_trim"]
    foreach box [$via getBoxes] {
      if {$box eq $pad} {
        odb::dbBox_create $trimmed_via [$box getTechLayer] $x0 $y0 $x1 $y1
      } else {
        odb::dbBox_create $trimmed_via [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || [$sbox getBlockVia] ne $via} continue
          lassign [$sbox getViaXY] x y
          odb::dbSBox_create $swire $trimmed_via $x $y [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
        }
      }
    }
    puts [format "vias: %s, %d placed over %s: %s pad %.3f x %.3f um, was %.3f tall" \
      $name $over($name) $macro_master $layer [expr {double($x1 - $x0) / $dbu}] \
      [expr {double($keep) / $dbu}] [expr {double($tall) / $dbu}]]
    incr trimmed $over($name)
  }
  return $trimmed
}
