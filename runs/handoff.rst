Hand-off set and read-back on run 12
====================================

``make handoff-views``, ``make handoff HANDOFF_LAYOUT_COMMIT=6ef6d3c`` and
``make -k handoff-check`` with the scripts of commit 29769d6, on a copy of
run 12's build: the top routed, extracted and merged at 6ef6d3c, the slice
at 4e6fdd0, and the top's sign-off run of 6ef6d3c for reference. The
sessions ran three at a time on one thread each. A top session takes about
six minutes, most of it reading the DEF and the SPEF, a slice session two.

The set
-------

``build/handoff`` holds 28 files in ``slice/``, ``top/`` and ``setup/``
(about 840 MB), listed in ``MANIFEST.tsv`` with what each is, the make
target that writes it, the checkout's commit and its SHA-256. The
generator printed::

  handoff: 8 slices of 18 fakeregfile_64x64 each, 144 in the top
  check_withdrawn: PASS, none of 4 files names fakeregfile_128x64

Four views had no rule before. The SDC of each mode is now written by an
OpenROAD session on the routed layout at SS, so that the port budgets name
the register nearest the mean clock arrival with the extracted wires. The
views' own ``zs_top.sdc`` names another register
(``g_feed[7].u_feed.quad_depth[0]``), which the layout tool chose in its
views session, where no SPEF is read. The top's SPEF is a copy of its ECO's extraction.

The same sessions read the worst slacks of each layout. At the top they
equal the sign-off run's, since both read OpenROAD's extraction. The
slice's sessions read the slice's views' SPEF, which is the layout tool's
extraction, and differ from the slice's sign-off run by up to 8.8 ps.

.. list-table:: Worst slack in ps, session against sign-off run
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Hold
   * - top, func, SS
     - +4.99 (sign-off +4.99)
     - +26.02 (+26.02)
   * - top, func, TT
     - +94.40 (+94.40)
     - +15.82 (+15.82)
   * - top, func, FF
     - +136.45 (+136.45)
     - +9.86 (+9.86)
   * - top, shift, SS
     - +109.10 (+109.10)
     - +26.02 (+26.02)
   * - slice, func, SS
     - +28.48 (+33.97)
     - +24.05 (+22.97)
   * - slice, func, FF
     - +227.67 (+236.49)
     - +8.54 (+8.02)
   * - slice, shift, SS
     - +4,599.95 (+4,604.68)
     - +24.05 (+16.53)

Timing read-back
----------------

The top's Liberty model of each corner is the one instance of a wrapper in
a fresh OpenROAD session, under ``constraints/zs_top.func.sdc``. The SDC
counts its budgets from the mean clock arrival of the top's registers,
which the model has none of, so every budget is moved by the arrival of the
sign-off run's reference register (``u_load.beat_data[396]`` at SS,
``u_issue.g_head[3].bank`` at FF), late for a late budget and early for an
early one. The model's clock-to-output arcs carry no derate, so the SDC's
5% applies to them as it does at the layout. With a derate of 1 on the
model, the outputs read 20 to 45 ps more slack at SS than the layout (a
median of 43 ps in setup and 36 ps in hold).

The sign-off run's timing facts (``sta.tsv`` of each corner) give an output
port's slack as an end of its own. An input appears only where it starts
the worst path of some end. At SS the session reads the same slack at
4,406 of the 4,421 inputs and sides that the facts list, and less at the
other 15. So outputs are compared with the sign-off run, and inputs
with the port slacks of the session on the routed top, which agrees with
the sign-off run at all 1,348 output slacks and both worst slacks.

.. list-table:: Model minus reference, port slacks beyond 3 ps
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - 2,218 inputs, setup
     - 243, worst -8.10 ps (``qin0_mark``)
     - 160, worst -5.50 ps (``qin0_depth[141]``)
   * - 2,218 inputs, hold
     - 178, worst -13.55 ps (``qin3_mark``), +6.96 ps (``reg_addr[0]``)
     - 167, worst +5.01 ps (``qin0_depth[141]``)
   * - 671 outputs, setup
     - 0, worst -1.19 ps
     - 0, worst -0.73 ps
   * - 671 outputs, hold
     - 374, worst -8.60 ps (``flush_data[365]``)
     - 0, worst -2.83 ps

The check fails at both corners::

  PORT TIMING FAIL (795 ports or facts beyond 3 ps or unmatched)
  PORT TIMING FAIL (327 ports or facts beyond 3 ps or unmatched)

Most of the inputs beyond 3 ps have long port nets. The model gives each
input one pin capacitance, up to 17.8 fF on ``qin0_depth``, and the chip's
driver sees it as a lumped load, where at the layout the same driver sees
the net's resistance. Of the 325 inputs above 10 fF, 232 are beyond 3 ps,
and of the 1,448 inputs at 6 fF or less, 4. On ``qin0_depth[177]`` at SS
the driver's delay reads 33.4 ps into the model's 17.3 fF and 43.4 ps into
the layout's net, and the model's setup arc more than makes up for it, so
the model reads 7.2 ps less slack. The model reads setup tighter and hold looser on those ports: inputs' hold is
up to 7.0 ps optimistic at SS and 5.0 ps at FF. The outputs' hold at SS
reads up to 8.6 ps tighter on the model, on ``flush_data`` only
(``flush_data[365]``: early clock-to-output 770.0 ps against 778.4 ps at
the layout). ``qin3_mark`` is 13.6 ps tighter in hold at SS because the
model's rising hold arc exceeds the layout's, where the falling edge is the
worst at 84.6 ps.

Eight ports are listed apart. ``scan_out[0]`` to ``scan_out[5]``,
``rst_n`` and ``reg_rst_n`` are bounded by ``set_max_delay
-ignore_clock_latency``, and a model carries the top's clock latency inside
its arcs, so it reads them 131 to 633 ps off. A chip must take their bounds
from the flat netlist or from these notes.

Physical read-back
------------------

Each level's LEF against its GDS, with ``klayout`` and the layer map of
the kit's KLayout technology (pins on datatype 251, labels on 2). Every GDS
pin shape must stand in the LEF pin with the same layer and rectangle, so
layer, edge and shape agree. The LEF's other shapes of a pin are the net's
own wiring that ``scripts/abstract_pins.py`` adds in the 0.6 um strip: each
must lie outside the layer's blockage, be covered by the layer's metal in
the GDS and join the pin's net. Supply pins are compared layer by layer as
merged regions, the slice's 550 pieces a supply against its eleven M6 pin
stripes, and the top's grid (M1 to M9) against its drawn supply metal. The
vias that the top's supply pins name are not compared.

::

  check_abstract: zs_slice: 831 signal pins, 831 GDS pin shapes, 2588 added LEF shapes of the pins' own wiring, 2 supply pins
  ABSTRACT zs_slice PASS
  check_abstract: zs_top: 2903 signal pins, 2903 GDS pin shapes, 9482 added LEF shapes of the pins' own wiring, 2 supply pins
  ABSTRACT zs_top PASS

A first version took a pin's wiring as its own only where the GDS names
the net on the shape. Nine slivers of 5 nm at the top's east strip edge are
via metal, which carries no net name in the GDS, and failed. The check now
follows the metal that holds a sliver to the net's named wires.

Bad views
---------

Each case derives a bad view from the built one by its recipe under
``tests/cases/`` and passes only when the check fails with the named line.

.. list-table::
   :header-rows: 1

   * - Case
     - Recipe
     - Failing line
   * - ``timing_slow_output``
     - ``flush_valid``'s late clock-to-output arc 25 ps slower
       (``make_bad.py``)
     - ``FAIL: port flush_valid setup: model 0.1245 ns against 0.1510 ns
       (-26.50 ps)``
   * - ``abstract_pin_moved``
     - ``flush_data[101]`` of the slice's LEF one M4 track north
       (``lef.sed``)
     - ``FAIL: zs_slice pin flush_data[101]: shape differs, GDS M4
       (219.858 35.136 219.942 35.160), LEF (219.849 35.136 219.942
       35.160), (219.841 35.136 219.881 35.160)``

Because the built model already fails the timing check, the timing case
also requires that its line is absent from the built model's comparison.

Run 14, and port buffers at the pins (runs 16 and 17)
-----------------------------------------------------

``make handoff-views`` and ``make -k handoff-check`` on run 14's build (laid
out at 8a971de, sign-off run of 5983b10), with the scripts of commit
75a54b6. Both abstracts pass their read-back and both bad-view cases fail as
they should. The timing read-back fails at both corners, as on run 12::

  input setup: 2218 ports, 236 beyond 3 ps, worst -9.45 ps
  input hold: 2218 ports, 217 beyond 3 ps, worst +9.28 ps
  output setup: 671 ports, 4 beyond 3 ps, worst -3.09 ps
  output hold: 671 ports, 84 beyond 3 ps, worst -5.99 ps
  PORT TIMING FAIL (541 ports or facts beyond 3 ps or unmatched)
  PORT TIMING FAIL (450 ports or facts beyond 3 ps or unmatched)

The first line is SS, the last FF. The input hold figure +9.28 ps is on the
optimistic side: the model read ``qin2_cover[12]`` 9.28 ps looser in hold
than the layout.

The cause is the layout, not the model's writer. A session on run 14's
database measured, for each port, how far its net's farthest cell stands
from the pin. Of the 2,224 inputs, 1,261 reach a cell over 20 um away and
912 one over 50 um away, up to 149 um (``qin0_depth[296]``). The placer had
pulled the port buffers toward their logic, and the repairs had put hold
and repair buffers on the port nets, in front of the port buffers. The
outputs were alike: 335 of 677 over 20 um. The model gives each such port
its whole net as one lumped capacitance, which the chip's driver sees
differently from the routed net.

Two changes to the top's layout follow, each laid out as a run of its own
on a copy of the build (the slice unchanged, four and eight threads):

* Run 16 (commit 4e57c9f): after ``buffer_ports``, each port buffer is
  moved to its pin, legalised there and fixed, and its port net is held
  (``flow/top/place.tcl``), so that repairs buffer behind it. The buffer
  itself is freed again so that it may be sized. The ECO's flat steps
  count the budgets from the top's own registers, as flat timing does.
* Run 17 (commit dcd450c): also a root buffer at the pin of each clock
  port whose first cell stands over 5 um away (``flow/top/cts.tcl``).
  Only ``reg_clk``'s did, at 105.44 um; ``clk``'s stood 1.19 um away.

.. list-table:: The three layouts (ps, at SS unless named; flow figures of the layout tool and the ECO)
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
     - Run 17
   * - Port buffers fixed at their pins
     - none
     - 2,893, the farthest 2.12 um from its pin
     - 2,893, and ``reg_clk``'s root buffer
   * - Placement, west strip overflow (tracks)
     - 340
     - 165
     - 165
   * - Route rounds on the sign-off extraction, setup first and last
     - -6.12, +4.84
     - -13.24, +4.89
     - -1.81, +3.81
   * - ECO setup swaps; flat hold ends, swaps and delay buffers
     - 0; 48, 68, 2
     - 1; 0, 0, 0
     - 2; 0, 0, 0
   * - ECO check, setup (func, shift)
     - +5.3, +147.6
     - +8.0, not read
     - +5.4, +109.0
   * - Flat timing, setup at SS and hold at FF (``make flat-timing``)
     - +5.35, +8.03
     - +7.97, +8.01
     - +5.37, +8.03
   * - Buffers (cells, um2); cells named as hold delay cells
     - 41,204, 3,849.5; 19,743
     - 38,851, 3,467.2; not counted
     - 40,627, 3,756.3; 19,180
   * - SLVT share, routed check
     - 19.0%
     - 12.5%
     - 16.9%

Runs 16 and 17 pass the routed floorplan check, the bump feed check and
scan shift through all six chains; run 17 also passes the equivalence of
its ECO netlist (18.4 s), the placed floorplan check and the early
sign-off run of its placed DEF (``SIGNOFF PARTIAL``, 5 passed). Neither
has had a whole sign-off run. The test command (``.ci/run``, ``make ci``)
on a clean clone of e1058e4, with an empty home folder, passed 25 of 25
steps in 57 minutes and built run 17's ECO netlist byte for byte.

Their models were read back with ``scripts/timing_model.tcl`` as above.
Run 16 was compared with the OpenROAD session on its layout
(``scripts/port_timing.tcl``) alone, by a short script outside the
repository, since it has no sign-off run: a development reading. Run 17
has a sign-off run of the slack checks alone (``signoff run
signoff/zs_top.toml --only slack``, 1,648 s: 39 of 39 items passed, setup
+5.39 ps at SS and hold +8.51 ps at FF, ``SIGNOFF PARTIAL``), and ``make -k
handoff-check-timing`` read against it gives the run 17 columns below::

  PORT TIMING FAIL (315 ports or facts beyond 3 ps or unmatched)
  PORT TIMING FAIL (8 ports or facts beyond 3 ps or unmatched)

.. list-table:: Model minus reference (``make handoff-check-timing``: outputs against the sign-off run, inputs against the layout session), ports beyond 3 ps and the worst (ps)
   :header-rows: 1

   * - Ports
     - Run 14, SS
     - Run 17, SS
     - Run 14, FF
     - Run 17, FF
   * - 2,218 inputs, setup
     - 236, -9.45
     - 3, -5.67 (``qin1_valid``)
     - 208, -6.29
     - 4, -5.91 (``qin1_valid``)
   * - 2,218 inputs, hold
     - 217, +9.28
     - 6, -12.99 (``qin3_mark``)
     - 210, +5.70
     - 4, -4.39 (``qin2_mark``)
   * - 671 outputs, setup
     - 4, -3.09
     - 0, -0.98
     - 32, -3.44
     - 0, -0.87
   * - 671 outputs, hold
     - 84, -5.99
     - 306, -5.72 (``flush_data[348]``)
     - 0, -2.68
     - 0, -2.60

On run 17 the model is never more than 0.33 ps optimistic on any port, in
setup or hold, at either corner. Run 16 had the inputs alike and its
``reg_rdata`` outputs 2.97 to 3.24 ps tight in setup at FF, which the
``reg_clk`` root buffer of run 17 took to within 0.87 ps. What is left is
pessimistic and falls in two groups:

* ``qin0_valid`` to ``qin3_valid`` and ``qin0_mark`` to ``qin3_mark`` (up
  to 13 ps in hold at SS). On ``qin3_mark`` the layout's worst hold path
  starts on a falling edge, and the model's hold arc for that edge is 19 ps
  above the layout's (run 16). The cause inside the model writer was not
  found.
* ``flush_data`` outputs in hold at SS (306 of 512 beyond 3 ps). The model
  is written by the layout tool, and carries its timer's delays. On
  ``flush_data[348]`` of run 17 (5.72 ps), the early path runs from
  ``u_flush.sel`` through three buffers and an ``AO22x2_ASAP7_75t_R`` whose
  output drives 7.7 fF of wire to the output buffer at the pin. The layout
  tool's timer, in a session on the same database and SPEF, reads that
  AO22 at 43.87 ps; OpenROAD, as the sign-off command, reads it at 49.3 ps,
  and the other stages within 0.5 ps. The difference is the two timers'
  delay on a gate that drives a long resistive wire; the layout tool offers
  no choice of delay calculator. A model written by OpenROAD's
  ``write_timing_model`` from the same DEF and SPEF was also tried (run
  16). It keeps the clock tree's delay as a separate clock-tree-path
  attribute and its checks as single values, and the read-back script,
  which expects the latency folded into the arcs, read it 18 to 76 ps apart
  on every output in hold; reading such a model was not pursued.

The timing read-back therefore still fails its 3 ps criterion on run 17, on
about 315 ports at SS and 8 at FF, all on the pessimistic side.

Not checked
-----------

* The timing read-back covers the functional mode at SS and FF. TT and the
  shift mode were not compared.
* The slice's Liberty model was not read back. Its port budgets hold only
  inside the top, where the top's sign-off run times it.
* The per-mode SDC files name the reference register that the SS session
  chose. At FF and TT the sign-off run chooses another one
  (``u_issue.g_head[3].bank`` at FF), and the arrival of the SDC's register
  against the mean was not measured there.
* The GDS holds the 144 macros as empty cells, so the physical read-back
  of the slice compares its pins and supply only.
