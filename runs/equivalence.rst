Equivalence of the last netlists
================================

``make equiv-slice equiv-top`` with the scripts of commit 869e9d4, on the
outputs of run 12 (slice at 4e6fdd0, top at 6ef6d3c), 4 threads. Each
level's last netlist is proved equal to its RTL by the equivalence checker,
and both checks are steps of ``make ci``. The slice's route stage writes no
netlist of its own, so the slice's last netlist is the one that the views
stage writes from the routed database (``build/slice/views/zs_slice.v``),
which the top's ECO and flat timing also read. The top's is the netlist of
its ECO stage (``build/top/eco/zs_top.eco.v``).

How the check works
-------------------

The reference is the RTL of the level's design file as synthesis reads it,
written flat and unoptimized. The netlist is compared through a copy
(``scripts/equiv_netlist.py``) without fillers, taps and decoupling cells,
which have no pins. Every register and clock gate of the netlist is free to
match any register of the RTL, and the proof is one way: each behaviour of
the netlist from any power-up must be a behaviour of the RTL. No reset is
named, so the proof does not rest on one.

The scan chains are stitched after synthesis, so ``scan_en`` is held at 0
and the scan outputs are taken off both the reference and the copy. The
RTL ties the slice's scan outputs to 0 and the top's two own chains too.
``test_mode`` stays free, because the RTL gives its function (clock gates
held open, reset synchronizers bypassed). At the top the slices' scan
inputs are still compared at their pins, which covers the chain order down
the slice column.

The macros and, at the top, the slice instances are black boxes. Their
input pins are compared and their outputs are free inputs of both designs.
The top holds no macro of its own. The slices are taken by their Liberty
view, as the top's synthesis reads them.

The top has two clocks (``clk`` and ``reg_clk``), so the checker's guard
against pulses on clocks and resets is off there. Glitches and crossings
between the two domains are not checked by this step.

Without hints the checker found no relation between the top's registers in
13 minutes, and it still ran out of a 15-minute budget with both resets
named. The top's check therefore runs a second synthesis of the top that
writes its inner stages as hints. That run gives the flow's synthesis
netlist byte for byte, which the make rule checks, and the proof then takes
about 20 seconds. The slice needs no hints.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Netlist cells compared (without fillers, taps, decaps)
     - 26,907
     - 91,824
   * - Physical cells left out
     - 97,211
     - 880,449
   * - Registers and clock gates, reference and netlist
     - 4,876 (4,795 and 81)
     - 21,164 (21,022 and 142)
   * - Outputs compared
     - 165
     - 671
   * - Black boxes, pins compared
     - 18 ``fakeregfile_64x64``, 2,592
     - 8 ``zs_slice``, 5,296
   * - Clocks
     - ``clk``
     - ``clk``, ``reg_clk``
   * - Held
     - ``scan_en`` = 0
     - ``scan_en`` = 0
   * - Hints
     - none
     - stages of a second synthesis
   * - Budget
     - 600 s
     - 600 s
   * - Proof time (wall)
     - 11.5 s
     - 20.1 s
   * - Make target (wall)
     - 14 s
     - 42 s
   * - Result
     - equivalent
     - equivalent

Together the two steps add under a minute to ``make ci``. Only exit status
0 passes, so an undecided proof fails the step. With the budget cut to 5 s
the top's check ended undecided after 5 s and ``make equiv-top`` failed.

One gate changed
----------------

``tests/cases/equiv_one_gate`` turns the first AND2 of each netlist copy
into an OR2 on the same pins, off every scan path. Both checks then fail as
they should.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell changed
     - First point that differs
     - Proof time (wall)
     - Result
   * - Slice
     - ``_20996_``
     - input ``wen_in`` of macro ``g_bank[0].g_data[4].u_sram.u_macro``
     - 5.5 s
     - not equivalent, exit 1
   * - Top
     - ``_054544_``
     - input ``tile_bank`` of slice ``u_slice0``
     - 171 s
     - not equivalent, exit 1

The checker's own lines for these runs are in ``tools/README.rst``.

Not checked
-----------

Behaviour in scan shift is left to ``make scan-shift-slice`` and ``make
scan-shift-top``. Crossings and glitches at the top are not checked here.
The top's check does not look inside the slices, which the slice's own
check covers with the netlist that every slice instance uses. The negative
cases are not part of ``make ci``, because the top's takes about three
minutes.
