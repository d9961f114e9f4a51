Top placement at full size
==========================

``make top-place`` at commit a5d186d, 4 threads, with the slice's abstract
and timing views from its placed database (commit 724c01b). The top is
synthesized with the slices as hardened blocks, placed on its designed
floorplan with its own scan flops swapped in and stitched, and globally
routed. Timing is at SS with ideal clocks, estimated wires, scan flops,
clock gates, 5% OCV and 20 ps setup uncertainty.

.. image:: top_place.png
   :width: 45%

.. image:: top_place_congestion.png
   :width: 50%

Placement (left) and the router's congestion map (right), both made by
``flow/top/picture.tcl``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 430.38 x 559.44 um, height over width 1.2999
   * - Slice column
     - 219.94 x 524.88 um, ``u_slice0`` north to ``u_slice7`` south, R0
   * - Channels between slices
     - seven of 10.8 um, no rows
   * - West strip
     - 178.0 um
   * - East strip
     - 30.24 um
   * - North band
     - 32.4 um
   * - Pins
     - 2,178 west, 634 east, 91 north
   * - Utilization
     - 46.9% with the slices

The die height follows from eight slices of 56.16 um and seven channels,
plus the north band, and the width from the 1.3 aspect ratio. Because the
measured slice is 219.9 um wide rather than the planned 270 um, the west
strip is wider than the 80 um that its wires need, and the issue logic
gathers beside the slices' west pins.

Holding the units to placement regions by module was tried and dropped:
the flat netlist keeps module names only on registers, and repair buffers
join no region.

.. list-table::
   :header-rows: 1

   * - Regions
     - Worst slack
     - Global-route overflow
   * - north band, east strip and feed strips
     - -5.3 ns
     - 7.25 million tracks
   * - feed strips only
     - -233 ps
     - 6,832 tracks
   * - none (kept)
     - -218 ps
     - 364 tracks

Worst paths
-----------

The later RTL registered the late input valids and copied high-fanout
selects, which took the worst slack from -218 ps to -20.2 ps. Nineteen
endpoints fail, with a total of -124 ps, and every register-to-register
path of the core clock meets.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - Path
     - Cause and next fix
   * - -20.2
     - 2
     - ``flush_ready`` (345 ps budget) to ``u_flush.filled``
     - about ten gates after the port; register ``flush_ready`` first
   * - -9.7
     - 16
     - ``u_flush.flush_data`` to ``flush_data`` pins
     - 512 output registers about 250 um from their pins in the east strip
   * - -6.0
     - 1
     - ``u_slice1/scan_out[3]`` to ``u_slice2/scan_in[3]``
     - each chain link crosses the slice; move the slice's ``scan_out`` pins

The worst slack is within 5% of the period (34.5 ps), which was the aim
before the clock tree.

Congestion of the west strip
----------------------------

The global route uses 16.3% of the tracks and overflows by 19 tracks, 17 of
them in the west strip beside the slices' west pins (tightest gcell 109%,
1.4% of the die above 100%). The open router's own global route of the
same placement shows no overflow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at first synthesis
     - 49,608 (20,252 flops, 143 clock gates)
   * - Cells at this synthesis
     - 50,510 (20,486 flops)
   * - Placed instances
     - 71,116, with 20,687 buffers, and 16,782 taps
   * - Standard-cell area
     - about 12,500 um2
   * - Threshold mix
     - SLVT 3.6%, LVT 10.5%, RVT 85.9%
   * - Worst setup slack (SS, placed)
     - -20.2 ps, TNS -124 ps

The top holds about 20,500 flops against the plan's 14,000, mostly in the
flush path (a 13-entry FIFO of 512-bit beats and its output register),
which keeps the flush stream at one beat a cycle across the round trip to
the slices.

Early sign-off of the placed top passed its lock, placement, sdc,
constrained and exceptions checks (SIGNOFF PARTIAL). Not run at this stage:
clock tree, hold at FF, routing, IR drop and the full sign-off.
