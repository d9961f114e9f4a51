Testbench and mutants
=====================

Run 18 (fea0de7)
----------------

The reset repair of run 18 (``runs/resets.rst``) changed the bench and its
count of latency. ``test=reset_core`` now starts with the reset-edge sweep,
the reset checks judge the first ``clk`` edge after ``rst_n`` falls, and the
register checks allow ``reg_ack`` at the first and second ``reg_clk`` edge
after the fall, for an access done before the reset. The latency figure is
counted to the edge that samples ``passK_valid``, as the interface counts
it, so the workload's 10 cycles below read 11 now.

``signoff run signoff/zs_top.toml --only lock,design,bench,coverage,mutants``
at fea0de7 passed: twelve runs, 99.74% of lines and 99.59% of branches,
29 of 30 mutants over all modules (two more proved equivalent, two set
aside) and 19 of 20 in control logic. The figures were 4 quads a cycle, 11
cycles of latency, a gap of 1 at one position and no tile-swap stall.

Two survivors are named at the top:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port shows it
   * - ``u_reg_port.port_stage_n`` stuck at 1 (``rtl/zs_reg_port.sv``
       line 69)
     - The register port leaves its own reset one ``reg_clk`` edge earlier
       after ``reg_rst_n`` rises.
     - Assertion is unchanged. After the release the port takes its first
       access one edge earlier, and the interface gives no edge for an
       access presented right after a release, only that it is handled as
       any other.
   * - ``result_updated`` of column 11 stuck at 1 in the write enable of
       ``u_slice0.g_bank[0].g_data[5]`` (``rtl/zs_slice.sv`` line 514)
     - as in the table of 6e69961 below
     - as below

The first is new with this draw; the survivor on ``u_reg_core``'s reset
synchronizer went with it, since that side now uses a plain synchronizer.
No test was added for it: a test would need an edge count after a release
that the interface does not give.

The slice's configuration passed the same checks at fea0de7: 100% of lines
and branches, 30 of 30 mutants over all modules and 20 of 20 in control
logic. This time the command set mutant 101, the ``delay1_quad_valid``
survivor of the table below, aside by its rule and drew another. A run of
the same checks earlier on the same RTL, with the bench still at thirteen
runs, named it a survivor, so it stays on the list.

The sections below record the run at 6e69961.

Run at 6e69961
--------------

``signoff run signoff/zs_top.toml --only lock,design,bench,mutants`` as run
by ``make ci`` on a clean clone of commit 6e69961. The bench is the
self-checking top-level testbench against the reference model, twelve runs
in Verilator.

Figures of the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload drives all four ports every cycle with quads spread over
different slices, through six loaded and flushed tiles of 2,304 quads, with
load and flush streams at full rate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``bench_quads_per_cycle``
     - 4.000
     - at least 4.0
   * - ``bench_max_latency_cycles``
     - 10, counted to the edge before the one that samples ``passK_valid``
     - at most 14
   * - ``bench_same_position_gap_cycles``
     - 1
     - at most 1
   * - ``bench_tile_swap_stall_cycles``
     - 0
     - 0

The twelve runs took 47.8 s of wall time together on a machine with a load
average above 20, and about 30 s when it was quiet. The post-reset clear
finished 142 cycles after ``rst_n`` rose, against the 200 cycles that the
interface allows.

Mutants
~~~~~~~

The check passed: 29 of 30 mutants over all modules and 19 of 20 in
control logic were caught, against bars of 26 and 14. Fourteen more were
set aside by the command's rule (idle RAM pins, unused reads, scan mode).
An earlier draw also left the stencil write mask with the stencil test
disabled (``rtl/zs_slice.sv`` line 405) alive; the bench then gained draw
states with the test off and operations set, and ``test=forward`` now
catches it.

Three survivors remain, two at the top and one at the slice. None of them
changes a port under any input that the interface allows. We list them as
weaknesses of the bench rather than as proved equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port shows it
   * - ``u_reg_core.u_reg_reset_sync.stage1`` stuck at 1
       (``rtl/zs_reset_sync.sv`` line 13)
     - The core-clock copy of ``reg_rst_n`` is released after one ``clk``
       edge instead of two.
     - The register side stays in reset for two ``reg_clk`` edges after
       release, and its request is low for the whole reset, so the core side
       is idle either way.
   * - ``result_updated`` of column 11 stuck at 1 in the write enable of
       ``u_slice0.g_bank[0].g_data[5]`` (``rtl/zs_slice.sv`` line 514)
     - That macro's write enable rises on every quad write to bank 0, also
       when neither of its columns changed.
     - The write mask still follows the updated columns, so a word with no
       changed column keeps its value.
   * - ``delay1_quad_valid`` out of the slice reset (``rtl/zs_slice.sv``
       line 675, slice level)
     - The register clears one cycle into a reset instead of at its first
       edge.
     - It only enables the second delayed copy, and a quad that forwards from
       that copy has its source quad load it first.

An earlier look at the two top survivors forced each on for 24 further runs
(registers, resets, tiles, functions, random seeds 4 to 9, two start
states), which passed. Each of the three was also put by hand into a copy of
the RTL, and all twelve runs passed on each copy with no error from the
bench's checks. A copy of
the bench with checks on the internal signals failed on each mutant and
passed all twelve runs on the RTL. It checked that the core-clock copy of
``reg_rst_n`` is released at the second ``clk`` edge, that no macro is
write-enabled by a quad write that updates no sample, and that
``delay1_quad_valid`` is clear one edge into the slice reset (the last one
fails only in ``test=reset_core``). The mutant check cannot count such
checks, because the design check fails a bench that names anything inside
``dut`` (``bench/inside: 2 places where the bench reaches inside the
design``), and the mutants are simulated from the RTL without its
assertions. That bench is therefore not kept.

Both levels were run again on commit 5e77a4f with
``--only lock,design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zs_top.toml``
     - ``zs_slice.toml``
   * - Mutants caught, all modules
     - 29 of 30 (one proved equivalent, one set aside)
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Survivors named in the notes
     - 1 (reset synchronizer), 99 (write enable)
     - 101 (``delay1_quad_valid``)
   * - Lines and branches covered
     - 99.74%, 99.58%
     - 100%, 100%
   * - Twelve runs in Verilator
     - 21.9 s
     - 20.8 s

Slice-level mutants
~~~~~~~~~~~~~~~~~~~

The slice is tested where it stands, through the top's bench. Its own
configuration first ran only the workload, and 25 of 30 mutants were caught
against a bar of 26. It now runs all twelve tests. The slice's whole
sign-off run (``runs/slice_route.rst``) and the run above both catch 30 of
30 over all modules and 19 of 20 in control logic, and both leave the
``delay1_quad_valid`` survivor of the table above.

Coverage
~~~~~~~~

Coverage is part of ``make ci`` at both levels. On the RTL of the top's
routed run it reached 99.7% of lines (763 of 765) and 99.6% of branches
(236 of 237). The only branch missed is a ``default`` item of the tile
sequencer's state decode (``rtl/zs_top_tile_seq.sv`` line 241).

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

``make sim-reset-x`` runs the unit from unknown values in the team's
simulator, applies both resets at their minimum length, then a quad in the
first ready cycle, a flush right after reset, and scan shift followed by
both resets and traffic. Every control output is known after reset, and
the run passes.

Not run
~~~~~~~

The slice's routed netlist passed the sign-off command's gate-level
simulation and equivalence checks in its whole run. The top's are in its
own sign-off run (``runs/top_route.rst``).
