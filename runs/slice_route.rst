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

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - +30.0 ps, TNS 0 (forwarding loop, ``data_forward`` to
       ``result_sample`` of column 14)
   * - Hold at FF
     - +6.7 ps in functional and shift mode
   * - Router violations, DRC, LVS
     - none
   * - Core and cells
     - 12,055 um2 core, 26,228 placed cells, 3,874 um2 of cells, 67.8%
   * - SLVT share
     - 3.6%
   * - Wire
     - 323,119 um, 340,556 vias
   * - Power
     - 179.9 mW, of which the 18 macros draw 169.8 mW
   * - Static IR drop
     - 0.58% on VDD, 0.62% on VSS (limit 0.5%)

IR drop
-------

The first layout dropped 2.06% on VDD. M5 straps over each macro at a
1.344 um pitch cut it to 0.58% and 0.62%, with routing still clean and
about 8 ps of setup lost. The rest comes from the macro power: the run adds
the specification's 1.5 mW a macro to the macro Liberty's own internal
power of about 7.9 mW, so each macro counts about six times the figure that
the requirements give. With 1.5 mW a macro the drop would scale to well
under 0.5%, which is an estimate, not a run. A run-time copy of the macro's
Liberty without internal power is the next step.

Not run
-------

The top has not been rebuilt against these views, and there is no
route-stage check in the floorplan check script.
