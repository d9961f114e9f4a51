Stage times for make signoff
============================

``make signoff`` builds both levels to GDS and views, runs the sign-off
command at each level and then the own checks (``scripts/signoff.sh``). It
runs the slice's sign-off while the top is laid out, since the top needs
only the slice's views and GDS until its own sign-off, whose levels check
reads the slice's report.

Run 15: a clean checkout, ``make signoff RELEASE=1``
----------------------------------------------------

A fresh clone of commit 75a54b6, with ``build/`` an empty folder, on this
15-core, 48 GB machine at the pinned thread counts (``FLOW_THREADS`` 4,
``ROUTE_THREADS`` 8). The top's routed DEF and its ECO netlist came out
byte for byte as run 14's, laid out at 8a971de, so run 15 is run 14's
layout built again. A first start with ``RECORD=1 RELEASE=1`` stopped after
the slice's layout, since the sign-off command refuses the pair
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of its own``); ``make signoff`` now stops on that pair before
it builds anything, and the run was started again from an empty
``build/``. ``build/signoff_times.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Start
     - End
     - Seconds
     - Result
   * - kit
     - first
     - 23:00:21
     - 23:00:26
     - 5
     - PASS
   * - slice-layout (synthesis to GDS and views)
     - first
     - 23:00:26
     - 23:03:16
     - 170
     - PASS
   * - slice-signoff
     - slice
     - 23:03:16
     - 23:22:50
     - 1,174
     - PASS
   * - slice-check-route
     - slice
     - 23:22:50
     - 23:23:35
     - 45
     - PASS
   * - scan-shift-slice
     - slice
     - 23:23:35
     - 23:23:47
     - 12
     - PASS
   * - sim-reset-x
     - slice
     - 23:23:47
     - 23:23:47
     - 0
     - PASS
   * - top-layout (synthesis to ECO, GDS and views)
     - top
     - 23:03:16
     - 23:37:56
     - 2,080
     - PASS
   * - top-bumps-check
     - top
     - 23:37:56
     - 23:37:58
     - 2
     - PASS
   * - flat-timing
     - top
     - 23:37:58
     - 23:39:24
     - 86
     - PASS
   * - top-check-route
     - top
     - 23:39:24
     - 23:42:59
     - 215
     - PASS
   * - scan-shift-top
     - top
     - 23:42:59
     - 23:44:01
     - 62
     - PASS
   * - top-signoff
     - alone
     - 23:44:01
     - 03:00:29
     - 11,788
     - PASS
   * - withdrawn-macro
     - last
     - 03:00:29
     - 03:00:50
     - 21
     - PASS
   * - total
     -
     -
     -
     - 14,429
     - 13 passed, 0 failed

The whole target took 4 h 0 min. The path through it is the slice's
layout, the top's layout (34.7 min), the top's own checks (6.1 min) and the
top's sign-off (3 h 16 min); the slice's lane ended 14 minutes before the
top's layout. ``sim-reset-x`` reads 0 s because the run takes under one
second. Its verdict lines::

  SIGNOFF PASS zs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS zs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  13 passed, 0 failed

Both reports say ``"release": true``, and both record checks passed (18
and 19 items), so every main figure lies within 2% of ``signoff.csv``.
``signoff.csv`` was not written again: with the figures equal to those of
the record, a recording run at this commit was not made.

Stage times of earlier runs
---------------------------

The times below were measured on earlier runs, each stage as make ran it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run
   * - Slice route stage, with the rounds on the sign-off extraction
     - 4.5 min
     - slice at 8a971de
   * - Slice views (abstract and three timing models)
     - about 1 min
     - slice at 2b5c631
   * - Slice sign-off, whole
     - 23.3 min (1,397 s)
     - slice at 2b5c631
   * - Top synthesis
     - under 1 min
     - run 14
   * - Top floorplan
     - 0.5 min
     - run 14
   * - Top placement
     - 4.5 min
     - run 14
   * - Top clock trees
     - 1.5 min
     - run 14
   * - Top route stage, with three rounds on the sign-off extraction
     - 16.5 min
     - run 14
   * - Top ECO, both extractions included
     - 7.5 min
     - run 14
   * - Top GDS, and views
     - 1 min, and 4 min
     - run 14
   * - Flat timing, SS and FF, both modes
     - about 1.5 min
     - run 14
   * - Own checks of the routed layouts (top and slice floorplan checks,
       scan shift at both levels, reset run, withdrawn macro)
     - 6.8 min, one after the other
     - run 14
   * - Top sign-off, whole
     - see ``top_eco.rst``, run 14's sign-off
     - run 14

The slice's synthesis, floorplan, placement and clock tree did not rerun
in these runs and were not timed; run 15 above timed them with the rest of
the slice's layout (170 s).

Run 18: a clean checkout, ``make signoff RECORD=1``
---------------------------------------------------

A fresh clone of commit fea0de7, with ``build/`` an empty folder, on the same
machine at the pinned thread counts. The top's routed DEF and ECO netlist
equal those of the working build of the same commit byte for byte
(``runs/resets.rst``). Both sign-off runs wrote their figures with
``--record``. ``build/signoff_times.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Start
     - End
     - Seconds
     - Result
   * - kit
     - first
     - 13:06:11
     - 13:06:16
     - 5
     - PASS
   * - slice-layout (synthesis to GDS and views)
     - first
     - 13:06:16
     - 13:08:38
     - 142
     - PASS
   * - slice-signoff
     - slice
     - 13:08:38
     - 13:18:19
     - 581
     - PASS
   * - slice-check-route
     - slice
     - 13:18:19
     - 13:18:41
     - 22
     - PASS
   * - scan-shift-slice
     - slice
     - 13:18:41
     - 13:18:48
     - 7
     - PASS
   * - sim-reset-x
     - slice
     - 13:18:48
     - 13:18:49
     - 1
     - PASS
   * - top-layout (synthesis to ECO, GDS and views)
     - top
     - 13:08:38
     - 13:26:27
     - 1,069
     - PASS
   * - top-bumps-check
     - top
     - 13:26:27
     - 13:26:29
     - 2
     - PASS
   * - flat-timing
     - top
     - 13:26:29
     - 13:27:19
     - 50
     - PASS
   * - top-check-route
     - top
     - 13:27:19
     - 13:29:36
     - 137
     - PASS
   * - scan-shift-top
     - top
     - 13:29:36
     - 13:30:22
     - 46
     - PASS
   * - top-signoff
     - alone
     - 13:30:22
     - 15:23:00
     - 6,758
     - PASS
   * - withdrawn-macro
     - last
     - 15:23:00
     - 15:23:07
     - 7
     - PASS

The run took 8,216 s (2 h 17 min) and ended with ``13 passed, 0 failed``.
The top's sign-off took 1 h 53 min, against 3 h 16 min on run 15: its
routing check, which holds most of the run, reported after 6,746 s
against 12,094 s on run 14.
