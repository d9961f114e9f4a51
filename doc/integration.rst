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

Clock arrival
-------------

The budgets above count from the mean clock arrival at the unit's own
registers, which lies about 0.6 ns behind the ``clk`` pin at SS because the
unit builds its whole tree from that pin. The table gives it for run 12
(commit 6ef6d3c), measured in an OpenROAD session on the ECO's DEF and SPEF
with the slices' timing views, one corner a session (``make
handoff-views``, file ``top/zs_top.clock_arrivals.tsv`` of the set). Times
count from the clock edge at the pin, where the arrival is zero (the
constraints' outside driver adds 3.9 to 5.0 ps before it at SS), and give
the early and the late arrival with the constraints' 5% derates. The reference register is the
one that the budgets of the sign-off run count from, the register nearest
the mean.

.. list-table:: Clock arrival at the top's registers, run 12 (ps, early / late)
   :header-rows: 1

   * - Corner
     - ``clk`` registers' mean (20,880)
     - Reference register
     - Its arrival
     - ``reg_clk`` registers' mean (142)
   * - SS
     - 589.0 / 666.3
     - ``u_load.beat_data[396]``
     - 594.0 / 667.0
     - 183.0 / 209.2
   * - TT
     - 460.2 / 519.6
     - ``u_flush.g_capture[6].data[110]``
     - 459.0 / 518.2
     - 143.8 / 163.9
   * - FF
     - 389.2 / 438.9
     - ``u_issue.g_head[3].bank``
     - 390.3 / 438.2
     - 122.2 / 138.9

Each slice's ``clk`` pin sees the clock about 0.3 ns before the top's
registers at SS, since the slice's own tree then adds its insertion delay
(its registers' mean is 312 ps behind its pin at SS and 185 ps at FF, in
the same sessions on the routed slice).

.. list-table:: Clock arrival at the slices' ``clk`` pins, run 12 (ps, early / late)
   :header-rows: 1

   * - Instance
     - SS
     - TT
     - FF
   * - ``u_slice0``
     - 259.2 / 290.5
     - 204.5 / 229.0
     - 174.2 / 195.1
   * - ``u_slice1``
     - 259.9 / 291.2
     - 205.1 / 229.7
     - 174.8 / 195.8
   * - ``u_slice2``
     - 288.3 / 323.0
     - 230.0 / 257.6
     - 197.7 / 221.4
   * - ``u_slice3``
     - 288.1 / 322.8
     - 229.8 / 257.4
     - 197.6 / 221.2
   * - ``u_slice4``
     - 266.0 / 297.9
     - 208.0 / 232.8
     - 176.2 / 197.1
   * - ``u_slice5``
     - 266.6 / 298.6
     - 208.6 / 233.5
     - 176.7 / 197.7
   * - ``u_slice6``
     - 295.0 / 330.6
     - 236.5 / 264.9
     - 204.2 / 228.6
   * - ``u_slice7``
     - 296.1 / 331.9
     - 237.6 / 266.2
     - 205.3 / 229.9

A chip that times the unit by its Liberty model sees no latency at the
model's clock pin, because the model's arcs hold the unit's own tree. The
budgets then apply from the reference register's arrival: add its late
arrival to each late input budget and its early arrival to each early one,
and take the same amounts from the output budgets. For example, a
``load_data`` input at SS gets 345 + 667.0 = 1,012.0 ps as its late
external delay against the model's ``clk``. This is how the timing
read-back below sets up the model.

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

The 3% static drop budget is split between the levels in the sign-off
limits, 2.5% for the top and 0.5% inside each slice. The top's analysis
holds the supply ideal at 77 VDD points and 154 VSS points on the M9
straps (``signoff/zs_top.toml``, section power), which stand for bumps on
a 40 um checkerboard of VDD and VSS with 16 um pads: one point under each
VDD pad and two under each VSS pad. The slice's analysis holds its supply
ideal on its eleven VDD and eleven VSS M6 stripes. Both figures are static
drop at the nominal 0.7 V, and both rest on estimated macro power (see
Estimates below).

.. list-table:: Static IR drop against the split budget
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``zs_top``
     - 2.5%
     - VDD 1.18% (8.24 mV), VSS 1.16% (8.12 mV), with each slice's
       39.98 mW
     - ``top_eco`` run 12 (6ef6d3c), sign-off ir
   * - ``zs_slice``
     - 0.5%
     - 0.38% (2.68 mV), at the macro clock buffers
     - ``slice_route`` (4e6fdd0), sign-off ir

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

The set carries both pin orders, ``setup/zs_top.pins`` and
``setup/zs_slice.pins``, as the floorplans read them. Each line names an
edge and its pins in order, south to north on the west and east edges and
west to east on the north edge, and a bus written ``name[msb:lsb]`` is
placed lsb first.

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

The macro's pins, its clocks included, all lie on M4 along one 28 um edge,
which is its west edge in R0 and its east edge when mirrored. Each pair
therefore has its pins face a channel of 4.17 um between its two macros,
and the pairs stand 0.7 to 1.1 um apart. Rows stop 1 um from every macro,
so cells keep 1 um off each macro and the channel holds about 2.2 um of
rows. The macro blocks M1 to M4 over its area; M5 straps (0.12 um on a
1.34 um pitch) cross the macros to join their M4 supply bars, and signals
route over them on M5 and M6. The table gives the lower left corner of each
macro in the routed slice (``slice_route``, 4e6fdd0, file
``slice/zs_slice.macros.tsv`` of the set); every macro stands at y = 17.28
um and is 8.36 um wide and 28 um tall.

.. list-table:: Macros of each slice, west to east
   :header-rows: 1

   * - Instance
     - x (um)
     - Orientation
     - Pins face
   * - ``g_bank[0].g_data[0].u_sram.u_macro``
     - 19.008
     - MY
     - east, channel of pair 0
   * - ``g_bank[1].g_data[0].u_sram.u_macro``
     - 31.536
     - R0
     - west, channel of pair 0
   * - ``g_bank[0].g_data[1].u_sram.u_macro``
     - 40.608
     - MY
     - east, channel of pair 1
   * - ``g_bank[1].g_data[1].u_sram.u_macro``
     - 53.136
     - R0
     - west, channel of pair 1
   * - ``g_bank[0].g_data[2].u_sram.u_macro``
     - 62.640
     - MY
     - east, channel of pair 2
   * - ``g_bank[1].g_data[2].u_sram.u_macro``
     - 74.736
     - R0
     - west, channel of pair 2
   * - ``g_bank[0].g_data[3].u_sram.u_macro``
     - 84.240
     - MY
     - east, channel of pair 3
   * - ``g_bank[1].g_data[3].u_sram.u_macro``
     - 96.336
     - R0
     - west, channel of pair 3
   * - ``g_bank[0].u_flag.u_macro``
     - 105.840
     - MY
     - east, channel of the flag pair
   * - ``g_bank[1].u_flag.u_macro``
     - 118.368
     - R0
     - west, channel of the flag pair
   * - ``g_bank[0].g_data[4].u_sram.u_macro``
     - 127.440
     - MY
     - east, channel of pair 4
   * - ``g_bank[1].g_data[4].u_sram.u_macro``
     - 139.968
     - R0
     - west, channel of pair 4
   * - ``g_bank[0].g_data[5].u_sram.u_macro``
     - 149.472
     - MY
     - east, channel of pair 5
   * - ``g_bank[1].g_data[5].u_sram.u_macro``
     - 161.568
     - R0
     - west, channel of pair 5
   * - ``g_bank[0].g_data[6].u_sram.u_macro``
     - 171.072
     - MY
     - east, channel of pair 6
   * - ``g_bank[1].g_data[6].u_sram.u_macro``
     - 183.600
     - R0
     - west, channel of pair 6
   * - ``g_bank[0].g_data[7].u_sram.u_macro``
     - 192.672
     - MY
     - east, channel of pair 7
   * - ``g_bank[1].g_data[7].u_sram.u_macro``
     - 205.200
     - R0
     - west, channel of pair 7

The macros' ``rclk`` and ``wclk`` are not sinks of the slice's register
tree. Each macro has a ``BUFx4_ASAP7_75t_L`` of its own in the channel,
1.5 um off its pin edge, which drives both its clock pins and is fed from
the trunk net of the ungated tree that brings the pins about 40 ps ahead of
the registers' mean arrival at FF (``flow/common/clock.tcl``,
``macro_clock_advance`` in ``flow/slice/settings.tcl``). The early clock
meets the macros' input hold with few delay cells. On the routed slice the
36 clock pins see the clock 40.1 ps ahead of the registers' mean at FF and
58.0 ps ahead at SS, all within 15.5 ps of each other (sessions at SS and
FF with the slice's SPEF, file ``slice/zs_slice.clock_arrivals.tsv``).

The final count is 8 slices x 18 macros = 144 ``fakeregfile_64x64``. The
withdrawn ``fakeregfile_128x64`` must appear in no netlist, DEF or GDS of
the unit. The technology setup removes it from a run-time copy of the
platform, and a landing check fails if any netlist, DEF or GDS of the build
names it.

``make handoff`` counts the macros again in the routed DEFs of run 12 and
runs the same check (``scripts/check_withdrawn.sh``) on the set itself::

  handoff: 8 slices of 18 fakeregfile_64x64 each, 144 in the top
  check_withdrawn: PASS, none of 4 files names fakeregfile_128x64

Estimates
---------

Some figures in these notes rest on a model or an abstract rather than on
the layout itself, or are figures that the sign-off command marks as
estimates. The table lists them with the run that gave each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Rests on
     - Run
   * - Slice setup (+34.0 ps at SS) and hold (+8.0 ps at FF) on paths
       through a macro, estimates
     - the macro's typical-only Liberty, derated by 10% each way in the
       slice's constraints
     - ``slice_route`` (4e6fdd0)
   * - Macro power (1.5 mW each at full rate, 29.4 mW a slice), slice power
       (39.98 mW) and the unit's 376 mW, estimates
     - the specification's figure in place of the kit's placeholder
     - ``slice_route``, ``top_eco`` run 12
   * - IR drop of both levels, estimates
     - the power above, with ideal supplies at the feed points
     - ``slice_route``, ``top_eco`` run 12
   * - Top timing (setup +5.0 ps at SS, hold +9.9 ps at FF)
     - the slices' timing views, not their netlists (flat timing reads
       +14.4 ps and +1.3 ps)
     - ``top_eco`` run 12
   * - Top LVS
     - the slices' GDS, traced to their pins and not inside
     - ``top_eco`` run 12
   * - Clock arrivals and port slacks at SS, TT and FF
     - one set of extraction rules for every corner
     - ``top_eco`` run 12, ``make handoff-views``
   * - Port slacks of the top's Liberty model
     - the model, which reads up to 13.6 ps off the layout at SS (below)
     - ``make handoff-check-timing`` on run 12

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

``make handoff`` gathers the set from the routed layouts into
``build/handoff``, with ``MANIFEST.tsv`` naming each file, what it is, the
make target that wrote it, the commit of the checkout and its SHA-256.
The views that no layout stage writes come from ``make handoff-views``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Files
   * - ``slice/``
     - GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each
       mode, macro placement, clock arrivals
   * - ``top/``
     - GDS, LEF, Liberty at SS, TT and FF, the netlist after the ECO, one
       SPEF, SDC of each mode, slice placement, clock arrivals
   * - ``setup/``
     - ``tech_setup.sh``, both pin orders and these notes

The SDC of each mode is the constraints as the timer holds them on the
routed layout at SS, so each port budget names its reference register
(``u_load.beat_data[396]`` at the top). Two checks read the set back (``make
-k handoff-check``), each with a bad view that it must fail on.

.. list-table:: Read-back of run 12 (``runs/handoff.rst``)
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - LEF against GDS, both levels
     - pass: every pin's layer, edge and shape, the abstract's added
       wiring, and the supply pins on every layer
   * - Top Liberty model against the sign-off run, SS
     - fail: output setup within 1.2 ps, but 795 port slacks beyond 3 ps,
       worst ``qin3_mark`` hold 13.6 ps tighter and ``reg_addr[0]`` hold
       7.0 ps looser
   * - Top Liberty model against the sign-off run, FF
     - fail: outputs within 2.8 ps, 327 input slacks beyond 3 ps, worst
       ``qin0_depth[141]`` setup 5.5 ps tighter and hold 5.0 ps looser

Most of the model's misses are on inputs whose port nets are long (above
10 fF), which the model gives the chip's driver as one lumped pin
capacitance. Input hold can read up to 7.0 ps better on the model than on
the layout, so a chip that closes its hold to the model should keep that
margin on the unit's inputs, or time the unit flat. The ports bounded by
``set_max_delay -ignore_clock_latency`` (``scan_out``, ``rst_n`` and
``reg_rst_n``) are beyond what a model can carry, since its arcs hold the
unit's clock latency. Their bounds (two ``clk`` periods from the last flop
to ``scan_out``, one period from each reset) stand in the unit's
constraints.

