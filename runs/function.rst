Testbench and mutants
=====================

``signoff run signoff/zs_top.toml --only lock,design,bench,mutants`` as run
by ``make ci`` on a clean clone of commit 6e69961. The bench is the
self-checking top-level testbench against the reference model, twelve runs
in Verilator.

Figures of the workload run
---------------------------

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
     - 10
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
-------

The check passed: 29 of 30 mutants over all modules and 19 of 20 in
control logic were caught, against bars of 26 and 14. Fourteen more were
set aside by the command's rule (idle RAM pins, unused reads, scan mode).
An earlier draw also left the stencil write mask with the stencil test
disabled (``rtl/zs_slice.sv`` line 405) alive; the bench then gained draw
states with the test off and operations set, and ``test=forward`` now
catches it.

Two survivors remain. We found no test at the ports that either one
changes, and we list them here as weaknesses of the bench rather than as
proved equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port shows it
   * - ``u_reg_core.u_reg_reset_sync.stage1`` stuck at 1
       (``rtl/zs_reset_sync.sv`` line 13)
     - The core-clock copy of ``reg_rst_n`` releases one core cycle early.
     - The register side stays in reset for at least two register-clock
       edges after release and its request crosses a two-stage
       synchronizer, so the core side is idle either way. At most an
       acknowledge moves by one register-clock cycle, and the interface
       sets no acknowledge latency.
   * - ``result_updated`` of column 11 stuck at 1 in the write enable of
       ``u_slice0.g_bank[0].g_data[5]`` (``rtl/zs_slice.sv`` line 495)
     - That macro is written on every quad write to bank 0, also when
       neither of its columns changed.
     - The write masks follow the updated columns, and the unchanged column
       of a written word is rewritten with the value it holds. Quads write
       only the active bank, and loads, clears and flush reads stay off a
       bank until four cycles after its last quad.

With each survivor forced on, 24 further runs (registers, resets, tiles,
functions, random seeds 4 to 9, two start states) passed.

Slice-level mutants
-------------------

The slice is tested where it stands, through the top's bench. Its own
configuration first ran only the workload, and 25 of 30 mutants were caught
against a bar of 26. It now runs all twelve tests, and the slice's whole
sign-off run (``runs/slice_route.rst``) caught 30 of 30 over all modules and
19 of 20 in control logic. The survivor keeps ``delay1_quad_valid`` out of
the slice reset (``rtl/zs_slice.sv`` line 675 since the assertion guard
was added; the rebuilt slice's run in ``runs/slice_route.rst`` drew the
same survivor). That register takes the
previous stage's valid every cycle, and the previous stages are reset, so
it clears one cycle into any reset. Every reset that the interface allows
lasts far longer, so no legal input shows the difference; we list it as a
weakness of the bench, not as proved.

With the flush output slots (commit of ``runs/top_route.rst``) the top
level still catches 29 of 30 and 19 of 20, with the same two survivors as
above.

Coverage
--------

Coverage is part of ``make ci`` at both levels. On the RTL of the top's
routed run it reached 99.7% of lines (763 of 765) and 99.6% of branches
(236 of 237). The only branch missed is a ``default`` item of the tile
sequencer's state decode (``rtl/zs_top_tile_seq.sv`` line 241).

Four-state reset run
--------------------

``make sim-reset-x`` runs the unit from unknown values in the team's
simulator, applies both resets at their minimum length, then a quad in the
first ready cycle, a flush right after reset, and scan shift followed by
both resets and traffic. Every control output is known after reset, and
the run passes.

Not run
-------

The slice's routed netlist passed the sign-off command's gate-level
simulation and equivalence checks in its whole run. The top's are in its
own sign-off run (``runs/top_route.rst``).
