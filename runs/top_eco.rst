Top ECO on the routed database
==============================

``make top-eco top-gds top-views`` with the scripts of commit 9dbe4fc, on
run 9's routed top (``runs/top_route.rst``, commit 536a46a), 4 threads. This
is run 10: run 9's placement, clock trees and wires, with 108 cells changed
for their faster threshold twins. Run 11 (commit 3f4eba3) is run 10 with
other spacer cells. Run 12 (commit 6ef6d3c) adds the ECO's flat hold steps
and the slice abstract with its supply pins in pieces (last sections), and
is what ``make`` now builds.

Why an ECO, and why a new extraction
------------------------------------

Run 9's sign-off missed setup by 0.09 ps at SS on one input path,
``qin2_depth[178]`` to a ``g_port[2]`` slot register, where the route
stage's own timing had read +7.8 ps. A session in the sign-off command's
order (parasitics, then constraints, then propagated clocks) with the route
stage's SPEF read the same +7.8 ps; with the sign-off command's own SPEF it
read -0.05 ps. The difference is the extraction: on the net after that
port's buffer the route stage's extraction gives 7.2 fF and OpenROAD's, as
the sign-off command runs it, 9.4 fF, for about the same resistance (1,050
ohms). So the ECO first extracts the routed DEF again in OpenROAD
(``flow/common/extract.tcl``: the kit's via resistance on each cut layer,
the rules' first model), and times every step on that SPEF. On it the worst
setup at SS reads -0.1 ps on the same path, as sign-off did.

What the ECO does
-----------------

``flow/top/eco.tcl``, five sessions, each of one corner and one mode, read
in the sign-off command's order:

1. setup, SS, functional: 104 ends under +5 ps (the route stage's setup
   aim). On each, the cell of its worst path with the largest delay that has
   a faster twin of the same footprint (RVT to LVT, LVT to SLVT) is swapped,
   kept if the end gains, and the next one tried until the end reaches +5
   ps. 108 swaps were listed.
2. hold, FF, functional: the swaps are applied; a swap on the worst hold
   path of any end under +8 ps (the route stage's hold aim) is taken back.
   None was.
3. hold, FF, shift: the same on the functional step's list. None was taken
   back.
4. and 5. setup at SS of the written database in each mode.

Registers, clock gates, ties, physical cells and the slices are never
swapped. A twin keeps the footprint and the pin shapes, so no wire changes
and the extraction stays valid; the database, DEF, netlist and GDS are
written again.

Of the 108 swaps, 95 are RVT to LVT and 13 LVT to SLVT; 74 are hold delay
cells, the rest repair buffers and logic (88 buffers, 20 AO22 gates).

Figures
-------

From the ECO's own sessions on OpenROAD's extraction (ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 9)
     - After (run 10)
   * - Setup at SS, functional
     - -0.1
     - +5.0
   * - Setup at SS, shift
     - not read
     - +109.1
   * - Hold at FF, functional
     - +9.9
     - +9.9
   * - Hold at FF, shift
     - +9.9
     - +9.9
   * - SLVT share of cells
     - 14.3%
     - 14.3%
   * - Cells (no fill, taps or macros)
     - 91,815
     - 91,815

The route stage still repairs on its own extraction, which reads less
capacitance than the sign-off command's; this ECO makes up the difference
afterwards for setup only.

Flat timing
-----------

``make -k flat-timing`` on run 10 (commit dd0c8ed, which gives the
flat run the slice's routed DEF as OpenROAD extracts it, the same way as the
top's), each slice's routed netlist under its instance, one corner and mode
a session (ps).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (clk)
     - Hold (clk)
     - Result
   * - SS, functional
     - +14.4
     - +23.0
     - pass
   * - SS, shift
     - +4,137.5
     - +23.0
     - pass
   * - FF, functional
     - +110.0
     - -3.5 (4 ends)
     - fail
   * - FF, shift
     - +4,550.7
     - -3.5 (4 ends)
     - fail

With the slice SPEF of the slice's own views (the layout tool's extraction)
the same top read -11.7 ps of setup at SS on 351 ends, most of them
``flush_data`` outputs, and the same -3.5 ps of hold at FF. The hold misses
are input-port paths (``qin3_valid`` to ``g_port[3]`` ``push_slot``, -3.5;
``load_valid`` to ``u_load.load_pos[2]`` and ``[3]``, -1.0 and -0.4;
``qin3_valid`` to ``u_issue.older[18]``, -0.7). In the flat design the port
budgets count from a register inside a slice, at 373 ps at FF, where the
top's own registers on these paths are clocked at 445 to 452 ps.

A trial (not committed) slowed top-level cells on these paths to their
slower threshold twins: flat hold then read +2.4 ps, but the same cells lie
on the input paths' setup, and the top's own setup at SS fell to -53 ps. A
fix needs delay that the setup paths do not share, such as delay cells
next to the four registers, with an incremental route (their setup slack at
SS in the top's own timing is +95, +22, +15 and +21 ps), or the clock offset
between the slices' registers and the top's taken out at its root.

Run 10's sign-off
-----------------

``signoff run signoff/zs_top.toml --record`` on run 10's DEF and merged GDS
(commit 1013284), patience 4, with an empty ``signoff/pending``. It was
stopped after 4 h 8 min, because the rest could not finish before this work
had to be handed in (see the next section). Reported by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, rtl, crossings
     - pass
   * - mutants
     - pass; the same two survivors as run 9
   * - gatesim
     - pass, 24 of 24 runs
   * - placement, lvs, grid, parasitics, corners, power
     - pass
   * - drc
     - pass on 493 of 2,464 windows
   * - electrical
     - pass, 13 of 13 items
   * - slack
     - pass, 39 of 39 items. Worst slack of each report: setup at SS +5.0
       ps (func) and +109.1 ps (shift), at TT +94.4 and +279.8 ps, at FF
       +136.4 and +372.3 ps; hold +26.0 ps at SS, +15.8 ps at TT and +9.9
       ps at FF, the same in both modes

Not reported: ir, clocks, sdc, constrained, exceptions, routing and levels.
At the stop the command was in the census of the shift mode's port paths
(``sdc``, ``constrained`` and ``exceptions``), 1 h 17 min in, with 1,280
of 2,893 ports done after the change; the functional mode's census and the
two supplies' drop were still to come.

Why a whole run of the top takes so long
----------------------------------------

The sign-off command gives each step on the layout a memory estimate in
proportion to its database (900 MB for run 10) and lets steps run side by
side only while their estimates fit the machine's memory. At run 10's size
one step already filled it, so every step ran alone: the two timing
sessions of each corner and mode, the census of port paths in each mode
(about 1 h 50 min each), and the drop of each supply. Run 10's database
held 3.46 million 1- and 2-site fillers, 97% of its instances.

Run 11 (commit 3f4eba3) places decoupling cells of 4 to 22 sites first and
the small fillers after them: 0.86 million spacers, a routed database of
461 MB (1.07 GB before), a DEF of 231 MB (453 MB) and a GDS of 292 MB (474
MB). Fillers come after detailed routing, so the wires are those of run 10
(the detailed-route SPEF has the same size to the byte) and the ECO makes
the same 108 swaps with the same figures. The routed floorplan check on it
took 3.2 minutes where run 10's took 12, and scan shift through every chain
passes. Run 11's whole sign-off run (commit 17126a0) ran its steps side by side
and had passed lock, size, structure, design, bench, coverage, equiv,
rtl, crossings, mutants, gatesim, placement, grid, macros and lvs after 52
minutes, when it was stopped for run 12.

IR drop on run 11
-----------------

``signoff run signoff/zs_top.toml --only ir`` on run 11 (commit 3f4eba3).
Since commit 1013284 the configuration names the slice's own sign-off run,
and each slice counts with that run's power (39.98 mW); run 9's IR step had
counted the top's own cells alone (56.3 mW on VDD). The IR step's log for
VDD:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - Total power on VDD
     - 56.3 mW
     - 376 mW
   * - Worst voltage
     - 0.693 V
     - 0.655 V
   * - Worst drop
     - 1.06%
     - 6.50%
   * - Average drop
     - 1.37 mV
     - 2.02 mV

The eight lowest nodes of run 11 are one per slice, each on one of the
slice's M6 supply pins at the slice's centre (0.655 to 0.661 V); every
other node of the top's grid is at 0.689 V or above, a drop of 1.6% or
less. The largest currents (about 10 mA) flow in the M8 and M9 straps next
to the feed points. The M6 segments on either side of a slice's node carry
2 to 3 mA. Where the rest of the slice's 57 mA enters the grid, and whether
the check draws each slice's current at that one node while the slice's own
grid spreads it over all its pins, has not been traced. VSS reads 6.61%
at such a node of ``u_slice7`` (46.3 mV). The ir check fails on both
supplies (``FAIL ir 0 of 2 items passed``); the miss was put in
``signoff/pending``. The cause is traced in the section on run 12 below.

Run 12: the ECO closes flat hold
--------------------------------

.. image:: top_eco.png
   :width: 400px

Run 12's routed top (``make top-routed-picture``, supply nets hidden): the
west strip's logic and wiring, the column of eight slices, the east strip
with the flush FIFO, and the north band.

``make top-gds top-views`` at commit 6ef6d3c (4 threads, 8 for the one
routing step). Floorplan, placement, clock trees and routing are those of
run 11 (the routed DEF has the same SHA-256). After the hold steps the ECO
now runs two flat rounds (``flow/top/eco.tcl``):

1. ``flat_ends``, FF, functional, flat: the written top netlist with every
   slice's routed netlist and OpenROAD extraction under its instance, as
   flat timing reads them. Nine ends under +1 ps, four of them negative
   (the four of run 10's flat timing).
2. ``flat_swaps``, SS, functional, top: on each listed end, cells of its
   worst flat hold path go to their slower twin (SLVT to LVT, LVT to RVT),
   the last cell first, each kept only if every path through it still meets
   +5 ps of setup, until the delay added to the end's hold path at SS is 2.5
   times the hold missing at FF. Ten swaps: ``_085237_`` AO21 LVT to RVT,
   ``_069894_``, ``_085052_``, ``_069897_`` AO32 SLVT to LVT, ``_069887_``,
   ``rebuffer30603``, ``hold36723``, ``_067450_`` SLVT to LVT, ``_084793_``
   and ``_085198_`` LVT to RVT.
3. ``flat_ends`` again: one end left, ``g_port[3].u_port.push_slot`` at
   -1.14 ps. Every other cell on its path also lies on input-port setup
   paths at +5 ps, so no swap there kept setup.
4. ``flat_delay``, SS, functional: a BUFx2 RVT (``flat_hold_delay50031``)
   in front of that register, placed and routed incrementally by the layout
   tool in a trial that is kept only with no routing violation and the end's
   setup above +5 ps (50.2 ps on the tool's extraction); the decoupling cells
   and fillers are laid again and the wiring check finds no fault.
5. The written DEF is extracted again in OpenROAD, and the setup checks of
   both modes read that SPEF.

.. list-table:: ECO figures of run 12 (ps)
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup at SS, functional (ECO check, OpenROAD extraction)
     - +5.0
     - +5.0
   * - Setup at SS, shift
     - +109.1
     - +109.1
   * - Threshold swaps for setup, kept after both hold steps
     - 108
     - 108
   * - Slower twins and delay buffers for flat hold
     - none
     - 10 and 1
   * - SLVT share of cells (routed floorplan check)
     - 14.3%
     - 14.3%

``make flat-timing`` on run 12 (each slice's routed netlist and OpenROAD
extraction under its instance, one corner and mode a session):

.. list-table:: Flat timing of run 12 (ps, clock ``clk``)
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
     - Result
   * - SS, functional
     - +14.4
     - +23.0
     - pass
   * - SS, shift
     - +4,137.5
     - +23.0
     - pass
   * - FF, functional
     - +110.0
     - +1.3
     - pass
   * - FF, shift
     - +4,550.7
     - +1.3
     - pass

At the top alone (a session at FF, functional, on the ECO's SPEF) the four
ends of run 10's flat misses read +28.2 ps (``push_slot``, with its delay
buffer), +19.9 and +20.5 ps (``load_pos[2]`` and ``[3]``) and +20.2 ps
(``older[18]``) of hold. The input budgets start at 390.4 ps there and at
372.6 ps flat, because the flat design's mean clock arrival takes in every
slice's registers.

``reg_clk`` and the asynchronous and path-delay groups pass as well. The
routed floorplan check (utilization 47.5% without taps, fillers and decaps,
SLVT 14.3%), scan shift through all six chains (59,374 flops) and the
withdrawn-macro check pass on run 12.

IR drop: the slice's supply pins in pieces
------------------------------------------

The drop analysis that the sign-off command runs gives each pin shape of an
instance one node at the shape's centre and joins all of an instance's
shapes to one node that draws the instance's current, through a connection
of a milliohm. The slice's VDD and VSS pins were eleven M6 stripes of 219
um each, so each slice's 57 mA entered the top's grid at eleven points on
the slice's centre column: 2 to 3 mA went each way along a stripe to the
nearest M7 strap (5 to 7 um of 0.288 um M6, about 15 mV, read from the
IR step's current file), and from there the whole slice's current rose to
the mesh through the straps at that column. This accounts for run 11's
6.50%. Inside the slice the current reaches each
stripe from the slice's M5 straps at every crossing, 5.4 um apart over most
of its width.

``scripts/abstract_supply.py`` now writes each stripe of the abstract as
the pieces between those crossings (50 straps, 550 pieces a supply). The
pieces cover exactly the stripe, so the top's floorplan, placement, clock
trees and routing did not change (the DEF of each stage has the same
SHA-256 as run 11's). ``signoff run --only ir`` with that abstract on run
11's layout: VDD 1.18% (8.24 mV worst, 2.66 mV average) and VSS 1.16%
(8.12 mV), against 2.5%, ir PASS on both supplies. With the slice's own
0.38%, the total stays under the shared 3%. The ``signoff/pending`` row of
run 11's miss is removed.

Run 12's sign-off
-----------------

``signoff run signoff/zs_top.toml --record`` on run 12's DEF and merged GDS
(commit 6ef6d3c), patience 4, with an empty ``signoff/pending``. The
steps now ran side by side. The census of port paths took about 2 h 10
min in each mode, the two modes at once, and its checks (sdc, constrained,
exceptions, clocks) reported 3 h 12 min into the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, equiv, rtl, crossings
     - pass
   * - mutants
     - pass; the same two survivors as before (``runs/function.rst``)
   * - gatesim
     - pass, 24 of 24 runs
   * - lvs, parasitics, corners, placement, grid, macros
     - pass
   * - drc
     - pass on 493 of 2,464 windows
   * - electrical
     - pass, 13 of 13 items
   * - slack
     - pass, 39 of 39 items. Worst slack of each report: setup at SS +5.0
       ps (func) and +109.1 ps (shift), at TT +94.4 and +279.8 ps, at FF
       +136.4 and +372.3 ps; hold +26.0 ps at SS, +15.8 ps at TT and +9.9
       ps at FF, the same in both modes
   * - sdc, constrained, exceptions, clocks
     - pass (21, 19, 3 and 16 items)
   * - power
     - pass; each slice counts with the 39.98 mW of its own run
   * - ir
     - pass: VDD 1.18% (8.24 mV worst, 2.66 mV average) and VSS 1.16%
       (8.12 mV), against 2.5%, with each slice's 40 mW
   * - routing, levels
     - pass (6 of 6, and 1 of 1: the slice's own run is SIGNOFF PASS);
       goals pass, 4 of 4

The run ended after 3 h 39 min with the verdict, and wrote its figures to
``runs/signoff.csv``::

  PASS  ir           2 of 2 items passed, 13027 s
  PASS  routing      6 of 6 items passed, 13127 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS zs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: 376.14 mW on the workload, setup +4.99 ps and hold +9.86 ps,
96,214 timed ends, 14,678 um2 of top cells, 2.05 m of wire.

The exceptions check names the functional false path to the slices'
``scan_in`` pins (``constraints/zs_top.func.sdc`` line 78) as one that it
does not prove itself. Its reason stands in the constraints: with
``scan_en`` held low a slice's ``scan_in`` reaches only the scan input of
its chain's first flop, which the slice's floorplan check holds, so nothing
that arrives there is captured in the functional mode; the links are timed
in the shift mode.

Runs 13 and 14: route stage on the sign-off extraction
------------------------------------------------------

The route stage repaired on the router's own extraction, which reads long
nets over the slices lighter than OpenROAD's (7.2 fF against 9.4 fF on one
port net of run 9), and the ECO then made up the difference with 108
threshold swaps on run 12. The route stage now ends with rounds on the
sign-off extraction (``flow/common/signoff_rc.tcl``): the layout is
written, OpenROAD extracts it with the kit's via resistance, the SPEF is
read back and the stage repairs setup in place and hold with delay cells,
then routes what changed. The slice's timing views are now written from
the same extraction, so the top was synthesised and laid out again.

Three attempts came before run 14:

* Rounds after the shift mode's hold repair read -4.8 ns at ``scan_out[1]``,
  because the shift budgets stayed in the session under the functional
  constraints read on top of them. The rounds now come before that repair.
* Run 13 then read +446.2 ps: the worst slack was taken from the first
  path group returned, which was the register port clock's. Its ECO kept a
  delay buffer in front of ``g_port[0].u_port.qin_ready`` whose check had
  the same fault, and ended at -21.5 ps. Both now take the least slack over
  every group.
* Threshold swaps alone stopped at -2.7 ps on ``flush_data`` outputs whose
  cells were all SLVT already. The rounds now also size and buffer.

Run 14 was laid out at 8a971de and signed off at 5983b10, whose later commits change no layout input:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 12
     - Run 14
   * - Route stage, first reading on the sign-off extraction
     - not read
     - setup -6.12 ps, hold +9.74 ps (both corners in one session)
   * - Route stage rounds
     - none
     - 8,888 cells resized (5,054 to another threshold) and 448 buffers
       in round 1, setup +4.84 ps after it, no gain in rounds 2 and 3
   * - ECO setup swaps at SS
     - 108
     - 0 (no end under 5 ps)
   * - ECO flat hold: swaps, delay buffers
     - 10, 1
     - 68, 2
   * - ECO check, setup at SS (func, shift)
     - +5.0, +109.1 ps
     - +5.3, +147.6 ps
   * - Flat timing, setup at SS
     - +14.4 ps
     - -5.03 ps on 45 ``flush_data`` outputs
   * - Flat timing, hold at FF
     - +1.3 ps
     - -0.69 ps on ``u_issue.older[5]``
   * - SLVT share, routed check
     - 14.3%
     - 19.0%
   * - Cells named as hold delay cells
     - 17,528
     - 19,743

The routed floorplan check, the bump feed check, scan shift through all six
chains (59,374 flops), the four-state reset run, the equivalence of both
levels' last netlists and the withdrawn-macro check pass on run 14.

Flat timing fails on both corners, by the same cause as the hold steps of
the ECO: the port budgets count from the register nearest the mean clock
arrival, and the flat design's mean takes in the slices' registers. At SS
the output budgets of run 14 count from ``u_slice2/read_quad_depth[272]``,
clocked at 547.4 ps, where the top alone counts from a register at about
558 ps, so the ``flush_data`` outputs lose about 11 ps in the flat design.
Their path starts at ``u_flush.sel``, clocked late at 617.4 ps, and runs
through SLVT buffers only. At FF, ``u_issue.older[5]`` misses hold by
0.69 ps flat; a delay buffer there would break setup (-21.6 ps), and no
slower twin on its path keeps 5 ps of setup. Run 12 happened to meet both
by 14.4 and 1.3 ps. The misses stood in ``signoff/pending`` until the
next section.

Flat timing on the top's own budget reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is signed off with each slice as a block with a timing view, so
the mean clock arrival that its port budgets count from takes in the top's
own 20,880 registers only. Flat timing checks the same constraints on the
flat design, so since commit 75a54b6 its sessions count the budgets from
the same mean: the constraints call ``flat_port_reference``
(``scripts/flat_reference.tcl``) where a flat session defines it, and
``at_mean_arrival`` everywhere else. The procedure ranks the registers as
``at_mean_arrival`` does and leaves out every register inside a slice
instance. The correlation's flat sessions read the budgets the same way.

On run 14's layout (the build of 8a971de), the flat mean of the top's own
registers is 594.29 ps at SS and 396.74 ps at FF, midway between early and
late arrival. The top's own session on the same layout (``make
handoff-views``) counts from ``u_load.beat_data[219]`` at SS (558.42 and
630.10 ps, mean 594.26) and ``g_feed[7].u_feed.quad_depth[97]`` at FF
(373.15 and 420.34 ps, mean 396.74), so the two readings of the budgets
agree within 0.03 ps. ``scripts/flat_timing.tcl`` with the four sessions
run by hand (three threads each, about two minutes):

.. list-table:: Flat timing of run 14, budgets from the top's own registers (ps)
   :header-rows: 1

   * - Corner, mode
     - Setup, ``clk``
     - Hold, ``clk``
     - Hold, ``reg_clk``
     - Verdict
   * - SS, func
     - +5.35
     - +22.54
     - +28.15
     - ``FLAT TIMING ss PASS (func mode)``
   * - SS, shift
     - +4,131.08
     - +22.54
     - +28.15
     - ``FLAT TIMING ss PASS (shift mode)``
   * - FF, func
     - +125.07
     - +8.03
     - +11.06
     - ``FLAT TIMING ff PASS (func mode)``
   * - FF, shift
     - +4,547.52
     - +8.03
     - +11.06
     - ``FLAT TIMING ff PASS (shift mode)``

The flat setup slack at SS (+5.35 ps) is 1.6 ps under the sign-off run's
+6.96 ps through the slices' views, and flat hold at FF (+8.03 ps) 1.2 ps
under its +9.19 ps. The ``flat-timing`` row left ``signoff/pending``.

Run 14's sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/zs_top.toml --record`` at 5983b10, on run 14's DEF
and merged GDS, with the slice's sign-off of 2b5c631 for the levels check
and an empty ``signoff/pending``. It ended in SIGNOFF PASS after 3 h 22 min (12,094 s), with the outline goal among its five goals. The census of port paths again took most of the time; its checks (sdc, constrained, exceptions, clocks) reported 2 h 59 min in. The exceptions check again names the functional false path to the slices' ``scan_in`` pins as one that it does not prove itself, with the reason given under run 12's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - Setup at SS, func
     - +4.99 ps
     - +6.96 ps
   * - Hold at FF
     - +9.86 ps
     - +9.19 ps
   * - IR drop, VDD and VSS
     - 1.18%, 1.16%
     - 1.37% (9.60 mV), 1.35% (9.46 mV)
   * - Power on the workload
     - 376.14 mW
     - 378.5 mW
   * - Top cell area
     - 14,678 um2
     - 15,166 um2
   * - Wall time
     - 3 h 39 min
     - 3 h 22 min

The run ended with::

  PASS  routing      6 of 6 items passed, 12094 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS zs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 15: run 14's layout from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RELEASE=1`` on a fresh clone of 75a54b6 (``make_signoff.rst``)
laid out the top again from synthesis: its routed DEF and ECO netlist equal
run 14's byte for byte, so the ECO made the same 68 flat swaps and 2 delay
buffers. The ECO's flat steps at that commit still count the budgets from
every register's mean, which ``flat_port_reference`` no longer does in flat
timing; the steps only add hold margin. The top's sign-off with
``--release`` ended after 3 h 16 min in::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS zs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal run 14's: setup +6.96 ps at SS, hold +9.19 ps at FF, IR
drop 1.37% (9.60 mV), 378.5 mW, cell area 15,166 um2. Flat timing passed
(setup +5.35 ps at SS, hold +8.03 ps at FF), as did the routed floorplan
check, the bump feed check, scan shift through all six chains and the
withdrawn-macro check.
