Top clock trees, routing and first full pass
============================================

``make top-route top-gds top-views`` with the scripts of commit 536a46a,
against the slice of ``runs/slice_route.rst`` (its run of record), 4 threads
for placement and the clock stage and 8 for routing. This is run 9, on
which the ECO of ``runs/top_eco.rst`` (runs 10 and 11) starts; run 6 was the
first to reach GDS, and the sign-off findings of
runs 6 to 8 led to run 9 (last sections). The top reaches GDS with no router
violation. In flat timing it misses setup by 10.2 ps at SS on ``flush_data``
outputs and hold by up to 4.5 ps at FF on input-port paths; the top's own
sign-off figures are in the section on run 9's sign-off.

What it took to route
---------------------

The first passes did not reach a routed top. Each row is one run of the
clock and routing stages, with the cause that we read from its reports and
the fix that went into the next one.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Result
     - Cause and fix
   * - 1, LVT tree, one output clock gate
     - after the tree -110.6 ps; 9,364 hold cells; detailed route stopped
       on 4,000 slice pins without an access point (DRT-0073)
     - The abstract blocked the pin layers over the pins too. The pin
       layers are now opened 0.6 um from the pin edges, with each pin's own
       wiring added to its shape (``scripts/abstract_pins.py``).
       ``flush_ready`` reached a gate enable 240 ps before the registers'
       clock.
   * - 2, SLVT tree, 16 output gates
     - after the tree -91.3 ps; 1,400 slice pins still without access
     - The slices stood at multiples of the row height, half an M4 track
       off the top's tracks. They now stand on a 0.192 um grid.
   * - 3, output register by data enable, chains linked by clock leaf
     - hold cells after the tree 2,891 (from 8,373); global route -154.9
       ps; detailed route did not converge
     - The east reset register drove the whole column (-140 ps). The east
       strip's units now take a second reset stage.
   * - 4, east strip 60 um, flush pins gathered, hold padding only where
       missed
     - global route -83.9 ps; detailed route at 7,767 to 8,369 violations
       after ten passes, stopped
     - 13,489 of 16,276 markers lay within 9 um of the slices' west edges:
       the abstract's vias were 0.1 um squares that shorted neighbouring
       pins. Vias now take their real shapes, and after two passes the same
       top had 1,754 markers instead of 13,758.
   * - 5, two output slots, scan links out of functional timing
     - after the tree +0.1 ps, hold +6.8 ps; stopped to rebuild the slice
       with its test_mode tree repaired
     - 
   * - 6, first run to GDS
     - routed with no violation; flow setup -19.5 ps at global route,
       hold +7.1 ps after routing; sign-off setup -139.9 ps at SS on port
       paths
     - The port paths carried hold delay cells that sign-off did not ask
       for: ``qin3_mark`` to ``qin_ready`` had six, and sign-off read 55 ps
       of hold slack there at FF, in both modes, where setup missed by 140
       ps. Three came from the route stage's shift-mode hold repair, which
       lifts the case on ``scan_en`` and ``test_mode`` and times the data
       inputs from another reference register. That repair now leaves the
       data inputs out. Timing repair had also removed the port buffers of
       two inputs; port buffers are now held.
   * - 7
     - routed with no violation; hold after routing missed by 11.6 ps on
       data inputs at first, then the flow's own repair on extracted wires
       reached setup +1.7 ps and hold +8.7 ps; sign-off timing met (+6.5 ps
       at SS, +7.8 ps hold at FF)
     - With the data inputs out of the shift-mode repair, no repair on
       extracted wires served their hold. A functional repair on extracted
       wires (setup, hold and limits, every gain kept, 8 ps hold margin)
       now runs before the shift-mode one. Sign-off's electrical check
       found ``scan_in[0]`` wired straight to a slice pin: the place stage
       now puts a held buffer on every port whose net reaches only slice
       pins (the four scan inputs), which ``buffer_ports`` leaves out.
   * - 8, the scan input buffers
     - routed with no violation; the flow's repair ended at setup +0.9 ps
       and hold +8.2 ps, the shift-mode repair then added 1,622 delay
       cells; flat timing -104.2 ps at SS on ``flush_data``
     - A timing session that read the routed SPEF before the constraints,
       as the sign-off command does, found three faults of the route stage.
       (1) ``flush_data[42]`` missed setup by 77 ps at SS behind four delay
       cells that the shift-mode repair had put after the output
       multiplexer, where they also delay its select; that output had 41.5
       ps of hold slack at FF in both modes. The shift-mode repair now
       leaves data outputs out, as it does data inputs. (2) The constraints
       choose the port budgets' reference register (``at_mean_arrival``)
       when they are read; read at the start of the stage, without wires,
       the choice let the repair end at +0.9 ps where the routed wires read
       -29 ps at SS on a ``qin0_depth`` input and -13 ps of hold at FF on
       ``pass1_mask[0]``. The constraints are now read again on an
       extraction after detailed routing. (3) The sign-off command's own
       extraction read up to 4 ps less slack than the stage's, so the
       routed repair aims 5 ps past the setup uncertainty on ``clk``. Its
       sign-off run was stopped after its first checks had passed.
   * - 9, this record
     - routed with no violation; after the constraints were read again on
       the routed wires, the repair started at -30.3 ps setup and -7.7 ps
       hold and ended at +5.2 ps and +10.3 ps; the shift-mode repair found
       nothing to pad
     - 

The scan chains are linked anew after the tree, in the order of its leaf
clock nets (1,432 leaves for chain 4), because chains in placement order put
neighbours on different branches and hold repair then filled the scan
inputs with delay cells.

Figures
-------

Run 9. Figures marked "flow" are the layout tool's own, with the functional
constraints loaded at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 430.758 x 559.980 um (aspect 1.300), channels 10.848 um, west strip
       148.2 um, east strip 60.5 um, north band 32.5 um
   * - Placed, ideal clocks (flow)
     - +24.1 ps worst setup slack at SS; 2,893 port buffers held, four of
       them put on the scan inputs by the place stage
   * - After the trees (flow, placement parasitics)
     - -44.8 ps, TNS -60.4 ps, hold +6.9 ps, 7,089 hold cells
   * - Clock tree of ``clk``
     - SLVT, latency 267 to 678 ps at SS (slice pins earliest)
   * - Global route after repair (flow)
     - setup -28.9 ps, hold +0.8 ps
   * - Detailed route
     - 12,716 markers after the first pass, 0 after the sixth
   * - Repair on extracted wires (flow), constraints read again on the
       routed wires
     - from -30.3 ps setup and -7.7 ps hold to +5.2 ps and +10.3 ps after
       two kept rounds (aim +5 ps); the second call's round was undone
   * - Shift-mode repair on extracted wires (flow)
     - nothing to repair: hold +10.3 ps with data ports left out
   * - Hold cells in all
     - 17,528
   * - Cells without fillers and taps
     - 91,815: 38,844 buffers, 21,022 flops, 22,015 logic, 9,780
       inverters, 142 clock gates, 12 ties
   * - Threshold mix
     - SLVT 14.3%, LVT 14.2%, RVT 71.5% of standard cells
   * - Utilization
     - 47.7% of the core with the slices

The flow's own reports after routing read the scan outputs against the
shift mode's output delay, which its functional constraints do not replace
in the same session, so their -4.69 ns is not a functional figure. The
flat run and sign-off read each mode in a session of its own.

Flat timing
-----------

``make -k flat-timing`` on run 9's routed top with each slice's routed
netlist and SPEF, one corner and mode a session (run 7's figures in
brackets; run 8 read -104.2 ps at SS on ``flush_data``).

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, func
     - -10.2 ps, 291 endpoints: 290 ``flush_data`` outputs and one
       ``pass0_tag`` output (-18.5 ps, 275)
     - +24.0 ps (-5.2 ps)
   * - SS, shift
     - met
     - +24.0 ps (-5.2 ps)
   * - FF, func
     - +113.6 ps (+98.0 ps)
     - -4.5 ps, 5 endpoints on paths from ``qin3_valid`` and
       ``load_valid``: ``g_port[3]`` slot push and tile, two age pairs of
       the issue logic, a load position register (-12.5 ps, 57)
   * - FF, shift
     - met
     - -4.5 ps, the same 5 endpoints

In the flat design the mean clock arrival that the port budgets count from
takes in the slices' registers as well (the reference register is inside
``u_slice2``, 572 ps at SS, against 599 ps for the top's own registers), so
these figures differ from the top's own sign-off, which reads the slices
through their timing views.

Cause of the port misses
------------------------

The top's registers sit about 620 to 700 ps after the clock port at SS,
because the tree balances them with the slices' own registers, which come
about 275 ps after the slice clock pins. A port path has no common clock
path with the outside, so the 5% derates cost about 60 ps on each at SS, and
at FF they ask for delay on every input path for hold.

Run 6 lost most of its setup to hold padding that sign-off did not need: on
``qin3_mark`` to ``qin_ready`` sign-off read 55 ps of hold slack at FF in
both modes, behind six delay cells that cost about 150 ps at SS. Run 7 pads
input paths only under the functional constraints, on extracted wires, and
its port paths then close in the flow's own timing. Run 8 showed that the
flow's own slack on port paths depends on when the constraints are read
(the reference register is chosen then), and that the shift-mode repair had
padded the flush outputs after their multiplexer, where the select register,
which drives 512 output multiplexers, also passes. Run 9 reads the
constraints again on the routed wires and keeps data ports out of the
shift-mode repair. Three ways out remain open for the derates themselves: a
slice clock tree with less insertion delay, the slices' clock pins on an
early tap of the top's tree so that the top's own registers need not wait
for them, and a register straight behind each input port. For the flush
outputs, an earlier clock on the select register is the next step.

Not run here
------------

The equivalence checks of the routed top against the RTL, an ECO stage, and
the IR drop outside the sign-off command.

Run 6's sign-off
----------------

``signoff run signoff/zs_top.toml --record`` on run 6's routed DEF and merged
GDS (commit b4e0049), patience 4. The run had reported these checks when
the figures were taken, after about 2.5 hours; ir, clocks, sdc, constrained,
exceptions, routing, macros, levels and record had not yet reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, rtl, mutants,
       placement, crossings, power, lvs, parasitics, corners, grid
     - pass
   * - slack
     - fail: setup -139.9 ps at SS in func (``qin3_valid`` to
       ``qinK_ready``), 105 of 47,412 endpoints; one ``flush_data`` output
       -16.2 ps; hold +6.9 ps at FF
   * - gatesim
     - fail: the slice RTL's bank-port assertions fire at time 0 from
       random starts, before the top's reset reaches the slices
   * - drc
     - fail: 3,565 markers of M4.W.3 in the east strip
   * - electrical
     - fail: ``qin1_mark`` and ``qin3_mark`` have no port buffer

An earlier run on the first GDS found a short at (1.572, 279.960) um, which
came from merging the slice's GDS by cell name; the merge now copies a
block's cells as a tree of its own, and lvs passes.

What became of these: the drc markers lay inside the slices, on the pads of
the vias over the macros' M4 supply bars (fixed in the slice, see
``runs/slice_route.rst``); the gatesim failure needed the slice assertions
held off until the first reset and again in test mode; the port buffers are
held from placement on; and the setup misses led to run 7.

Run 7's sign-off
----------------

``signoff run signoff/zs_top.toml --record`` on run 7's routed DEF and merged
GDS (commit 4e6fdd0), patience 4, started with the slack row still in
``signoff/pending``. The run was still going when these figures were taken
(after about 2 h 45 min); the checks below are all that it had reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, rtl
     - pass
   * - mutants
     - pass; survivors as in ``function.rst`` (``stage1`` of the register
       reset synchroniser, one slice ``result_updated`` term)
   * - gatesim
     - pass, 24 of 24 runs on the synthesised and the final netlist
   * - placement, crossings, lvs, power
     - pass
   * - drc
     - pass on 493 of 2,464 windows; the M4.W.3 markers of run 6 are gone
   * - grid, parasitics, corners
     - pass
   * - slack
     - every timing item passes (39 of 40): setup +6.5 ps at SS, hold
       +13.3 ps at SS, +10.3 ps at TT and +7.8 ps at FF. The one failing
       item is the stale slack row of ``signoff/pending`` ("nothing fails
       under the pending row"), which the run read at its start
   * - electrical
     - fail: ``scan_in[0]`` drives a slice's ``scan_in`` pin with no port
       buffer between (now in ``signoff/pending``)

Not yet reported when the figures were taken: ir, clocks, sdc,
constrained, exceptions, routing, macros and levels. Its IR step had
written VDD's result (1.03% worst drop at a clock leaf buffer, against the
2.5% limit) but not VSS's, and the check itself had not been judged. The stale
slack row is removed; the pending list now holds only the ``scan_in[0]``
port buffer.


Run 8's sign-off
----------------

``signoff run signoff/zs_top.toml --record`` on run 8 (commit bdc1911) was
stopped after about 45 minutes, once flat timing and a timing session on the
routed SPEF had shown ``flush_data[42]`` 77 ps late at SS (see the table of
runs above). By then lock, size, design, structure, bench, coverage, equiv,
rtl, mutants, placement and gatesim had passed.

Run 9's sign-off
----------------

``signoff run signoff/zs_top.toml --record`` on run 9's routed DEF and merged
GDS (commit 536a46a), patience 4, started with an empty ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, rtl, crossings
     - pass
   * - mutants
     - pass; survivors as in ``function.rst`` (``stage1`` of the register
       reset synchroniser, one slice ``result_updated`` term)
   * - gatesim
     - pass, 24 of 24 runs
   * - lvs, placement, grid, macros, power, parasitics, corners
     - pass
   * - drc
     - pass on 493 of 2,464 windows
   * - electrical
     - pass, 13 of 13 items; every used port has its held buffer
   * - slack
     - fail, 38 of 39 items: setup -0.09 ps at SS in func on one of 47,412
       endpoints (``qin2_depth[178]`` to
       ``g_port[2].u_port.g_slot[0].depth[178]``); setup +271 ps at TT and
       +348 ps at FF in func; hold +26.0 ps at SS, +15.8 ps at TT and
       +9.9 ps at FF in both modes

The failing path counts its budget from ``u_load.beat_data[396]``, whose
clock arrives 667 ps after the port at SS, and carries seven hold delay
cells (about 260 ps at SS), four of them between the port and its port
buffer. The route stage's repair, which aimed 5 ps past the limit with the
constraints read on its own wires, had ended at +5.2 ps. The difference
came from the extraction: OpenROAD's, as the sign-off command runs it, reads
about a third more capacitance on that port's net than the layout tool's.
The ECO of ``runs/top_eco.rst`` (run 10) times on OpenROAD's extraction and
closes it.

The run was still going when these figures were taken (after about 3 h 20
min). Its IR step had written VDD's result, 1.06% worst drop (7.4 mV of
0.7 V) against the 2.5% limit, but not VSS's, and the ir check had not been
judged; clocks, sdc, constrained, exceptions, routing and levels had not
reported either, and ``runs/signoff.csv`` keeps the figures of the last run
that finished. This sign-off command runs its timing sessions and the two
supplies' drop one at a time, so a whole run of the top takes about four
hours.
