Own checks on bad inputs
========================

Besides the sign-off command, the design is held by the project's own
checks: scan shift through every chain at both levels, the four-state reset
run, flat timing at SS and FF in both modes, the routed floorplan checks of
both levels, the bump feed check and the withdrawn-macro check. Each of them
must be seen to fail once on a bad input, so that a pass means something.

``make own-check-cases`` does this. Each case in ``tests/cases/NAME`` has a
recipe (``recipe.sh``) that derives one bad input from the build into
``build/cases/NAME`` and runs the check's own make target on it, and an
``expected`` file with the line that the check must print. A case passes
only if the check exits non-zero and prints a line that matches
``expected`` as a whole. Numbers that a new layout moves are left open in
the expected lines. The layouts are edited as DEF copies by
``tests/cases/def_edit.py``, which fails if its edit finds nothing to change.
Once checked, the bad inputs are deleted and the logs kept
(``CASE_KEEP=1`` keeps them).

Run
---

``make own-check-cases CASE_JOBS=3`` at commit 60174f8, on the layouts of
run 12 (slice of 4e6fdd0, top of 6ef6d3c), on four cores: 21 passed, 0
failed, in 12 min 11 s. The eight cases of the top's routed check took 3.1
to 3.5 minutes each, most of the run, and the slice's about 45 seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Check
     - Target
     - Bad input (case)
     - Line printed
   * - Scan shift, slice
     - ``make scan-shift-slice``
     - routed slice, chain 0 skips its eleventh flop (``scan_shift_slice``)
     - ``FAIL: chain 0: expected 1198 cycles direct, measured 1197 inverted, first mismatch at cycle 1199``
   * - Scan shift, top
     - ``make scan-shift-top``
     - routed top, chain 5 skips its eleventh flop (``scan_shift_top``)
     - ``FAIL: chain 5: expected 138 cycles direct, measured 137 inverted, first mismatch at cycle 141``
   * - Four-state reset run
     - ``make sim-reset-x``
     - RTL with ``flush_valid`` left out of its reset (``reset_x``)
     - ``cycle 8: load_ready 0 flush_valid x (the bench's error, 11,753 in all, then BENCH FAIL)``
   * - Flat timing
     - ``make flat-timing-ss``
     - functional SDC with the core clock cut from 690 to 600 ps, SS (``flat_timing``)
     - ``FAIL: setup: clk worst slack -75.57 ps``
   * - Routed slice: utilization
     - ``make slice-check-route``
     - BUFx2 and BUFx4 grown to BUFx24 (``slice_utilization``)
     - ``FAIL: utilization: 80.6% routed, outside 0.0% to 74.0%``
   * - Routed slice: pin sides
     - ``make slice-check-route``
     - input ``quad_valid`` on the east edge (``slice_pin_side``)
     - ``FAIL: pins: 1 off their edge, such as {quad_valid (input, not west)}``
   * - Routed slice: macro orientation
     - ``make slice-check-route``
     - bank 0 macro of data0 unmirrored (``slice_macro_orientation``)
     - ``FAIL: macros: data0 bank 0 is R0, target MY``
   * - Routed slice: SLVT share
     - ``make slice-check-route``
     - every LVT and RVT logic cell made SLVT (``slice_slvt``)
     - ``FAIL: threshold: SLVT 100.0% of cells, at most 35%``
   * - Routed slice: layers
     - ``make slice-check-route``
     - 2 um of M7 on the net of ``quad_valid`` (``slice_layers``)
     - ``FAIL: layers: 0 supply shapes and 1 signal nets above M6``
   * - Routed slice: chains
     - ``make slice-check-route``
     - chain 0 skips its eleventh flop (``slice_chains``)
     - ``FAIL: scan: chain 0: 1 faults, such as {SI of in_quad_depth[10]$_DFF_P_ from pin in_quad_depth[6]$_DFF_P_/QN, expected in_quad_depth[54]$_DFF_P_/QN}``
   * - Routed top: outline
     - ``make top-check-route``
     - die 10 um taller at the south edge (``top_outline``)
     - ``FAIL: outline: 430.758 x 569.980 um, height over width 1.3232, target 1.3``
   * - Routed top: channels
     - ``make top-check-route``
     - ``u_slice0`` 4.992 um further north (``top_channels``)
     - ``FAIL: slices: channel above u_slice1 is 15.840 um, at most 12.0``
   * - Routed top: pin sides
     - ``make top-check-route``
     - input ``qin0_valid`` on the east edge (``top_pin_side``)
     - ``FAIL: pins: 1 off their edge, such as {qin0_valid (not west)}``
   * - Routed top: slice orientation
     - ``make top-check-route``
     - ``u_slice3`` flipped, FS in DEF (``top_slice_orientation``)
     - ``FAIL: slices: u_slice3 is MX, target R0``
   * - Routed top: SLVT share
     - ``make top-check-route``
     - every LVT and RVT logic cell made SLVT (``top_slvt``)
     - ``FAIL: threshold: SLVT 100.0% of cells, at most 35%``
   * - Routed top: layers
     - ``make top-check-route``
     - 2 um of M8 on the net of ``qin0_valid`` (``top_layers``)
     - ``FAIL: layers: 1 signal nets above M7``
   * - Routed top: own chains
     - ``make top-check-route``
     - chain 5 skips its eleventh flop (``top_chains``)
     - ``FAIL: scan: chain 5: 1 faults, such as {SI of u_reg_port.held_word[2]$_DFF_P_ from pin u_reg_port.held_word[7]$_DFF_P_/QN, expected u_reg_port.held_word[10]$_DFF_P_/QN}``
   * - Routed top: chains through the slices
     - ``make top-check-route``
     - chain 0 skips ``u_slice2`` (``top_slice_links``)
     - ``FAIL: scan: chain 0 through the slices: 1 faults, such as {passes {u_slice0 u_slice1 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}, not {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}}``
   * - Bump feed points
     - ``make top-bumps-check``
     - sign-off configuration without its first VDD point (``top_bumps``)
     - ``check_bumps: VDD differs, 1 points missing and 0 extra``
   * - Withdrawn macro
     - ``scripts/check_withdrawn.sh``
     - slice netlist naming ``fakeregfile_128x64`` (``withdrawn_netlist``)
     - ``check_withdrawn: FAIL, 1 of 1 files name fakeregfile_128x64``
   * - Withdrawn macro
     - ``scripts/check_withdrawn.sh``
     - slice GDS with the macro cell renamed ``fakeregfile_128x64`` (``withdrawn_gds``)
     - ``check_withdrawn: FAIL, 1 of 1 files name fakeregfile_128x64``
   * - Reset levels
     - ``make reset-levels``
     - RTL whose register port's capture gate enable reads ``rst_n`` (``reset_levels``)
     - ``violation: u_reg_port.u_capture_gate.u_icg ENA, domain reg_clk, reads rst_n at u_reg_port.capture (from rst_n)``
   * - Scan paths of the top's shift repair
     - the route stage's ``shift_paths::require_hold``
     - the top's ``route_func`` layout under the shift constraints read on top of the functional ones (``shift_paths_union``)
     - ``Error: union.tcl, 15 shift_paths: no timed hold path from 6 of 6 scan inputs: ...``

The last two cases were added with run 18 (``runs/resets.rst``) and were run
alone on its layout and RTL with ``bash scripts/own_check_cases.sh
reset_levels shift_paths_union``: both passed, in 11 s and 148 s. The other
21 were not run again.

What the checks do not hold
---------------------------

The top's routed floorplan check reports its utilization (47.5% of the core
with the slices) with no bound, because the specification gives the top
none, so only the slice's utilization can fail. The outline and the
channels are the top's, and the slice's check has neither. No constraint
file sets a maximum transition (``set_max_transition`` appears in none of
``constraints/*.sdc``, on clock paths or otherwise), so there is no clock
slew target for an own check to hold. The sign-off command holds every pin
to its library's limit.

A gap in the top's chain check
------------------------------

Until commit 980216b the top's check followed only the top's own chains (4
on ``clk`` and 5 on ``reg_clk``). Chains 0 to 3 run from the scan inputs
through the eight slices, and nothing but scan shift held the links between
them. A top DEF in which ``u_slice3``'s ``scan_in[0]`` was moved onto the net
of ``u_slice2``'s, so that chain 0 skipped a slice, passed the check::

   check_top_floorplan: PASS

while scan shift measured the shorter chain::

   FAIL: chain 0: expected 9584 cycles direct, measured 8386, first mismatch at cycle 9587

The check now walks each of those chains back from its scan output, through
repeaters and each slice, and wants ``u_slice0`` to ``u_slice7`` in order,
from the scan input, without inversion. On run 12 it passes all four, on the
placed top as well, and the case ``top_slice_links`` derives that bad input.

Two make runs in one build folder
---------------------------------

``make signoff`` runs the slice's lane and the top's lane side by side, and
both make runs stamp the slice's stages. ``scripts/stamp.sh`` wrote every
call's sums to the same ``OUT.new``, so one call could rename or remove the
file that another was still writing. Six calls at once on one stamp left
five failing with ``mv: cannot stat 'st.new'``. Each call now writes a file
of its own and renames it into place. The stamps' contents are unchanged.

Not run
-------

The whole ``make signoff`` was not run here. Its order and its reading of
the verdicts were tried on this build, with every layout stage current, the
own checks run for real and each level's sign-off cut to its lock check (a
``SIGNOFF PARTIAL`` verdict, which the run counts as failed, as it should).
