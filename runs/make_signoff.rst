Stage times for make signoff
============================

``make signoff`` builds both levels to GDS and views, runs the sign-off
command at each level and then the own checks (``scripts/signoff.sh``). It
runs the slice's sign-off while the top is laid out, since the top needs
only the slice's views and GDS until its own sign-off, whose levels check
reads the slice's report. The whole target has not yet been run from a
clean checkout. The times below were measured on the runs of record of
this page, on this 15-core, 48 GB machine at the pinned thread counts
(``FLOW_THREADS`` 4, ``ROUTE_THREADS`` 8), each stage as make ran it.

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
in these runs and were not timed. With the slice's sign-off beside the top's
layout, the path through the target is the slice's layout, the top's layout
(about 36 minutes) and the top's sign-off, which took 3 h 39 min on run 12.
