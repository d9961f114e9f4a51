Slice placement at full size
============================

``make slice-place`` at commit 724c01b, 4 threads. The slice is synthesized
alone, placed on its designed floorplan with scan flops swapped in and
stitched, and globally routed to read its congestion. Timing is at SS with
ideal clocks, estimated wires, 5% OCV and 20 ps setup uncertainty.

.. image:: slice_place_congestion.png
   :width: 100%

The picture is the router's congestion map of the placed slice, made by
``flow/common/picture.tcl`` (red is over 90% of the tracks).

Congestion of the macro row
---------------------------

The first floorplan put the row at mid-height of a 49.7 um core. Global
route overflowed by 4,566 tracks and 10.5% of the die was above 100%,
mostly on M4 and M6 below the row, where the lanes gather at the macros'
read-data pins in their lower half. We made the core 55 um high as the plan
sized it, kept the weakest cells out of repair, rebalanced the pin order so
that the load pins enter at the north-west and the flush pins leave at the
south-east, and moved the row one grid step (3.2 um) above mid-height.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
     - Gcell edges over
     - Die above 100%
   * - 49.7 um core, row at mid-height
     - 4,566
     - 4,345
     - 10.5%
   * - 55 um core
     - 1,647
     - 1,512
     - 6.0%
   * - weak cells kept out of repair
     - 1,437
     - 1,313
     - 5.6%
   * - pin order rebalanced
     - 1,084
     - 1,023
     - 4.0%
   * - row 3.2 um above mid-height (final)
     - 810
     - 756
     - 3.2%

M4 is 63% used and M6 74%. Of the 810 overflowing tracks, 497 lie below the
row, 275 beside and over it and 38 above. The overflow is still too high to
start detailed routing with confidence, so the routing stage will need the
channels widened or the lane logic spread further from the read pins.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Stage
     - Slack (ps)
   * - ``g_column[9].u_lane.delay1_sample[10]``
     - ``g_column[9].u_lane.result_updated``
     - forwarding loop
     - +36.6
   * - ``result_sample``, ``data_forward``
     - ``result_sample``
     - forwarding loop
     - +49 to +59
   * - ``data_zfail_op[1]``
     - ``g_column[15].u_lane.result_sample[28]``
     - test stage, shared draw state
     - +55.7
   * - flag macro read data
     - ``g_column[15].u_lane.data_sample``
     - bank select and clear substitution
     - +69
   * - ``addr_*``
     - macro ``waddr_in``
     - read address to macro
     - +69

The worst path is the forwarding loop, as the plan expected: scan flop
clock to output 90 ps, forward select, the 24-bit compare under the depth
function, the stencil update and the result register. No RTL change was
needed at this stage. The shared draw-state registers feed all sixteen
columns across about 200 um, so per-column copies are the first fix if the
margin shrinks after the clock tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at first synthesis
     - 19,854 (4,795 flops, 81 clock gates, 18 macros)
   * - Placed instances
     - 23,334
   * - Core
     - 218.9 x 55.1 um
   * - Starting utilization
     - 62.0%
   * - Placed utilization
     - 65.5%
   * - Threshold mix
     - SLVT 14.0%, LVT 13.6%, RVT 72.4%
   * - Scan chains
     - 1,198, 1,199, 1,199, 1,199 flops
   * - Worst setup slack (SS, placed)
     - +36.6 ps, TNS 0

Not run at this stage: clock tree, hold at FF, routing and the sign-off
command's timing, which reads extracted parasitics.
