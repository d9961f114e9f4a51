Slice clock tree, routing and whole sign-off
============================================

``make slice-gds slice-views`` with the scripts of commit 07c22e4, then a
whole ``signoff run`` of the slice configuration on the routed DEF and the
merged GDS (26 minutes). The run was made from the working tree just
before that commit, with the same scripts. Verdict: SIGNOFF FAIL, with 25
checks passed and ir, mutants and record failed (listed in
``signoff/pending``).

Clock tree
----------

The 36 macro clock pins are taken off the clock net before the tree is
built. Afterwards each macro gets its own buffer, fed from a trunk net
about 40 ps ahead of the registers' mean arrival, so the macro's 50 ps input
hold is met without delay cells on its pins. A first try without these
buffers put six macros on one leaf net, and its registers' clock slewed at
280 ps. Setup repair after the tree runs with the clock network held, since
it otherwise moved register clocks (latest register 405 ps against a tree of
288 to 303 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock buffers
     - 275 LVT, insertion 256 to 281 ps at SS, tree skew 25 ps
   * - Macro clock advance
     - 34 ps early on average at FF (22 to 48), 51 ps at SS
   * - Sign-off clock figures
     - latency 279 ps, skew 45 ps, port skew 16.5 ps, pin slew 38.9 ps
   * - Hold buffers
     - 2,926, none on macro pins: 1,352 after the tree, 608 after global
       route, 966 for shift-mode hold after routing

Most hold buffers sit on scan-input and input-port paths, not on the
macros, so the early macro tap did its job (design review, finding 3).

Routing
-------

Global route ends with 2,060 tracks over the 0.25 routing reserve and no
gcell edge short of physical tracks. Lowering the reserve to 0.1 on M4 to
M6 brought the count to about two but left 13.7% of the die beyond what
detailed routing can fill, against 2.6% at 0.25, so we kept 0.25. Detailed
routing then finished with no violation in about 10 s.

The first routed layout missed hold in shift mode by 7.6 ps, because scan
and data inputs have no minimum delay there. The route stage now repairs
shift hold on extracted wires. A later layout broke the slew limit at 113
scan-enable pins (488 ps against 320 ps), because the timer gives no slew
to a net under case analysis. The route stage now lifts that case around
the design repair.

Sign-off figures
----------------

The first whole run (commit 07c22e4) failed IR drop, the slice-level mutant
bar and the record. The run of record is the later one below, on the slice
rebuilt with the wider M5 straps (``signoff run signoff/zs_slice.toml
--record``, 26 minutes): SIGNOFF PASS, 27 checks passed, the rest not
applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (07c22e4)
     - Run of record
   * - Setup at SS
     - +30.0 ps
     - +34.0 ps (forwarding loop, ``data_forward`` to ``result_updated``
       of column 14)
   * - Hold at FF
     - +6.7 ps
     - +8.0 ps in both modes
   * - Router violations, DRC, LVS
     - none
     - none
   * - Placed cells, cell area
     - 26,228, 3,874 um2
     - 26,889, 3,935 um2 (67.6% of the core with the macros)
   * - Hold cells
     - 2,926
     - 3,453 (1,288 after the tree, 2,165 after routing)
   * - SLVT share
     - 3.6%
     - 3.6%
   * - Wire
     - 323,119 um
     - 320,580 um, 343,706 vias
   * - Clock
     - latency 279 ps, skew 45 ps
     - latency 311 ps, skew 29.5 ps, port skew 10.6 ps, pin slew 39.5 ps
   * - Power
     - 179.9 mW (macros 169.8)
     - 40.0 mW (macros 29.4)
   * - Static IR drop
     - 0.58% VDD, 0.62% VSS
     - 0.38% (2.68 mV)
   * - Slice-level mutants
     - 25 of 30, 19 of 20
     - 30 of 30, 19 of 20

IR drop
-------

The first run counted each macro about six times: the kit's model of the
macro carries placeholder internal power (about 7.8 mW a macro on the
workload), and the run adds the specification's 1.5 mW on top. Sign-off now
reads a copy of that model without the internal-power tables
(``scripts/macro_power_view.py``), which takes the slice from 180 to 40 mW.
The drop barely moved (0.58% to 0.58%), because it was local: the worst
nodes were all at the two macro clock buffers in each macro-pair channel.
The grid's channel repair gives each channel one M5 pair with the width of
the core straps, and at 0.12 um its via stacks had two or three cuts a
layer. With 0.216 um core straps the same copy of the routed slice read
0.35% and 0.40%, and the rebuilt slice signs off at 0.38%, for about 2.3% of
its M5 tracks. Denser straps, or more straps in each channel, did worse or
no better on the same copy.

Test enables
------------

The rebuilt slice first failed the slew limit at 41 clock-gate test enables
(0.46 ns against 0.32 ns). ``test_mode`` is under case analysis like
``scan_en``, so no repair saw those nets. The routing stage now repairs both
trees with the case lifted and holds them afterwards.

Not run
-------

An ECO stage; the slice meets timing without one.

Supply via pads and the assertion guard (run of record)
-------------------------------------------------------

Two changes came from the top's sign-off, and the slice was rebuilt and
signed off again with the scripts and RTL of commit 4e6fdd0 (a whole
``signoff run --record``, 27 checks, SIGNOFF PASS).

* The vias that join each macro's 0.096 um M4 supply bars to the M5 straps
  above had M4 pads as tall as the bars, which breaks M4.W.3 (an even
  multiple of the M4 width) wherever the pad stands alone. The slice's own
  run does not judge inside a black-box macro, but the top's run found 3,565
  such markers inside the slices. The route stage now places a copy of that
  via with its M4 pad cut to 0.072 um (``flow/common/vias.tcl``; 3,996 vias,
  all over macros). The routing itself is unchanged, and so are the views.
* The slice RTL's bank-port assertions now start at the first reset and
  stop in test mode, since at the top the slice's reset and inputs come
  from registers that are unknown before the first reset and shifted in
  test mode. The synthesised netlist is byte-identical to the one before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold
     - +34.0 ps at SS, +8.0 ps at FF (24,518 endpoints)
   * - IR drop
     - 0.38% on VSS, 0.35% on VDD, at the macro clock buffers
   * - Power
     - 40.0 mW on the workload
   * - Mutants
     - both sets pass; the control-logic survivor is the one listed in
       ``function.rst``
   * - DRC
     - 0 judged markers on 36 of 132 windows; 22,621 markers in the rules
       that stock blocks break too

A first run of this rebuild lost its DRC step to a stray stop signal sent
from this workspace; the run above is the complete one.


Route stage on the sign-off extraction (2b5c631)
------------------------------------------------

The route stage repaired on the router's own extraction, which reads the
slice's short nets heavier than OpenROAD's extraction that sign-off runs
(10.6 fF against 8.9 fF on ``net4966``, ``runs/correlation.rst``). The
stage read setup 10 ps below sign-off (+24.0 against +34.0 ps), and the
slice's timing views carried that extraction, so the top read the paths
into the slices pessimistically.

The stage now writes its layout after detailed routing, extracts it in
OpenROAD with the kit's via resistance (``flow/common/signoff_rc.tcl``),
reads the SPEF back and repairs on it until setup has 5 ps and hold 6 ps.
The last SPEF of the stage is that extraction, and the Liberty view of each
corner is written from it. On the slice the first round read::

  signoff_rc: round 1: setup 31.39 ps, hold 6.62 ps on the sign-off extraction

so no edit was made. The shift-mode hold repair that follows now starts
from these parasitics, which changed a few of its delay cells; the stage
ends at +31.4 ps setup, +8.0 ps hold and +7.3 ps shift hold. A first
version ran the rounds after the shift repair, where the constraints of
both modes stood in the session; it read +31.4 and +8.0 ps on the slice but
-4.8 ns at the top, so the rounds were moved ahead of it.

The whole sign-off of the rebuilt slice, ``signoff run signoff/zs_slice.toml
--record`` at 2b5c631, ended in ``SIGNOFF PASS zs_slice: 28 passed`` after
23 minutes, with the outline goal (12,352 against 12,400 um2) among the
passes. The routed DEF is the same at every later commit of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4e6fdd0
     - 2b5c631
   * - Setup at SS, sign-off
     - +34.0 ps
     - +33.96 ps
   * - Hold at FF, sign-off
     - +8.0 ps
     - +7.62 ps
   * - Setup at SS, route stage
     - +24.0 ps (own extraction)
     - +31.4 ps (sign-off extraction)
   * - Power
     - 39.98 mW
     - 39.98 mW
   * - Cell area
     - 3,935 um2
     - 3,932 um2
   * - SLVT share (routed check)
     - 6.6%
     - 6.6%
