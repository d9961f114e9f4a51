Integration notes
=================

The depth-stencil unit is delivered as one hardened block, ``zs_top``, for
each of the GPU's six shader cores. It sits between the rasterizer, which
abuts its west edge, and the shader, which takes its pass masks on the east
edge. Inside, it holds eight placements of the hardened slice ``zs_slice``
and 144 SRAM macros. Port behaviour is specified in *Interface of the
depth-stencil unit*, and the design in *Depth-stencil unit specification*.
This page lists what the chip must provide and what it receives.

Ports and budgets
-----------------

Each budget is the delay outside the unit, counted from the mean clock
arrival at the unit's registers, and it applies to every signal of the
interface, its ready or acknowledge included. Each port is driven from
outside by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 18 28

   * - Ports
     - Edge
     - Clock
     - Outside budget
     - Notes
   * - ``qin0_*`` to ``qin3_*``
     - west
     - ``clk``
     - 280 ps
     - inputs and ``qinK_ready``, with the rasterizer abutting
   * - ``load_*``
     - west
     - ``clk``
     - 345 ps
     - inputs and ``load_ready``
   * - ``pass0_*`` to ``pass3_*``
     - east
     - ``clk``
     - 310 ps
     - valid only, no ready
   * - ``flush_*``
     - east
     - ``clk``
     - 345 ps
     - outputs and ``flush_ready``
   * - ``reg_*``
     - north
     - ``reg_clk``
     - 5 ns (50%)
     - four-phase handshake

In ``shift`` mode each timed port has half the 10 ns shift period. The
clock, reset and test pins are on the north edge and are described below.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What the chip provides
   * - ``clk``
     - 1.45 GHz (690 ps) in functional mode, the 10 ns scan clock in shift
       mode. The unit builds its clock tree from this pin down the slice
       column.
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``, the 10 ns scan clock in shift
       mode.
   * - ``rst_n``, ``reg_rst_n``
     - Active low, asserted asynchronously, each held low for at least
       40 ns with both clocks running. The unit synchronizes each release
       on the reset's own clock.
   * - ``test_mode``
     - High for all scan operation, low in functional mode.
   * - ``scan_en``
     - Scan shift enable. It reaches the scan flops through a buffer tree
       inside the unit.
   * - ``scan_in``, ``scan_out``
     - Six chains. Chains 0 to 3 run through the slice column and chain 4
       through the top's ``clk`` flops, all shifted on ``clk``. Chain 5
       holds the top's ``reg_clk`` flops and is shifted on ``reg_clk``.

The two resets may be asserted in any order, alone or together. Either
one alone leaves the other domain running, as described in *Interface of
the depth-stencil unit* (section Resets).

Reset ordering
--------------

Scan shift leaves every flop in an arbitrary state. After any scan
operation, ``test_mode`` must be brought low and ``rst_n`` must be asserted
for at least 40 ns with both clocks running before functional traffic
starts. ``reg_rst_n`` must be asserted as well before the first register
access, because the staged first word of a draw-state entry survives
``rst_n`` and would otherwise hold whatever the shift left in it. The SRAM
contents are never written in ``test_mode``, but the unit treats them as
undefined after ``rst_n`` anyway and clears the flags of both tile buffers
before any quad port becomes ready.

At power-up both resets must be asserted. The quad and load ports stay not
ready until the tile buffers are cleared, which ``STATUS`` bit 0 shows.

Power and the bump assumption
-----------------------------

The unit's supply is VDD and VSS on the top's M9 mesh. For the static
drop analysis the top's grid is fed at points on M9 that stand for the
chip's bumps, on a 40 um pitch over the whole unit, each feed spread over
its bump's pad. The top's 2.5% share of the 3% drop budget holds only if the
chip puts bumps over the unit at that pitch or finer. A coarser pitch, or
feeds from the side, need a new analysis. Each macro counts at 1.5 mW at
full rate, as the specification gives it: the kit's model of the macro
carries placeholder internal power, so sign-off reads a copy of it without
that table and adds the 1.5 mW (``scripts/macro_power_view.py``). On the
workload a slice draws about 40 mW, 29 mW of it in its 18 macros.

The unit uses M1 to M7 for signals and M8 and M9 for its power mesh, so
no chip-level routing over the unit is planned.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Edge
     - Pins
   * - ``zs_top``
     - west
     - ``qin0_*`` to ``qin3_*``, ``load_valid``, ``load_ready``,
       ``load_data``
   * - ``zs_top``
     - east
     - ``pass0_*`` to ``pass3_*``, ``flush_valid``, ``flush_ready``,
       ``flush_data``
   * - ``zs_top``
     - north
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - ``zs_slice``
     - west
     - every input: ``quad_*``, ``load_*``, ``flush_req_*``, ``tile_*``,
       ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
   * - ``zs_slice``
     - east
     - every output: ``pass_*``, ``flush_valid``, ``flush_data``,
       ``flush_written``, ``scan_out``

The exact pin order of each level is part of the hand-off. On the top's east
edge the 512 flush data pins, ``flush_valid`` and ``flush_ready`` stand
together at mid-height, 0.45 um apart, with the pass-mask pins of ports 3 and
2 south of them and those of ports 1 and 0 north. Elsewhere the pins are
spread evenly along their edge, alternating between two layers (M4 and M6 on
the west and east edges, M5 and M7 on the north edge).

The abstracts block every layer that a level uses over its whole area, except
a strip of 0.6 um along each pin edge on the pin layers. That strip holds
only the pins, each pin's own wiring as part of its shape, and the other
nets' few wires as blockages, so a router above can reach every pin from
outside. The slices stand on a 0.192 um grid in the top so that their pins
meet the top's M4 and M6 tracks. A chip that places the unit should keep it
on the same grid.

The slice's supply pins are eleven M6 stripes of VDD and eleven of VSS,
each across the slice's width. Its abstract writes each stripe as the
pieces between the crossings of the slice's own M5 straps (5.4 um apart
over most of the width), because the slice's current enters a stripe at
those crossings, and a drop analysis of the top gives each pin shape of an
instance one node at its centre. Written as whole stripes, every slice's
current entered the top's grid at the slice's centre column: 6.5% drop,
against 1.18% in pieces on the same layout (*Top ECO on the routed
database*, IR drop sections). The metal described is the same.

Macro placement and count
-------------------------

Each slice places its 18 ``fakeregfile_64x64`` macros in one row at
mid-height, as nine pairs in column order from west to east with the pair
of flag macros in the middle. In each pair the bank 0 macro is mirrored
(MY) on the west and the bank 1 macro is in R0 on the east, so both pin
edges face the channel between them. The top has no other macros. Its
eight slices stand in one column, ``u_slice0`` at the north and
``u_slice7`` at the south, all in R0.

The final count is 8 slices x 18 macros = 144 ``fakeregfile_64x64``. The
withdrawn ``fakeregfile_128x64`` must appear in no netlist, DEF or GDS of
the unit. The technology setup removes it from a run-time copy of the
platform, and a landing check fails if any netlist, DEF or GDS of the build
names it.

Hand-off
--------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Levels and contents
   * - GDS
     - ``zs_slice`` and ``zs_top``, the top merged with the slices. The kit
       has no layout for ``fakeregfile_64x64``, so its 144 cells are empty
       in the GDS and the chip must merge the memory layout in their place.
   * - LEF
     - abstracts of ``zs_slice`` and ``zs_top``
   * - Liberty
     - timing views of ``zs_slice`` and ``zs_top`` at SS, TT and FF, each
       written in a session with only its corner loaded
   * - Netlist
     - routed gate-level netlists of both levels
   * - SPEF
     - parasitics of both levels; the kit has one set of extraction rules,
       so one extraction serves every corner
   * - SDC
     - constraints of both levels for ``func`` and ``shift``
   * - Technology setup
     - the script that makes the run-time platform copy without
       ``fakeregfile_128x64``
   * - Pin orders
     - the pin order of both levels, as placed by the floorplan
   * - Macro note
     - the section above, with the count of 144

The timing views are written with an ideal outside drive and the 4 fF
load, so the chip adds its own driver. The top's views time paths into the
slices through the slices' timing views, so chip-level timing should be run
flat, with each level's netlist and SPEF, before it is signed off
(``make flat-timing`` does this for the unit).
