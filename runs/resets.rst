Reset assertion and the shift-mode repair (run 18)
==================================================

Three faults were mended in one change of RTL, constraints and flow, and
the result was laid out once (run 18). This record gives each fault, the
check that shows it, and the run.

Ready and valid at the edge of a reset
--------------------------------------

``qinK_ready``, ``load_ready``, ``passK_valid`` and ``flush_valid`` were
registers that took the core reset synchronizer's output as a synchronous
reset. The output falls with ``rst_n``, but a register clears only at the
next edge, so at that edge every port still showed ready and took a beat
that never got a pass mask. The bench's reset checks skipped that edge.

The new ``reset_edge`` sweep (now the first part of ``test=reset_core``)
drops ``rst_n`` 20 to 340 ps before a ``clk`` edge in 20 ps steps while
every quad port and the load port take a beat at every edge and all four
pass ports and the flush stream are valid. On the RTL before the repair
(a51d73c) it failed::

  reset_edge: takes at the first edge: qin0 17, qin1 17, qin2 17, qin3 17, load 17
  reset_edge: pass or flush valid at the first edge 17 times, at later edges 0 times
  102 errors
  BENCH FAIL

The four outputs are now their registers gated by the pin, and the port
buffers, the load counter and the flush take a beat only as the gated
outputs show it. The registers take the distributed reset alone. After the
repair the same sweep reads 0 takes and 0 valid outputs at the first edge,
and the bench's other reset checks no longer skip it.

A first layout gated the outputs with the synchronizer's output, as the
reset was distributed before. Its second stage sits at the north edge and
is clocked 877.6 ps after the clock port at SS, 122 ps after the mean, and
the gate drew the release path from it across the die: global route read
-150.4 ps from it to ``pass3_valid`` and 1,778 ends under zero before
repair, and the route stage ended its sign-off rounds at -118.3 ps. The
assertion path from ``rst_n`` through the clear arc and the test-mode mux
missed its one-period bound to ``pass3_valid`` by 42.9 ps. Gated by the pin
itself, the outputs have no clocked path from the gate, since the registers
behind it are still held by the distributed reset when the pin rises, and
run 18 met every bound.

The constraints keep the bound of one ``clk`` period from ``rst_n``, which
on these outputs counts with their output budgets. On run 18's ECO layout,
timed at SS in OpenROAD with the ECO stage's extraction, the pins fall this
long after ``rst_n``:

.. list-table::
   :header-rows: 1

   * - Output
     - Bound at the pin
     - Run 18 at SS
   * - ``qin0_ready`` to ``qin3_ready``
     - 410 ps
     - 291.5 to 299.9 ps
   * - ``load_ready``
     - 345 ps
     - 257.3 ps
   * - ``pass0_valid`` to ``pass3_valid``
     - 380 ps
     - 315.8 to 362.8 ps
   * - ``flush_valid``
     - 345 ps
     - 315.0 ps

The register port's view of the core reset
------------------------------------------

The register port read ``core_view_n``, the output of a ``zs_reset_sync``
of ``rst_n`` on ``reg_clk``, in its state machine, its read data load and
its staging, and through ``view_rst`` as the synchronous reset of its two
level synchronizers. The ``clk`` half of the crossing did the same with
``reg_rst_n`` (``reg_view_n``, resetting the request synchronizer and the
acknowledge flop in front of the draw-state table). Zero-delay simulation
cannot show this, so the check is structural: ``make reset-levels``
elaborates the RTL in Yosys and lists every register, clock gate or macro
input that reads a level which ``rst_n`` or ``reg_rst_n`` asserts
asynchronously, outside the pin's own clock domain, unless it is the first
stage of a synchronizer. On the RTL before the repair it listed 15::

  reset-levels: FAIL, 15 registers, clock gates or macros outside a pin's own domain read its asynchronous levels (rst_n 11, reg_rst_n 4)

Each reset now reaches the other domain through a plain two-stage
``zs_sync``, whose output is the one level that every decision there reads.
The check then passes, with one accepted first stage for each pin. Its bad
input case (``tests/cases/reset_levels``) adds ``rst_n`` to the capture
gate's enable and must fail.

The synchronized level reaches the register port two or three ``reg_clk``
edges after the fall, so ``reg_ack`` can still rise at the first or second
edge for an access done before the reset, and the interface (section
Resets) now says so. The bench counts ``reg_clk`` edges after each fall and
models such an access as done before the reset. In ``test=reset_core``
``reg_ack`` rose at edges 0, 1 and 2 after the fall 4, 9 and 5 times. Told
that the window was zero edges, the bench failed with 26 errors, and with
one edge with 8.

The ``reg_clk`` side now withdraws a request up to four of its periods after
``rst_n`` falls, which can come after the ``clk`` side has left a 40 ns
reset. The ``clk`` side therefore takes a request after either reset only
once it has seen it low (``request_armed``), so a request that is still up
is not done twice.

The shift-mode hold repair
--------------------------

The route stage read the shift constraints on top of the functional ones,
so the functional case analysis on ``scan_in``, the false paths to the
slices' scan inputs and the hold exclusion on ``scan_out`` stayed, and the
repair timed no path from a scan input, across a link or to a scan output.
The repair now runs in a session of its own (``route_shift.tcl`` at each
level), which stops unless every scan input, every slice scan input at the
top and every scan output has a timed hold path. On run 18 it found all 6,
all 32 and all 6 at the top, and all 4 and 4 at the slice. The case
``tests/cases/shift_paths_union`` reads the top's ``route_func`` layout as
the stage did before and fails::

  shift_paths: no timed hold path from 6 of 6 scan inputs: scan_in[5], scan_in[4], ...

At the slice, whose shift constraints set every port's delay again, the
two ways differ little: on run 18's ``route_func`` layout the old way read
563 hold ends under zero and the shift constraints alone 567.

Run 18
------

Run 18 is the layout of fea0de7, built from an empty ``build/`` twice: in
the working build that checked the change, and by ``make signoff RECORD=1``
on a fresh clone (``runs/make_signoff.rst``). The two gave the same routed
DEF and ECO netlist byte for byte. The route stage's sign-off rounds ended
at setup +7.94 ps and hold +8.25 ps, and the ECO found no end to mend (no
swap, no flat hold end, no delay buffer), so the ECO's output is the routed
layout. The clean run ended with ``13 passed, 0 failed`` after 2 h 17 min:

::

  SIGNOFF PASS zs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        39 of 39 items passed, 1216 s
  PASS  crossings    9 of 9 items passed, 219 s
  SIGNOFF PASS zs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures with ``--record`` (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Top setup at SS, func (sign-off)
     - +5.39 ps (slack checks alone)
     - +7.19 ps, on ``qin0_depth[246]`` to a port slot
   * - Top hold at FF (sign-off)
     - +8.51 ps
     - +7.82 ps
   * - ``rst_n`` to ``pass3_valid`` against its bound, SS
     - (no gate)
     - +17.2 ps
   * - Flat timing, setup at SS and hold at FF
     - +5.37 ps, +8.03 ps
     - +6.39 ps, +6.65 ps
   * - Slice setup at SS, hold at FF
     - +33.96 ps, +7.62 ps (run 15)
     - +33.96 ps, +8.02 ps
   * - Top IR drop, VDD and VSS
     - 1.37%, 1.35% (run 15)
     - 1.28%, 1.29%
   * - Power on the workload
     - 378.5 mW (run 15)
     - 376.7 mW
   * - Top cell area
     - 15,166 um2 (run 15)
     - 14,578 um2
   * - Hold delay cells at the top
     - 19,180
     - 14,087
   * - SLVT share, slice and top
     - 6.6%, 16.9%
     - 6.6%, 14.6%
   * - Scan flops shifted at the top
     - 59,374
     - 59,379

The five more scan flops are the two plain synchronizers and
``request_armed``; the four reset synchronizer flops that left the other
domains had no scan version. Both levels' last netlists are equivalent to
the RTL (``make equiv-slice equiv-top`` on the working build), and the
routed floorplan checks, the bump feed check, scan shift through all six
chains, the four-state reset run, the reset-level check and the
withdrawn-macro check pass.

The read-back of the top's Liberty model (``make -k handoff-check-timing``
on the clean run's build, against its sign-off) fails on run 18 as on run
17, on 349 ports or facts at SS and 14 at FF. Besides the ``flush_data``
outputs' hold at SS (328 ports, worst -6.20 ps), the ten gated outputs now
read 38 to 144 ps better in the model than in sign-off at SS. Their worst
sign-off slack is the path from ``rst_n`` under its one-period bound
(+17.2 ps at ``pass3_valid``), which the comparison sets against the
model's clocked output arcs. The read-back's treatment of these ports was
not changed.

Not run on run 18: the release run, the hand-off set, the correlation and
the other 21 own-check cases.
