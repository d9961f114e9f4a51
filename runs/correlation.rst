Timing correlation of run 12
============================

Run 12 of both levels (slice at 4e6fdd0, top at 6ef6d3c) is timed three
ways on the same ends, and the slacks are set side by side. The ends are the
20 worst setup ends at SS and the 20 worst hold ends at FF of each level and
mode, chosen from the sign-off command's own reports of the run
(``timing/MODE/CORNER/sta.tsv``, one slack line per end). At the top, the 20
worst ends of each kind whose path crosses a slice pin are added, so that
the slices' timing views can be held against flat timing. That makes 240
ends, 80 at the slice and 160 at the top.

.. list-table:: Sources
   :header-rows: 1

   * - Source
     - zs_slice
     - zs_top
   * - Sign-off
     - the sign-off command's reports (OpenROAD, its own extraction)
     - the same, with the slices' timing views
   * - Flow
     - the route stage's database and SPEF, SS and FF in one session, as
       the stage timed it
     - the ECO's database with its OpenROAD extraction and the slices'
       timing views, one corner a session, as the ECO's sessions read it
   * - Flat
     - the copy in the worst of the eight instances, named in the table
     - the same end, or the worst path through it where the end is a slice
       pin

Every session reads the project's SDC of its mode, with its 5% derates and
20 ps setup and 8 ps hold uncertainty. Two criteria are judged. The flow
must be within 2 ps of sign-off on every end. On top ends whose path crosses
a slice pin, flat timing must be within 3 ps of the top read with the
slices' views (the flow's top session). ``make correlation`` ran on 2
threads in about 3 minutes: ten sessions of the layout tool, the longest the
flat design at about 40 s.

Results
-------

.. list-table:: Largest differences in ps, and ends outside the criterion
   :header-rows: 1

   * - Ends
     - Flow minus sign-off
     - Outside 2 ps
     - Flat minus flow, through a slice pin
     - Outside 3 ps
   * - slice setup, func (20)
     - -12.77 to -2.54
     - 20
     - not judged
     -
   * - slice hold, func (20)
     - -0.08 to +2.68
     - 2
     - not judged
     -
   * - slice setup, shift (20)
     - -9.64 to +4.60
     - 13
     - not judged
     -
   * - slice hold, shift (20)
     - -0.02 to +2.78
     - 11
     - not judged
     -
   * - top setup, func (40, 20 through a slice pin)
     - -0.24 to +0.18
     - 0
     - -1.60 to +33.27
     - 7
   * - top hold, func (40, 20 through a slice pin)
     - -0.01 to +0.18
     - 0
     - -2.01 to +0.92
     - 0
   * - top setup, shift (40, 20 through a slice pin)
     - -46.18 to +0.09
     - 4
     - -26.51 to +17.92
     - 20
   * - top hold, shift (40, 20 through a slice pin)
     - -0.01 to +0.18
     - 0
     - -2.01 to +0.92
     - 0

The top's flow agrees with sign-off within 0.24 ps on every functional end
and every hold end, because the ECO times the same OpenROAD extraction that
sign-off makes. The slice does not correlate. Its flow reads setup 2.5 to
12.8 ps lower than sign-off at SS and hold up to 2.8 ps higher at FF, which
is the unsafe side. The slice's settings note the shift part of it, where
sign-off read the worst ends about 3 ps worse than the flow. Flat timing
reads up to 33.3 ps more setup slack into the slices' inputs than the
slices' views give, while hold across the slice pins agrees within 2.0 ps.

We ran the same target twice more to find the cause, with one input changed
each time:

.. list-table:: Changed input, and what remains outside the criterion
   :header-rows: 1

   * - Ends
     - As run
     - Slice flow on the sign-off command's SPEF
     - Flat with the slice's own extraction
   * - slice setup, func, flow minus sign-off
     - -12.77 ps, 20 ends
     - -5.45 ps, 6 ends
     - unchanged
   * - slice hold, func and shift, flow minus sign-off
     - +2.78 ps, 13 ends
     - +0.38 ps, none
     - unchanged
   * - slice setup, shift, flow minus sign-off
     - -9.64 ps, 13 ends
     - -1.08 ps, none
     - unchanged
   * - top through a slice pin, func, flat minus flow
     - +33.27 ps, 7 ends
     - unchanged
     - +0.57 ps, none
   * - top through a slice pin, shift setup, flat minus flow
     - -26.51 to +17.92 ps, 20 ends
     - unchanged
     - -15.90 to +14.12 ps, 8 ends

The commands were ``make correlation REPORT_ONLY=1
CORR_DIR=build/correlation_signoff_spef
CORR_SLICE_SPEF=build/slice/signoff/parasitics/SS.spef`` (the sign-off
command's extraction of the slice, copied from its run) and ``make
correlation REPORT_ONLY=1 CORR_DIR=build/correlation_own
'flat_slice_spef=$(SLICE_DIR)/views/zs_slice_$(1).spef'`` (the SPEF that
the slice's views were written with).

So most of both misses is the route stage's extraction of the slice. On the
slice it reads more capacitance than OpenROAD's, the opposite of the top's
port net (7.2 fF against 9.4 fF). On the input path of ``u_slice5`` from
``quad_tag[0]`` the three nets after the input buffer read 10.6, 12.3 and
10.4 fF in the route stage's SPEF and 8.9, 9.7 and 8.7 fF in the sign-off
command's, at a resistance within 1.2%. The views are exact models of the
slice as its own extraction sees it (within 0.6 ps on the functional ends
through a slice pin). At ``u_slice5/quad_tag[0]`` the view gives 78.09 ps,
flat timing 111.36 ps, and flat timing with the slice's own SPEF 78.15 ps.
The extraction makes the views pessimistic for setup into the slice, which
is safe, and the flow's slice hold optimistic, which is not.

The rest of the slice's setup miss is the timer. On
``g_column[0].u_lane.result_sample[31]``, with the sign-off command's SPEF,
the layout tool reads 31.36 ps, and a separate OpenROAD session on the route
stage's DEF (run once, outside the target) reads 36.81 ps, as sign-off does.
The two sessions read the same slews and loads along the path, and the
5.4 ps lie in one arc, ``OA332x1_ASAP7_75t_R`` from A3 to Y, which reads
69.4 ps against 64.2 ps at the same 19.8 ps input slew and 0.6 fF load. That
cell's arcs are conditional, and we have not found why the two timers give
them different delays.

In shift mode the four scan outputs miss by 46 ps between the flow and
sign-off. Both count the output budget from the same reference register,
``u_load.beat_data[396]`` as the sign-off report names it, and the
difference is in the required time, which we did not break down further. A
separate OpenROAD session on the ECO's DEF and SPEF (run once, outside the
target) read the same data arrival as the flow (1,436.9 against 1,437.1 ps)
but counted the budget from another register and read 4,195.8 ps, between
the flow's 4,164.0 and sign-off's 4,210.1 ps. These ends
have over 4 ns of slack under the 10 ns shift clock. The shift ends that
stay apart in flat timing with the slice's own extraction (``scan_out[0]``
to ``[3]`` by -15.9 ps, ``u_slice0/scan_in[0]`` to ``[3]`` by +14.1 ps)
start or end at top ports. In the flat design the port budgets count from
the mean clock arrival of every register, the slices' included, as the
open items in ``README.rst`` note. The same moves the top's functional input
ends by +15.81 ps in flat timing, which is not judged.

Run 14, with the route stages on the sign-off extraction
-------------------------------------------------------

``make correlation REPORT_ONLY=1`` was run again once the route stages
repaired on OpenROAD's extraction and the slice's views were written from
it: the slice of 2b5c631 (its sign-off reports of that commit, the routed
DEF unchanged since) and run 14 of the top, laid out at 8a971de, with the
reports of its sign-off run at 5983b10. It took 2 min 33 s. Misses fell
from 77 to 20 of 240 ends.

.. list-table:: Largest differences in ps on run 14, and ends outside the criterion
   :header-rows: 1

   * - Ends
     - Flow minus sign-off
     - Outside 2 ps
     - Flat minus flow, through a slice pin
     - Outside 3 ps
   * - slice setup, func (20)
     - -5.45 to -0.06
     - 6
     - not judged
     -
   * - slice hold, func (20)
     - +0.00 to +0.05
     - 0
     - not judged
     -
   * - slice setup, shift (20)
     - -1.00 to -0.61
     - 0
     - not judged
     -
   * - slice hold, shift (20)
     - -0.32 to +0.03
     - 0
     - not judged
     -
   * - top setup, func (40)
     - -4.83 to +0.23
     - 2
     - -0.09 to +2.97
     - 0
   * - top hold, func (40)
     - -0.07 to +0.11
     - 0
     - +0.03 to +0.51
     - 0
   * - top setup, shift (40)
     - -48.09 to +0.15
     - 4 (``scan_out[0..3]``)
     - -10.45 to +10.36
     - 8
   * - top hold, shift (40)
     - -0.07 to +0.11
     - 0
     - +0.03 to +0.51
     - 0

The slice's flow now reads the sign-off extraction, and its views agree
with flat timing on every functional end through a slice pin (within
2.97 ps). What is left at the slice are six setup ends, all on the
pessimistic side. The worst, ``g_column[0].u_lane.result_sample[31]`` at
-5.45 ps, is the end whose gap was traced above to the
``OA332x1_ASAP7_75t_R`` arc that the layout tool's timer reads slower than
OpenROAD; the other five (-3.07 to -3.25 ps) were not traced. At the top two functional ends, ``u_issue.older[9]`` and
``u_issue.older[11]``, read 4.83 and 3.00 ps less in the flow than in
sign-off, also on the pessimistic side; their cause was not traced. In
shift mode the scan output budgets still differ by 48 ps in their required
time, as on run 12, and the scan paths through the slices read about 10 ps
apart between flat timing and the views in both directions, where the
shift budgets of the flat design count from another register. These are
listed as open. The table is ``build/correlation/correlation.rst`` of that
run; it was not copied here.

Run 14 with the flat budgets on the top's own registers
-------------------------------------------------------

``make correlation REPORT_ONLY=1`` again on the same layouts and sign-off
reports as above, with the scripts of commit 75a54b6, whose flat sessions
count the port budgets from the top's own registers as the top's sign-off
does (``scripts/flat_reference.tcl``, see the top's ECO record). It ended
in ``CORRELATION REPORTED (12 misses, not judged)``; the other 228 ends meet
their criterion.

.. list-table:: Largest differences in ps on run 14, flat budgets from the top's registers
   :header-rows: 1

   * - Ends
     - Flow minus sign-off
     - Outside 2 ps
     - Flat minus flow, through a slice pin
     - Outside 3 ps
   * - slice setup, func (20)
     - -5.45 to -0.06
     - 6
     - not judged
     -
   * - slice hold, func (20)
     - +0.00 to +0.05
     - 0
     - not judged
     -
   * - slice setup, shift (20)
     - -1.00 to -0.61
     - 0
     - not judged
     -
   * - slice hold, shift (20)
     - -0.32 to +0.03
     - 0
     - not judged
     -
   * - top setup, func (40)
     - -4.83 to +0.23
     - 2
     - -0.09 to +2.97
     - 0
   * - top hold, func (40)
     - -0.07 to +0.11
     - 0
     - +0.03 to +0.51
     - 0
   * - top setup, shift (40)
     - -48.09 to +0.15
     - 4 (``scan_out[0..3]``)
     - -0.22 to +2.91
     - 0
   * - top hold, shift (40)
     - -0.07 to +0.11
     - 0
     - +0.03 to +0.51
     - 0

The eight shift ends through a slice pin that read about 10 ps apart are
now within 2.91 ps: their gap was the flat design's other budget
reference, not the slice's views. Views and flat timing now agree within
3 ps on every end through a slice pin in both modes. The twelve misses left
are all between the flow and sign-off, and all pessimistic in the flow:
the six slice setup ends and the two top functional ends above, and the
required time of ``scan_out[0..3]`` in shift mode (48 ps). They stay open.

Negative cases
--------------

``make correlation`` on run 12 fails, as it should with these misses. Its
first and last lines of judgement are::

   MISS: slice g_column[14].u_lane.result_updated$_DFF_P_/D (setup, ss, func): flow 30.50 ps, sign-off 33.97 ps, -3.47 ps against 2 ps
   CORRELATION FAIL (77 misses)

``make correlation REPORT_ONLY=1`` wrote the same tables and ended with
``CORRELATION REPORTED (77 misses, not judged)`` and exit 0. With
``CORR_MODES=func CORR_FLOW_TOLERANCE=13 CORR_FLAT_TOLERANCE=34`` the
functional ends end in ``CORRELATION PASS``, so the passing branch is
reachable. ``make correlation-check-missing`` gives one flat end no slack
(``tests/cases/correlation_missing_end.rst``) and passes only because the
table step refuses it::

   FAIL: top u_flush.slot_quarter_count[16]$_DFFE_PP_/SI (hold, ff, func): missing in flat timing
   FAIL: 1 ends missing in a source, so no table is written

Not checked
-----------

* The typical corner is not correlated.
* Flat slack of the slice's shift ends is not comparable with the slice's
  own. The slice's shift constraints give its ports half the shift period,
  and in the flat design those ends are fed from the top's registers, so
  flat reads up to 4.79 ns more setup and 120 ps more hold there.
* The flow's shift view of the slice reads the shift constraints alone. The
  route stage read them on top of the functional ones for its shift report.
* No slice port is among the slice's worst ends, so flat timing through a
  slice pin was exercised on top ends alone.
* The table needs the reports of a whole sign-off run of both levels, so
  ``make correlation`` is not part of ``make ci``.

Table
-----

``build/correlation/correlation.rst`` as ``make correlation REPORT_ONLY=1``
wrote it. Copy names the slice instance whose copy of the end is worst in
flat timing. A dash in the last column marks an end that is not judged
against flat timing.

.. csv-table:: zs_slice: slack in ps
   :header: End, Kind, Corner, Mode, Copy, Sign-off, Flow, Flat, Flow minus sign-off, Flat minus flow, Flow within 2 ps, Flat within 3 ps

   "``g_column[14].u_lane.result_updated$_DFF_P_/D``", "setup", "SS", "func", "u_slice2", "33.97", "30.50", "33.09", "-3.47", "+2.60", "fail", "-"
   "``g_column[0].u_lane.result_sample[31]$_DFF_P_/D``", "setup", "SS", "func", "u_slice0", "36.81", "24.04", "31.36", "-12.77", "+7.32", "fail", "-"
   "``g_column[1].u_lane.result_sample[31]$_DFF_P_/D``", "setup", "SS", "func", "u_slice1", "37.58", "28.27", "37.36", "-9.31", "+9.09", "fail", "-"
   "``g_column[8].u_lane.result_sample[25]$_DFF_P_/D``", "setup", "SS", "func", "u_slice0", "39.39", "34.73", "38.94", "-4.66", "+4.21", "fail", "-"
   "``g_column[12].u_lane.result_sample[29]$_DFF_P_/D``", "setup", "SS", "func", "u_slice3", "40.09", "33.15", "38.79", "-6.94", "+5.64", "fail", "-"
   "``g_column[13].u_lane.result_sample[29]$_DFF_P_/D``", "setup", "SS", "func", "u_slice1", "40.46", "34.57", "39.87", "-5.88", "+5.30", "fail", "-"
   "``g_column[14].u_lane.result_sample[28]$_DFF_P_/D``", "setup", "SS", "func", "u_slice2", "40.63", "37.32", "40.03", "-3.31", "+2.71", "fail", "-"
   "``g_column[12].u_lane.result_sample[31]$_DFF_P_/D``", "setup", "SS", "func", "u_slice2", "41.27", "34.94", "41.01", "-6.34", "+6.07", "fail", "-"
   "``g_column[12].u_lane.result_sample[26]$_DFF_P_/D``", "setup", "SS", "func", "u_slice6", "42.57", "35.44", "42.38", "-7.12", "+6.93", "fail", "-"
   "``g_column[14].u_lane.result_sample[30]$_DFF_P_/D``", "setup", "SS", "func", "u_slice0", "43.72", "41.18", "43.66", "-2.54", "+2.48", "fail", "-"
   "``g_column[3].u_lane.result_sample[31]$_DFF_P_/D``", "setup", "SS", "func", "u_slice6", "43.91", "40.49", "43.80", "-3.41", "+3.31", "fail", "-"
   "``g_column[3].u_lane.result_sample[29]$_DFF_P_/D``", "setup", "SS", "func", "u_slice1", "43.93", "40.49", "43.50", "-3.44", "+3.01", "fail", "-"
   "``g_column[14].u_lane.result_sample[8]$_DFF_P_/D``", "setup", "SS", "func", "u_slice0", "44.03", "38.08", "40.78", "-5.95", "+2.70", "fail", "-"
   "``g_column[12].u_lane.result_sample[24]$_DFF_P_/D``", "setup", "SS", "func", "u_slice6", "44.39", "37.31", "44.19", "-7.08", "+6.88", "fail", "-"
   "``g_column[12].u_lane.result_sample[28]$_DFF_P_/D``", "setup", "SS", "func", "u_slice6", "45.07", "35.02", "42.00", "-10.05", "+6.98", "fail", "-"
   "``g_column[11].u_lane.result_updated$_DFF_P_/D``", "setup", "SS", "func", "u_slice1", "45.37", "38.57", "44.81", "-6.80", "+6.23", "fail", "-"
   "``g_column[14].u_lane.result_sample[1]$_DFF_P_/D``", "setup", "SS", "func", "u_slice2", "45.38", "39.21", "42.19", "-6.18", "+2.98", "fail", "-"
   "``g_column[3].u_lane.result_sample[27]$_DFF_P_/D``", "setup", "SS", "func", "u_slice1", "45.50", "42.09", "45.33", "-3.41", "+3.24", "fail", "-"
   "``g_column[14].u_lane.result_sample[6]$_DFF_P_/D``", "setup", "SS", "func", "u_slice0", "46.94", "40.65", "43.74", "-6.29", "+3.08", "fail", "-"
   "``g_column[14].u_lane.result_sample[18]$_DFF_P_/D``", "setup", "SS", "func", "u_slice1", "47.21", "40.61", "44.01", "-6.60", "+3.40", "fail", "-"
   "``addr_load_data[39]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "8.02", "8.55", "8.03", "+0.53", "-0.52", "pass", "-"
   "``addr_load_data[45]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "9.02", "9.09", "9.03", "+0.07", "-0.06", "pass", "-"
   "``g_column[7].u_lane.delay2_sample[22]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "9.39", "9.37", "9.41", "-0.02", "+0.03", "pass", "-"
   "``g_column[14].u_lane.delay2_sample[21]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "9.41", "9.50", "9.44", "+0.09", "-0.06", "pass", "-"
   "``g_column[10].u_lane.delay2_sample[3]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "9.44", "10.33", "9.44", "+0.90", "-0.90", "pass", "-"
   "``g_clear_value[0].value[26]$_SDFF_PP0_/SI``", "hold", "FF", "func", "u_slice1", "10.25", "10.64", "10.26", "+0.39", "-0.38", "pass", "-"
   "``g_column[14].u_lane.delay2_sample[20]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "10.36", "12.14", "10.39", "+1.78", "-1.76", "pass", "-"
   "``g_column[14].u_lane.data_forward[3]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "10.39", "13.07", "10.34", "+2.68", "-2.73", "fail", "-"
   "``g_column[14].u_lane.delay2_sample[5]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "10.63", "10.99", "10.65", "+0.36", "-0.34", "pass", "-"
   "``g_column[14].u_lane.delay2_sample[13]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice2", "10.63", "11.07", "10.65", "+0.44", "-0.41", "pass", "-"
   "``g_column[14].u_lane.data_depth[15]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "10.68", "12.70", "10.63", "+2.03", "-2.07", "fail", "-"
   "``g_column[14].u_lane.delay2_sample[14]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "10.70", "11.35", "10.73", "+0.65", "-0.62", "pass", "-"
   "``g_clear_value[0].value[3]$_SDFF_PP1_/SI``", "hold", "FF", "func", "u_slice3", "10.76", "11.41", "10.76", "+0.65", "-0.65", "pass", "-"
   "``g_clear_value[0].value[10]$_SDFF_PP1_/SI``", "hold", "FF", "func", "u_slice1", "10.95", "11.91", "10.96", "+0.96", "-0.95", "pass", "-"
   "``pass_mask[15]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice2", "10.95", "11.56", "11.01", "+0.60", "-0.55", "pass", "-"
   "``g_column[14].u_lane.delay1_sample[21]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "10.99", "11.25", "11.00", "+0.26", "-0.24", "pass", "-"
   "``g_column[9].u_lane.delay1_sample[6]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "11.00", "11.67", "11.01", "+0.68", "-0.66", "pass", "-"
   "``addr_load_data[98]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "11.03", "11.09", "11.03", "+0.06", "-0.06", "pass", "-"
   "``g_column[9].u_lane.delay1_sample[20]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice0", "11.05", "11.69", "11.07", "+0.64", "-0.62", "pass", "-"
   "``g_column[14].u_lane.delay2_sample[9]$_DFF_P_/SI``", "hold", "FF", "func", "u_slice2", "11.14", "11.06", "11.17", "-0.08", "+0.10", "pass", "-"
   "``u_flush.flush_valid$_SDFF_PP0_/D``", "setup", "SS", "shift", "u_slice2", "4604.68", "4600.92", "9388.22", "-3.76", "+4787.29", "fail", "-"
   "``g_clear_value[0].u_gate_value.u_icg/ENA``", "setup", "SS", "shift", "u_slice2", "4609.18", "4606.11", "9399.84", "-3.07", "+4793.73", "fail", "-"
   "``pass_valid$_SDFF_PP0_/D``", "setup", "SS", "shift", "u_slice2", "4613.83", "4610.55", "9397.35", "-3.28", "+4786.80", "fail", "-"
   "``delay1_quad_valid$_SDFF_PP0_/D``", "setup", "SS", "shift", "u_slice2", "4616.05", "4612.56", "9399.57", "-3.50", "+4787.02", "fail", "-"
   "``g_clear_value[1].u_gate_value.u_icg/ENA``", "setup", "SS", "shift", "u_slice2", "4626.84", "4624.90", "9417.48", "-1.94", "+4792.58", "pass", "-"
   "``g_clear_value[1].value[7]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4627.42", "4624.73", "9417.86", "-2.69", "+4793.13", "fail", "-"
   "``g_clear_value[0].value[7]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4631.39", "4628.63", "9421.83", "-2.77", "+4793.20", "fail", "-"
   "``u_flush.data_flush_valid$_SDFF_PP0_/D``", "setup", "SS", "shift", "u_slice2", "4634.21", "4631.57", "9417.81", "-2.64", "+4786.24", "fail", "-"
   "``in_quad_tag[11]$_DFF_P_/D``", "setup", "SS", "shift", "u_slice0", "4635.52", "4640.12", "9391.83", "+4.60", "+4751.71", "fail", "-"
   "``in_quad_state[33]$_DFF_P_/D``", "setup", "SS", "shift", "u_slice1", "4636.45", "4626.81", "9383.51", "-9.64", "+4756.70", "fail", "-"
   "``result_quad_valid$_SDFF_PP0_/D``", "setup", "SS", "shift", "u_slice2", "4638.46", "4635.62", "9422.06", "-2.84", "+4786.44", "fail", "-"
   "``read_flush_valid$_SDFF_PP0_/D``", "setup", "SS", "shift", "u_slice2", "4640.00", "4637.31", "9423.60", "-2.69", "+4786.29", "fail", "-"
   "``g_clear_value[1].value[20]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4643.68", "4641.99", "9434.20", "-1.69", "+4792.21", "pass", "-"
   "``g_clear_value[1].value[18]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4644.69", "4642.82", "9435.24", "-1.87", "+4792.41", "pass", "-"
   "``g_clear_value[0].value[20]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4647.59", "4645.85", "9438.10", "-1.74", "+4792.25", "pass", "-"
   "``g_clear_value[0].value[18]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4648.62", "4646.70", "9439.16", "-1.92", "+4792.46", "pass", "-"
   "``g_clear_value[1].value[3]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4648.74", "4647.69", "9439.30", "-1.06", "+4791.61", "pass", "-"
   "``g_clear_value[1].value[16]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4648.84", "4645.25", "9439.39", "-3.59", "+4794.14", "fail", "-"
   "``g_clear_value[1].value[9]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4649.43", "4646.55", "9439.99", "-2.88", "+4793.44", "fail", "-"
   "``g_clear_value[1].value[10]$_SDFF_PP1_/D``", "setup", "SS", "shift", "u_slice2", "4651.30", "4650.36", "9441.85", "-0.94", "+4791.49", "pass", "-"
   "``addr_load_data[39]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "8.02", "8.55", "8.03", "+0.53", "-0.52", "pass", "-"
   "``in_quad_depth[83]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice2", "8.51", "11.29", "116.21", "+2.78", "+104.92", "fail", "-"
   "``addr_load_data[45]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "9.02", "9.09", "9.03", "+0.07", "-0.06", "pass", "-"
   "``in_quad_cover[1]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "9.18", "11.20", "113.19", "+2.01", "+102.00", "fail", "-"
   "``g_column[7].u_lane.delay2_sample[22]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "9.39", "9.37", "9.41", "-0.02", "+0.03", "pass", "-"
   "``in_quad_depth[90]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "9.39", "11.66", "124.24", "+2.27", "+112.58", "fail", "-"
   "``g_column[14].u_lane.delay2_sample[21]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "9.41", "9.50", "9.44", "+0.09", "-0.06", "pass", "-"
   "``in_quad_depth[82]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "9.42", "11.81", "119.28", "+2.38", "+107.47", "fail", "-"
   "``g_column[10].u_lane.delay2_sample[3]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "9.44", "10.33", "9.44", "+0.90", "-0.90", "pass", "-"
   "``in_quad_cover[5]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "9.57", "11.64", "109.96", "+2.07", "+98.32", "fail", "-"
   "``in_quad_depth[201]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice2", "9.70", "11.69", "110.83", "+1.99", "+99.15", "pass", "-"
   "``in_quad_depth[269]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "9.82", "11.86", "119.05", "+2.04", "+107.18", "fail", "-"
   "``in_quad_depth[275]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "9.96", "11.94", "130.23", "+1.99", "+118.29", "pass", "-"
   "``in_quad_depth[200]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "10.10", "12.12", "106.71", "+2.03", "+94.58", "fail", "-"
   "``g_clear_value[0].value[26]$_SDFF_PP0_/SI``", "hold", "FF", "shift", "u_slice1", "10.25", "10.64", "10.26", "+0.39", "-0.38", "pass", "-"
   "``in_quad_depth[28]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "10.28", "12.81", "112.43", "+2.54", "+99.61", "fail", "-"
   "``in_quad_depth[198]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "10.29", "12.49", "114.02", "+2.20", "+101.52", "fail", "-"
   "``in_quad_depth[354]$_DFF_P_/D``", "hold", "FF", "shift", "u_slice3", "10.30", "12.35", "113.29", "+2.05", "+100.94", "fail", "-"
   "``g_column[14].u_lane.delay2_sample[20]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "10.36", "12.14", "10.39", "+1.78", "-1.76", "pass", "-"
   "``g_column[14].u_lane.data_forward[3]$_DFF_P_/SI``", "hold", "FF", "shift", "u_slice0", "10.39", "13.07", "10.34", "+2.68", "-2.73", "fail", "-"

.. csv-table:: zs_top: slack in ps
   :header: End, Kind, Corner, Mode, Copy, Sign-off, Flow, Flat, Flow minus sign-off, Flat minus flow, Flow within 2 ps, Flat within 3 ps

   "``u_load.beat_data[441]$_DFF_P_/D``", "setup", "SS", "func", "", "4.99", "5.04", "20.85", "+0.05", "+15.81", "pass", "-"
   "``u_load.beat_data[501]$_DFF_P_/D``", "setup", "SS", "func", "", "5.00", "5.02", "20.83", "+0.02", "+15.81", "pass", "-"
   "``u_load.beat_data[169]$_DFF_P_/D``", "setup", "SS", "func", "", "5.09", "5.17", "20.98", "+0.08", "+15.81", "pass", "-"
   "``g_port[3].u_port.g_slot[0].depth[227]$_DFF_P_/D``", "setup", "SS", "func", "", "5.10", "5.17", "20.98", "+0.06", "+15.81", "pass", "-"
   "``u_load.beat_data[335]$_DFF_P_/D``", "setup", "SS", "func", "", "5.14", "5.20", "21.00", "+0.05", "+15.81", "pass", "-"
   "``g_port[2].u_port.g_slot[1].depth[122]$_DFF_P_/D``", "setup", "SS", "func", "", "5.15", "5.17", "20.98", "+0.02", "+15.81", "pass", "-"
   "``u_load.beat_data[216]$_DFF_P_/D``", "setup", "SS", "func", "", "5.17", "5.22", "21.03", "+0.05", "+15.81", "pass", "-"
   "``u_load.beat_data[344]$_DFF_P_/D``", "setup", "SS", "func", "", "5.25", "5.27", "21.08", "+0.02", "+15.81", "pass", "-"
   "``u_load.beat_data[423]$_DFF_P_/D``", "setup", "SS", "func", "", "5.25", "5.28", "21.09", "+0.03", "+15.81", "pass", "-"
   "``u_load.beat_data[338]$_DFF_P_/D``", "setup", "SS", "func", "", "5.26", "5.33", "21.14", "+0.07", "+15.81", "pass", "-"
   "``u_load.beat_data[291]$_DFF_P_/D``", "setup", "SS", "func", "", "5.40", "5.48", "21.29", "+0.08", "+15.81", "pass", "-"
   "``u_load.load_pos[6]$_DFFE_PP_/D``", "setup", "SS", "func", "", "5.46", "5.22", "21.03", "-0.24", "+15.81", "pass", "-"
   "``g_port[3].u_port.g_slot[0].depth[99]$_DFF_P_/D``", "setup", "SS", "func", "", "5.50", "5.57", "21.38", "+0.07", "+15.81", "pass", "-"
   "``g_port[2].u_port.g_slot[1].depth[260]$_DFF_P_/D``", "setup", "SS", "func", "", "5.57", "5.60", "21.41", "+0.03", "+15.81", "pass", "-"
   "``g_port[3].u_port.g_slot[1].depth[322]$_DFF_P_/D``", "setup", "SS", "func", "", "5.62", "5.68", "21.48", "+0.05", "+15.81", "pass", "-"
   "``u_load.beat_data[333]$_DFF_P_/D``", "setup", "SS", "func", "", "5.63", "5.68", "21.49", "+0.05", "+15.81", "pass", "-"
   "``u_load.beat_data[494]$_DFF_P_/D``", "setup", "SS", "func", "", "5.64", "5.67", "21.48", "+0.04", "+15.81", "pass", "-"
   "``g_port[2].u_port.g_slot[1].depth[276]$_DFF_P_/D``", "setup", "SS", "func", "", "5.66", "5.70", "21.51", "+0.04", "+15.81", "pass", "-"
   "``u_load.beat_data[190]$_DFF_P_/D``", "setup", "SS", "func", "", "5.67", "5.73", "21.54", "+0.05", "+15.81", "pass", "-"
   "``u_load.beat_data[473]$_DFF_P_/D``", "setup", "SS", "func", "", "5.74", "5.78", "21.59", "+0.04", "+15.81", "pass", "-"
   "``u_slice0/quad_depth[260]``", "setup", "SS", "func", "", "64.12", "63.99", "65.28", "-0.13", "+1.29", "pass", "pass"
   "``u_slice1/quad_state[33]``", "setup", "SS", "func", "", "65.56", "65.47", "73.51", "-0.09", "+8.04", "pass", "fail"
   "``u_slice0/quad_depth[343]``", "setup", "SS", "func", "", "68.14", "68.04", "68.91", "-0.09", "+0.86", "pass", "pass"
   "``u_slice0/quad_depth[75]``", "setup", "SS", "func", "", "70.29", "70.29", "71.64", "-0.00", "+1.35", "pass", "pass"
   "``u_slice1/quad_depth[53]``", "setup", "SS", "func", "", "71.05", "70.93", "71.84", "-0.13", "+0.91", "pass", "pass"
   "``u_slice0/quad_state[33]``", "setup", "SS", "func", "", "71.95", "71.79", "79.74", "-0.16", "+7.94", "pass", "fail"
   "``u_slice7/quad_depth[49]``", "setup", "SS", "func", "", "74.79", "74.83", "75.03", "+0.03", "+0.20", "pass", "pass"
   "``u_slice0/quad_depth[65]``", "setup", "SS", "func", "", "75.46", "75.30", "76.13", "-0.16", "+0.83", "pass", "pass"
   "``u_slice0/quad_depth[306]``", "setup", "SS", "func", "", "76.08", "75.90", "77.21", "-0.18", "+1.31", "pass", "pass"
   "``u_slice7/quad_depth[160]``", "setup", "SS", "func", "", "76.13", "76.31", "76.74", "+0.18", "+0.43", "pass", "pass"
   "``u_slice2/rst_n``", "setup", "SS", "func", "", "76.17", "76.02", "78.22", "-0.15", "+2.19", "pass", "pass"
   "``u_slice3/rst_n``", "setup", "SS", "func", "", "76.31", "76.41", "78.49", "+0.09", "+2.08", "pass", "pass"
   "``u_slice1/quad_tag[5]``", "setup", "SS", "func", "", "76.62", "76.39", "74.79", "-0.23", "-1.60", "pass", "pass"
   "``u_slice5/quad_tag[0]``", "setup", "SS", "func", "", "78.02", "78.09", "111.36", "+0.07", "+33.27", "pass", "fail"
   "``u_slice7/quad_depth[164]``", "setup", "SS", "func", "", "78.47", "78.46", "79.25", "-0.01", "+0.79", "pass", "pass"
   "``u_slice4/quad_state[33]``", "setup", "SS", "func", "", "78.67", "78.78", "86.91", "+0.10", "+8.13", "pass", "fail"
   "``u_slice0/quad_tag[2]``", "setup", "SS", "func", "", "78.94", "78.70", "100.47", "-0.24", "+21.78", "pass", "fail"
   "``u_slice0/quad_tag[3]``", "setup", "SS", "func", "", "79.43", "79.41", "90.56", "-0.01", "+11.14", "pass", "fail"
   "``u_slice0/quad_depth[234]``", "setup", "SS", "func", "", "80.03", "80.03", "82.46", "-0.01", "+2.43", "pass", "pass"
   "``u_flush.g_capture[7].u_capture_gate.u_icg/ENA``", "setup", "SS", "func", "", "80.33", "80.21", "84.06", "-0.12", "+3.85", "pass", "fail"
   "``u_flush.slot_quarter_count[16]$_DFFE_PP_/SI``", "hold", "FF", "func", "", "9.86", "9.86", "9.86", "-0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_tag[5]$_DFF_P_/SI``", "hold", "FF", "func", "", "9.98", "9.98", "9.98", "-0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_state[40]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.42", "10.42", "10.42", "-0.00", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.quad_state[41]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.46", "10.46", "10.46", "-0.00", "+0.00", "pass", "-"
   "``u_load.beat_data[11]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.49", "10.49", "10.49", "+0.00", "+0.00", "pass", "-"
   "``u_tile_seq.pass_value[13]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.50", "10.50", "10.50", "-0.00", "+0.00", "pass", "-"
   "``g_feed[1].u_feed.load_data[20]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.58", "10.58", "10.58", "+0.00", "+0.00", "pass", "-"
   "``u_flush.not_empty$_DFF_P_/SI``", "hold", "FF", "func", "", "10.65", "10.65", "10.65", "+0.01", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.load_data[0]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.75", "10.75", "10.75", "-0.00", "+0.00", "pass", "-"
   "``g_port[0].u_port.g_slot[1].depth[103]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.87", "10.87", "10.87", "-0.01", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.quad_depth[212]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.88", "10.89", "10.89", "+0.01", "+0.00", "pass", "-"
   "``g_feed[5].u_feed.quad_cover[14]$_DFF_P_/SI``", "hold", "FF", "func", "", "10.89", "10.89", "10.89", "+0.00", "+0.00", "pass", "-"
   "``g_feed[1].u_feed.load_data[31]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.03", "11.04", "11.04", "+0.00", "+0.00", "pass", "-"
   "``u_reset.slice_rst_n[3]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.04", "11.04", "11.04", "+0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_state[35]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.06", "11.06", "11.06", "+0.00", "+0.00", "pass", "-"
   "``g_feed[5].u_feed.quad_state[4]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.08", "11.09", "11.09", "+0.01", "+0.00", "pass", "-"
   "``g_port[0].u_port.g_slot[1].draw[2]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.11", "11.11", "11.11", "+0.00", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.load_data[1]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.12", "11.11", "11.11", "-0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_cover[13]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.12", "11.12", "11.12", "-0.00", "+0.00", "pass", "-"
   "``g_feed[6].u_feed.quad_state[24]$_DFF_P_/SI``", "hold", "FF", "func", "", "11.13", "11.12", "11.12", "-0.01", "+0.00", "pass", "-"
   "``u_merge.g_capture[1].tag[10]$_DFF_P_/D``", "hold", "FF", "func", "", "19.13", "19.26", "18.99", "+0.12", "-0.26", "pass", "pass"
   "``u_merge.g_capture[1].mask[3]$_DFF_P_/D``", "hold", "FF", "func", "", "19.29", "19.42", "19.60", "+0.12", "+0.18", "pass", "pass"
   "``u_flush.g_capture[0].data[19]$_DFF_P_/D``", "hold", "FF", "func", "", "19.36", "19.41", "19.21", "+0.05", "-0.20", "pass", "pass"
   "``u_merge.g_capture[1].tag[9]$_DFF_P_/D``", "hold", "FF", "func", "", "20.10", "20.16", "20.07", "+0.06", "-0.09", "pass", "pass"
   "``u_merge.g_capture[1].mask[2]$_DFF_P_/D``", "hold", "FF", "func", "", "20.25", "20.32", "18.31", "+0.06", "-2.01", "pass", "pass"
   "``u_flush.g_capture[0].data[37]$_DFF_P_/D``", "hold", "FF", "func", "", "20.28", "20.32", "19.70", "+0.04", "-0.62", "pass", "pass"
   "``u_flush.g_capture[1].data[105]$_DFF_P_/D``", "hold", "FF", "func", "", "21.20", "21.38", "21.45", "+0.18", "+0.08", "pass", "pass"
   "``u_flush.g_capture[1].data[99]$_DFF_P_/D``", "hold", "FF", "func", "", "21.27", "21.44", "21.69", "+0.17", "+0.25", "pass", "pass"
   "``u_merge.g_capture[1].mask[12]$_DFF_P_/D``", "hold", "FF", "func", "", "21.48", "21.55", "21.14", "+0.07", "-0.41", "pass", "pass"
   "``u_merge.g_capture[1].mask[13]$_DFF_P_/D``", "hold", "FF", "func", "", "21.52", "21.59", "22.41", "+0.07", "+0.83", "pass", "pass"
   "``u_flush.g_capture[1].data[17]$_DFF_P_/D``", "hold", "FF", "func", "", "21.63", "21.72", "21.17", "+0.09", "-0.55", "pass", "pass"
   "``u_flush.g_capture[0].data[77]$_DFF_P_/D``", "hold", "FF", "func", "", "21.79", "21.90", "21.60", "+0.10", "-0.30", "pass", "pass"
   "``u_flush.g_capture[0].data[65]$_DFF_P_/D``", "hold", "FF", "func", "", "21.87", "21.95", "21.62", "+0.08", "-0.33", "pass", "pass"
   "``u_merge.g_capture[1].mask[0]$_DFF_P_/D``", "hold", "FF", "func", "", "21.91", "21.95", "20.36", "+0.04", "-1.59", "pass", "pass"
   "``u_flush.g_capture[0].data[12]$_DFF_P_/D``", "hold", "FF", "func", "", "22.27", "22.36", "22.30", "+0.09", "-0.06", "pass", "pass"
   "``u_merge.g_capture[1].tag[3]$_DFF_P_/D``", "hold", "FF", "func", "", "22.34", "22.48", "23.40", "+0.14", "+0.92", "pass", "pass"
   "``u_flush.g_capture[0].data[82]$_DFF_P_/D``", "hold", "FF", "func", "", "22.36", "22.44", "22.27", "+0.09", "-0.17", "pass", "pass"
   "``u_flush.g_capture[0].data[13]$_DFF_P_/D``", "hold", "FF", "func", "", "22.77", "22.91", "22.85", "+0.14", "-0.06", "pass", "pass"
   "``u_merge.g_capture[1].mask[5]$_DFF_P_/D``", "hold", "FF", "func", "", "22.79", "22.87", "23.32", "+0.08", "+0.45", "pass", "pass"
   "``u_flush.g_capture[1].data[7]$_DFF_P_/D``", "hold", "FF", "func", "", "23.15", "23.21", "23.01", "+0.06", "-0.20", "pass", "pass"
   "``u_reg_core.read_data[2]$_DFF_P_/D``", "setup", "SS", "shift", "", "109.10", "109.13", "109.13", "+0.04", "+0.00", "pass", "-"
   "``u_reg_core.read_data[13]$_DFF_P_/D``", "setup", "SS", "shift", "", "118.10", "118.16", "118.16", "+0.06", "+0.00", "pass", "-"
   "``u_reg_core.read_data[4]$_DFF_P_/D``", "setup", "SS", "shift", "", "118.16", "118.18", "118.18", "+0.02", "+0.00", "pass", "-"
   "``u_reg_core.read_data[24]$_DFF_P_/D``", "setup", "SS", "shift", "", "126.11", "125.72", "125.72", "-0.39", "+0.00", "pass", "-"
   "``u_reg_core.read_data[3]$_DFF_P_/D``", "setup", "SS", "shift", "", "127.86", "127.94", "127.94", "+0.07", "+0.00", "pass", "-"
   "``u_reg_core.read_data[1]$_DFF_P_/D``", "setup", "SS", "shift", "", "128.63", "128.66", "128.66", "+0.04", "+0.00", "pass", "-"
   "``u_reg_core.read_data[14]$_DFF_P_/D``", "setup", "SS", "shift", "", "129.26", "129.22", "129.22", "-0.04", "+0.00", "pass", "-"
   "``u_reg_core.read_data[12]$_DFF_P_/D``", "setup", "SS", "shift", "", "129.60", "129.70", "129.70", "+0.09", "+0.00", "pass", "-"
   "``u_reg_core.read_data[6]$_DFF_P_/D``", "setup", "SS", "shift", "", "132.41", "132.46", "132.46", "+0.05", "+0.00", "pass", "-"
   "``u_reg_core.read_data[8]$_DFF_P_/D``", "setup", "SS", "shift", "", "144.10", "144.16", "144.16", "+0.06", "+0.00", "pass", "-"
   "``u_reg_core.read_data[21]$_DFF_P_/D``", "setup", "SS", "shift", "", "148.47", "148.36", "148.36", "-0.11", "+0.00", "pass", "-"
   "``u_reg_core.read_data[5]$_DFF_P_/D``", "setup", "SS", "shift", "", "148.85", "148.91", "148.91", "+0.06", "+0.00", "pass", "-"
   "``u_reg_core.read_data[7]$_DFF_P_/D``", "setup", "SS", "shift", "", "151.83", "151.90", "151.90", "+0.07", "+0.00", "pass", "-"
   "``u_table.g_entry[6].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "155.40", "155.21", "155.21", "-0.19", "+0.00", "pass", "-"
   "``u_table.g_entry[4].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "155.59", "155.40", "155.40", "-0.19", "+0.00", "pass", "-"
   "``u_table.g_entry[0].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "155.78", "155.58", "155.58", "-0.19", "+0.00", "pass", "-"
   "``u_table.g_entry[7].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "156.03", "155.83", "155.83", "-0.20", "+0.00", "pass", "-"
   "``u_table.g_entry[2].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "156.34", "156.13", "156.13", "-0.20", "+0.00", "pass", "-"
   "``u_table.g_entry[3].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "156.56", "156.38", "156.38", "-0.19", "+0.00", "pass", "-"
   "``u_table.g_entry[5].state[26]$_DFF_P_/D``", "setup", "SS", "shift", "", "156.67", "156.47", "156.47", "-0.20", "+0.00", "pass", "-"
   "``scan_out[3]``", "setup", "SS", "shift", "", "4210.13", "4164.01", "4137.50", "-46.11", "-26.51", "fail", "fail"
   "``scan_out[0]``", "setup", "SS", "shift", "", "4251.17", "4205.11", "4181.00", "-46.06", "-24.11", "fail", "fail"
   "``scan_out[1]``", "setup", "SS", "shift", "", "4281.82", "4235.64", "4212.55", "-46.18", "-23.09", "fail", "fail"
   "``scan_out[2]``", "setup", "SS", "shift", "", "4321.58", "4275.42", "4251.07", "-46.16", "-24.35", "fail", "fail"
   "``u_slice0/scan_in[0]``", "setup", "SS", "shift", "", "4551.76", "4551.67", "4568.74", "-0.09", "+17.07", "pass", "fail"
   "``u_slice0/scan_in[1]``", "setup", "SS", "shift", "", "4554.37", "4554.28", "4571.63", "-0.09", "+17.35", "pass", "fail"
   "``u_slice0/scan_in[3]``", "setup", "SS", "shift", "", "4575.90", "4575.78", "4593.70", "-0.12", "+17.92", "pass", "fail"
   "``u_slice0/scan_in[2]``", "setup", "SS", "shift", "", "4603.69", "4603.66", "4619.72", "-0.04", "+16.07", "pass", "fail"
   "``u_slice2/scan_in[1]``", "setup", "SS", "shift", "", "9097.53", "9097.43", "9104.16", "-0.10", "+6.73", "pass", "fail"
   "``u_slice2/scan_in[0]``", "setup", "SS", "shift", "", "9128.56", "9128.56", "9132.79", "+0.00", "+4.23", "pass", "fail"
   "``u_slice2/scan_in[3]``", "setup", "SS", "shift", "", "9151.08", "9150.82", "9155.18", "-0.25", "+4.35", "pass", "fail"
   "``u_slice2/scan_in[2]``", "setup", "SS", "shift", "", "9165.20", "9164.57", "9168.40", "-0.63", "+3.83", "pass", "fail"
   "``u_slice5/scan_in[3]``", "setup", "SS", "shift", "", "9207.52", "9207.58", "9213.32", "+0.06", "+5.75", "pass", "fail"
   "``u_slice1/scan_in[1]``", "setup", "SS", "shift", "", "9223.37", "9223.14", "9229.70", "-0.23", "+6.56", "pass", "fail"
   "``u_slice3/scan_in[1]``", "setup", "SS", "shift", "", "9224.41", "9224.21", "9230.66", "-0.20", "+6.45", "pass", "fail"
   "``u_slice3/scan_in[0]``", "setup", "SS", "shift", "", "9227.33", "9227.15", "9231.49", "-0.18", "+4.34", "pass", "fail"
   "``u_slice5/scan_in[1]``", "setup", "SS", "shift", "", "9234.18", "9234.19", "9240.95", "+0.01", "+6.75", "pass", "fail"
   "``u_slice1/scan_in[0]``", "setup", "SS", "shift", "", "9235.64", "9235.34", "9239.42", "-0.30", "+4.08", "pass", "fail"
   "``u_slice5/scan_in[0]``", "setup", "SS", "shift", "", "9235.96", "9235.74", "9240.52", "-0.22", "+4.79", "pass", "fail"
   "``u_slice5/scan_in[2]``", "setup", "SS", "shift", "", "9238.33", "9238.40", "9242.92", "+0.07", "+4.52", "pass", "fail"
   "``u_flush.slot_quarter_count[16]$_DFFE_PP_/SI``", "hold", "FF", "shift", "", "9.86", "9.86", "9.86", "-0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_tag[5]$_DFF_P_/SI``", "hold", "FF", "shift", "", "9.98", "9.98", "9.98", "-0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_state[40]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.42", "10.42", "10.42", "-0.00", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.quad_state[41]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.46", "10.46", "10.46", "-0.00", "+0.00", "pass", "-"
   "``u_load.beat_data[11]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.49", "10.49", "10.49", "+0.00", "+0.00", "pass", "-"
   "``u_tile_seq.pass_value[13]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.50", "10.50", "10.50", "-0.00", "+0.00", "pass", "-"
   "``g_feed[1].u_feed.load_data[20]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.58", "10.58", "10.58", "+0.00", "+0.00", "pass", "-"
   "``u_flush.not_empty$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.65", "10.65", "10.65", "+0.01", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.load_data[0]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.75", "10.75", "10.75", "-0.00", "+0.00", "pass", "-"
   "``g_port[0].u_port.g_slot[1].depth[103]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.87", "10.87", "10.87", "-0.01", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.quad_depth[212]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.88", "10.89", "10.89", "+0.01", "+0.00", "pass", "-"
   "``g_feed[5].u_feed.quad_cover[14]$_DFF_P_/SI``", "hold", "FF", "shift", "", "10.89", "10.89", "10.89", "+0.00", "+0.00", "pass", "-"
   "``g_feed[1].u_feed.load_data[31]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.03", "11.04", "11.04", "+0.00", "+0.00", "pass", "-"
   "``u_reset.slice_rst_n[3]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.04", "11.04", "11.04", "+0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_state[35]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.06", "11.06", "11.06", "+0.00", "+0.00", "pass", "-"
   "``g_feed[5].u_feed.quad_state[4]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.08", "11.09", "11.09", "+0.01", "+0.00", "pass", "-"
   "``g_port[0].u_port.g_slot[1].draw[2]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.11", "11.11", "11.11", "+0.00", "+0.00", "pass", "-"
   "``g_feed[0].u_feed.load_data[1]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.12", "11.11", "11.11", "-0.00", "+0.00", "pass", "-"
   "``g_feed[7].u_feed.quad_cover[13]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.12", "11.12", "11.12", "-0.00", "+0.00", "pass", "-"
   "``g_feed[6].u_feed.quad_state[24]$_DFF_P_/SI``", "hold", "FF", "shift", "", "11.13", "11.12", "11.12", "-0.01", "+0.00", "pass", "-"
   "``u_merge.g_capture[1].tag[10]$_DFF_P_/D``", "hold", "FF", "shift", "", "19.13", "19.26", "18.99", "+0.12", "-0.26", "pass", "pass"
   "``u_merge.g_capture[1].mask[3]$_DFF_P_/D``", "hold", "FF", "shift", "", "19.29", "19.42", "19.60", "+0.12", "+0.18", "pass", "pass"
   "``u_flush.g_capture[0].data[19]$_DFF_P_/D``", "hold", "FF", "shift", "", "19.36", "19.41", "19.21", "+0.05", "-0.20", "pass", "pass"
   "``u_merge.g_capture[1].tag[9]$_DFF_P_/D``", "hold", "FF", "shift", "", "20.10", "20.16", "20.07", "+0.06", "-0.09", "pass", "pass"
   "``u_merge.g_capture[1].mask[2]$_DFF_P_/D``", "hold", "FF", "shift", "", "20.25", "20.32", "18.31", "+0.06", "-2.01", "pass", "pass"
   "``u_flush.g_capture[0].data[37]$_DFF_P_/D``", "hold", "FF", "shift", "", "20.28", "20.32", "19.70", "+0.04", "-0.62", "pass", "pass"
   "``u_flush.g_capture[1].data[105]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.20", "21.38", "21.45", "+0.18", "+0.08", "pass", "pass"
   "``u_flush.g_capture[1].data[99]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.27", "21.44", "21.69", "+0.17", "+0.25", "pass", "pass"
   "``u_merge.g_capture[1].mask[12]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.48", "21.55", "21.14", "+0.07", "-0.41", "pass", "pass"
   "``u_merge.g_capture[1].mask[13]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.52", "21.59", "22.41", "+0.07", "+0.83", "pass", "pass"
   "``u_flush.g_capture[1].data[17]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.63", "21.72", "21.17", "+0.09", "-0.55", "pass", "pass"
   "``u_flush.g_capture[0].data[77]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.79", "21.90", "21.60", "+0.10", "-0.30", "pass", "pass"
   "``u_flush.g_capture[0].data[65]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.87", "21.95", "21.62", "+0.08", "-0.33", "pass", "pass"
   "``u_merge.g_capture[1].mask[0]$_DFF_P_/D``", "hold", "FF", "shift", "", "21.91", "21.95", "20.36", "+0.04", "-1.59", "pass", "pass"
   "``u_flush.g_capture[0].data[12]$_DFF_P_/D``", "hold", "FF", "shift", "", "22.27", "22.36", "22.30", "+0.09", "-0.06", "pass", "pass"
   "``u_merge.g_capture[1].tag[3]$_DFF_P_/D``", "hold", "FF", "shift", "", "22.34", "22.48", "23.40", "+0.14", "+0.92", "pass", "pass"
   "``u_flush.g_capture[0].data[82]$_DFF_P_/D``", "hold", "FF", "shift", "", "22.36", "22.44", "22.27", "+0.09", "-0.17", "pass", "pass"
   "``u_flush.g_capture[0].data[13]$_DFF_P_/D``", "hold", "FF", "shift", "", "22.77", "22.91", "22.85", "+0.14", "-0.06", "pass", "pass"
   "``u_merge.g_capture[1].mask[5]$_DFF_P_/D``", "hold", "FF", "shift", "", "22.79", "22.87", "23.32", "+0.08", "+0.45", "pass", "pass"
   "``u_flush.g_capture[1].data[7]$_DFF_P_/D``", "hold", "FF", "shift", "", "23.15", "23.21", "23.01", "+0.06", "-0.20", "pass", "pass"
