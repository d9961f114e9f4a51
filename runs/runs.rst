Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV
and 20 ps setup uncertainty; before the clock tree, clocks are ideal and
wires estimated. Overflow is the layout tool's global route of the placed
design. Routed rows give the sign-off command's figures, unless marked flow
or flat.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (tracks)
     - DRC
     - Area
   * - ``slice_place`` first floorplan (49.7 um core)
     - before 724c01b
     - placement
     - +39.5
     - 0
     - not run
     - 4,566
     - not run
     - 12,055 um2 core
   * - ``slice_place`` final floorplan
     - 724c01b
     - placement
     - +36.6
     - 0
     - not run
     - 810
     - not run
     - 12,055 um2 core, 65.5% placed
   * - ``top_place`` with regions for every unit
     - before a5d186d
     - placement
     - -5,316
     - -24,117,875
     - not run
     - 7,250,000
     - not run
     - 430 x 559 um die
   * - ``top_place`` without regions, first RTL
     - before a5d186d
     - placement
     - -218
     - not recorded
     - not run
     - 364
     - not run
     - 430 x 559 um die
   * - ``top_place`` final
     - a5d186d
     - placement
     - -20.2
     - -124
     - not run
     - 19
     - not run
     - 430 x 559 um die, 46.9%
   * - ``slice_route`` whole sign-off
     - 07c22e4
     - GDS, sign-off
     - +30.0
     - 0
     - +6.7 ps at FF
     - 2,060 over reserve, none over capacity
     - 0
     - 12,055 um2 core, 67.8%
   * - ``function`` (bench, mutants)
     - 6e69961
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 4.000 quads a cycle, latency 10 by the bench's earlier count (to the
       edge before ``passK_valid`` is sampled)

   * - ``slice_route`` rebuilt
     - b6d485c
     - GDS, sign-off PASS
     - +34.0
     - 0
     - +8.0 ps at FF
     - over reserve, none over capacity
     - 0
     - 12,055 um2 core, 67.6%
   * - ``top_route`` runs 1 to 4 (``top_route.rst``)
     - before b6d485c
     - detailed route, stopped
     - -91 to -140 after the tree
     - 
     - 
     - 200 to 1,550 gcell edges over reserve
     - 7,767 to 13,758 markers
     - 430 x 559 to 560 um die
   * - ``top_route`` run 6
     - b4e0049
     - GDS, views, sign-off
     - -139.9
     - -4,807
     - +6.9 ps at FF
     - 557 gcell edges over reserve, none over capacity
     - 0
     - 430.76 x 559.98 um die, 47.6%
   * - ``top_route`` flat timing
     - b4e0049
     - flat, both levels' netlists and SPEF
     - -135.1
     - 
     - -0.98 ps at FF
     - 
     - 
     - 

   * - ``slice_route`` with trimmed supply via pads, run of record
     - 4e6fdd0
     - GDS, sign-off PASS
     - +34.0
     - 0
     - +8.0 ps at FF
     - as before
     - 0
     - 12,055 um2 core, 67.6%
   * - ``top_route`` run 7
     - 4e6fdd0
     - GDS, views, sign-off
     - +6.5
     - 0
     - +7.8 ps at FF
     - flow setup -43.5 ps at global route
     - 0
     - 430.76 x 559.98 um die, 47.6%
   * - ``top_route`` run 7, flat timing
     - 4e6fdd0
     - flat, both levels' netlists and SPEF
     - -18.5
     - 
     - -12.5 ps at FF
     - 
     - 
     - 
   * - ``top_route`` run 8, scan input buffers
     - bdc1911
     - GDS, views; sign-off stopped
     - flat -104.2
     - 
     - flow +10.3 ps
     - flow setup -28.9 ps at global route
     - 0
     - 430.76 x 559.98 um die, 47.7%
   * - ``top_route`` run 9
     - 536a46a
     - GDS, views, sign-off
     - -0.09
     - -0.09
     - +9.9 ps at FF
     - flow setup -28.9 ps at global route
     - 0
     - 430.76 x 559.98 um die, 47.7%
   * - ``top_route`` run 9, flat timing
     - 536a46a
     - flat, both levels' netlists and SPEF
     - -10.2
     - 
     - -4.5 ps at FF
     - 
     - 
     - 
   * - ``top_eco`` run 10, threshold swaps on run 9
     - 1013284
     - GDS, views; sign-off stopped at 4 h 8 min
     - +5.0
     - 0
     - +9.9 ps at FF
     - as run 9
     - 0
     - 430.76 x 559.98 um die, 47.7%
   * - ``top_eco`` run 10, flat timing
     - dd0c8ed
     - flat, both levels extracted in OpenROAD
     - +14.4
     - 
     - -3.5 ps at FF
     - 
     - 
     - 
   * - ``top_eco`` run 11, decoupling cells as spacers
     - 3f4eba3
     - GDS, views; flow and checks only
     - flow +5.0
     - 
     - flow +9.9 ps
     - as run 9
     - 0 (router)
     - as run 10
   * - ``top_eco`` run 11, IR with the slice's supply pins in pieces
     - 6f49420
     - ``signoff --only ir``: 1.18% VDD, 1.16% VSS, pass
     - 
     - 
     - 
     - 
     - 
     - as run 10
   * - ``top_eco`` run 12, flat hold ECO, run of record
     - 6ef6d3c
     - GDS, views, SIGNOFF PASS; flat timing passes at SS and FF
     - +5.0, flat +14.4
     - 0
     - +9.9 ps at FF, flat +1.3 ps
     - as run 9
     - 0
     - 430.76 x 559.98 um die, 47.5%
   * - ``slice_route`` on the sign-off extraction, run of record
     - 2b5c631
     - GDS, views, SIGNOFF PASS
     - +33.96
     - 0
     - +7.62 ps at FF
     - as before
     - 0
     - 12,055 um2 core, 67.6%
   * - ``top_eco`` run 13, rounds read from one path group
     - 2b5c631
     - GDS, views; flow only
     - flow -21.5
     - -33.9
     - flow +9.2 ps
     - as run 14
     - 0 (router)
     - 430.76 x 559.98 um die
   * - ``top_eco`` run 14, route stage on the sign-off extraction
     - 8a971de
     - GDS, views, SIGNOFF PASS; flat timing fails
     - +6.96, flat -5.03
     - 0
     - +9.19 ps at FF, flat -0.69 ps
     - 480 gcell edges over reserve, none over capacity
     - 0
     - 430.76 x 559.98 um die, 47.7%
   * - run 15, ``make signoff RELEASE=1`` from a clean checkout (run 14's
       layout, byte for byte)
     - 75a54b6
     - both levels to GDS and views, SIGNOFF PASS at both with
       ``--release``, 13 of 13 items passed in 4 h 0 min
     - +6.96 (slice +33.96), flat +5.35
     - 0
     - +9.19 ps at FF (slice +7.62), flat +8.03 ps
     - as run 14
     - 0
     - 430.76 x 559.98 um die, 47.9%
   * - ``top_eco`` run 16, port buffers fixed at their pins
     - 4e57c9f
     - GDS, views; flow, flat and own checks only
     - flow +8.0 (ECO check), flat +7.97
     - 0
     - flat +8.01 ps at FF
     - 165 tracks in the west strip at placement (run 14: 340)
     - 0 (router)
     - 430.76 x 559.98 um die
   * - ``top_eco`` run 17, also ``reg_clk``'s root buffer at its pin
     - dcd450c
     - GDS, views; sign-off slack checks alone (``--only slack``, 39 passed),
       flat, own checks, equivalence and early sign-off
     - +5.39, flat +5.37
     - 0
     - +8.51 ps at FF, flat +8.03 ps
     - as run 16
     - 0 (router)
     - 430.76 x 559.98 um die
   * - run 18, outputs gated by ``rst_n``, plain synchronizers into the other
       domain, shift-mode repair in a session of its own
       (``runs/resets.rst``)
     - fea0de7
     - ``make signoff RECORD=1`` from a clean checkout, SIGNOFF PASS at both
       levels, 13 of 13 items
     - +7.19, flat +6.39
     - 0
     - +7.82 ps at FF (slice +8.02), flat +6.65 ps
     - not read
     - 0
     - 430.76 x 559.98 um die, 14,578 um2 of top cells

Records: ``slice_place.rst``, ``slice_route.rst``, ``top_place.rst``,
``top_route.rst``, ``top_eco.rst``, ``function.rst``, ``correlation.rst``,
``equivalence.rst``, ``own_checks.rst``, ``handoff.rst``,
``make_signoff.rst``, ``resets.rst``. ``signoff.csv`` holds the figures of each level's
last whole sign-off run, as the sign-off command records them.
