Depth-stencil unit specification
================================

The depth-stencil unit sits between the rasterizer and the shader of one
shader core, and the GPU has six of them. In each cycle it can take up to four
4x-multisampled quads, test their 16 samples each against the depth and
stencil of the current 64x32-pixel tile, update the tile and return a 16-bit
pass mask per quad. The tile is held on chip in two buffers, so one tile is
tested while the other is flushed to memory and loaded or cleared for a
later tile.

The unit is closed on ASAP7 at 1.45 GHz (690 ps at SS) as two levels. The
top, ``zs_top``, holds the port logic, issue, merge, tile sequencing and the
register port, and it places eight instances (``u_slice0`` to ``u_slice7``)
of one hardened slice, ``zs_slice``. A slice owns one eighth of the tile
positions and does the sample tests and the memory for them. What is seen
at the ports and registers is in *Interface of the depth-stencil unit*, and
this document does not repeat it. Here we describe how the unit is built
and why it is sized the way it is.

No run has been recorded yet. The size, timing and power figures below are
therefore estimates, and any figure that depends on the SRAM also rests on
the macro's typical-only timing view.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Names
   * - Levels
     - ``zs_top``, and ``zs_slice`` placed as ``u_slice0`` to ``u_slice7``
   * - Clocks
     - ``clk`` (core, 690 ps), ``reg_clk`` (register port, 10 ns,
       asynchronous to ``clk``)
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clock pins at 10 ns)
   * - Resets
     - ``rst_n`` (core) and ``reg_rst_n`` (register port), active low
   * - Macro
     - ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits), always behind the
       wrapper ``zs_sram_64x64``
   * - Wrappers
     - ``zs_sram_64x64``, ``zs_clock_gate``, ``zs_sync``, ``zs_reset_sync``
   * - Package
     - ``zs_pkg``, with the sizes, encodings and latencies used by both
       levels

Positions, slices and columns
-----------------------------

A tile has 32 x 16 quad positions, and position ``pos = {qy[3:0], qx[4:0]}``.
The quad at ``(qx, qy)`` belongs to slice ``{qy[0], qx[1:0]}``, so every
block of 4 x 2 quads covers all eight slices once. Inside its slice the
position has the local index ``{qy[3:1], qx[4:2]}``, which gives 64 positions
a tile per slice.

Each slice has 16 columns, one sample lane each. The samples of a quad are
rotated onto the columns so that neighbouring quads, which along a primitive
edge tend to cover the same samples, do not all load the same column and
macro. With ``r = (qx[4:2] + qy[3:1]) mod 8``, sample ``s`` is stored in
column ``(s + 2r) mod 16``.

For example, the quad at ``(qx, qy) = (5, 2)`` is position 69. It belongs to
slice 1 with local index 9, and ``r = 2``, so sample 0 is in column 4 and
sample 12 in column 0. Its neighbour in the same slice at ``(9, 2)`` has
``r = 3`` and puts sample 0 in column 6.

Load data is rotated the same way on the way in and flush data is rotated
back on the way out, so both streams carry samples in their natural order.
Because the rotation step is even, the four samples of a load or flush
quarter (samples ``4q`` to ``4q+3``) always fall into exactly two data
macros.

Tile memory
-----------

Organisation
~~~~~~~~~~~~

The SRAM release withdrew the two-clock 128x64 register file that the unit
was first planned on (nine a slice). Each slice is rebanked onto 18
``fakeregfile_64x64`` macros, 144 in the unit, with read and write clocks
both on ``clk``. The macros form two banks, one per tile buffer, and tile N
uses bank ``N mod 2``. The word address is the slice-local index.

.. list-table:: One bank of a slice
   :header-rows: 1
   :widths: 22 10 68

   * - Macro
     - Count
     - Word contents
   * - Data ``k`` (0 to 7)
     - 8
     - column ``2k`` in bits 31:0 and column ``2k+1`` in bits 63:32, each as
       D24S8 (depth in bits 23:0, stencil in bits 31:24)
   * - Flag
     - 1
     - valid bits of columns 15 to 0 in bits 15:0, written bits in bits
       31:16, bits 63:32 unused and never written (write mask 0)

A slice stores 2 banks x 64 words x (8 x 64 + 32) bits, which is 69,632 of
its 73,728 bits (94%). For the unit that is 557,056 bits, exactly two tiles
of 8,192 samples with 32 data bits and two flag bits each.

Splitting the tiles into banks has two effects. A quad read must select
between the two banks' read data, which is done in cycle 7, ahead of the
forwarding loop. The flush, which always reads the bank that is not active,
gets a read port of its own, so quads and the flush never compete for a
macro. Loads and clears likewise write only the idle bank, and quads only
the active one.

Flags and clear values
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a clear value register in each slice. A sample whose valid
bit is clear reads as its bank's clear value, both in the sample test and in
the flush stream, so a clear writes 64 flag words and no data. A load sets
valid and clears written. A quad that updates a sample sets both. The
written bits are counted by the top as the flush leaves and reported in the
``FLUSH_WRITTEN`` register.

After ``rst_n`` each slice sets both clear values to the reset clear value
(``RESET_CLEAR_VALUE`` in ``zs_pkg``), and the sequencer clears the flags of
both banks before any port is ready, so no quad or flush ever reads an
undefined flag. That takes 128 tile commands per slice, all slices in
parallel.

Macro behaviour
~~~~~~~~~~~~~~~

A read and a write of the same word on the same edge return the old word.
The sequencer relies on this when it loads a position in the same pass that
flushes it. In ``test_mode`` the wrapper holds the write enable low, so
scan shift cannot write the banks.

The kit gives this macro as an abstract only, a LEF and a typical-only
timing view with no layout. Its behavioural model names its ports
differently from the LEF, so we simulate a model written on the LEF's pins
instead. The kit still ships the withdrawn ``fakeregfile_128x64``. The
technology setup removes it from a run-time copy of the platform at build
time, and no netlist, DEF or GDS of the unit may name it.

Quad pipeline
-------------

Cycle 0 is the edge at which a port accepts the quad, and cycle n ends at
edge n. The table is the latency budget for a quad that no other port
delays.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Where
     - Work
   * - 1
     - top, west
     - port register with a two-entry skid buffer, so ready comes from a
       flop (gated only by the core reset)
   * - 2
     - top, west
     - slice decode, issue check, draw-state lookup, issue
   * - 3
     - top, west
     - feed register beside the target slice
   * - 4
     - slice
     - input register at the slice's west edge
   * - 5
     - slice
     - rotation, hazard compare against older quads, read address register
   * - 6
     - slice
     - address to the macros, SRAM read
   * - 7
     - slice
     - bank select, clear substitution, read data register
   * - 8
     - slice
     - sample test and update, result register (the forwarding loop)
   * - 9
     - slice
     - pass mask output register, and the result drives the SRAM write
   * - 10
     - top, east
     - capture register beside the slice, merge to the quad's port
   * - 11
     - top, east
     - output register, ``passK_valid``

The output register drives ``passK_valid`` in cycle 11, so it is sampled
high at edge 11, and the path uses 11 of the 14 cycles allowed. If placed
timing needs it, one more stage may go into the distribution (cycle 3) and
one into the merge (cycle 10), which makes 13, and the last cycle stays in
reserve. The slice sees a quad for six cycles, from the feed register at its
input (cycle 3) to its pass mask register (cycle 9), and a flush request for
five.

The SRAM read path in cycle 7 (macro access, bank select and clear
substitution) is about 460 ps at SS. This is an estimate on the macro's
typical-only view, derated by 10% at sign-off.

The macro's inputs need 50 ps of hold in its typical-only view, to which
sign-off adds the 10% derate and the 8 ps hold uncertainty. A flop beside
the pin gives only 30 to 47 ps at FF. We therefore clock the macros from an
earlier point of the slice's ``clk`` tree than the registers that drive
them, about 40 ps earlier, which meets hold with few delay cells. This costs
the address and write data paths of cycles 6 and 9 the same 40 ps. Both
paths are short and local, so they can afford it. The hold cells that
remain are counted in the slice's size.

Lanes
~~~~~

A slice has 16 sample lanes and takes one quad a cycle. The
requirements allow 8 to 16 lanes after trial synthesis, but the count is
fixed at 16. With 8 to 15 lanes a slice needs two cycles for a quad, so two
quads accepted back to back at one position would leave two cycles apart,
against the limit of one cycle. The trial synthesis cell count is recorded
with the synthesis run and does not change the lane count. The 300,000 cells
of the requirements are an estimate, not a target.

Sample test
~~~~~~~~~~~

Each lane does the test of *Interface of the depth-stencil unit* (section
Quads) on one column. It is a 24-bit depth compare under the draw's
function, a stencil test through the read mask, the stencil operation
chosen by the two results with the write mask, and the depth write enable.
The draw-state entry (42 bits, fields as in ``zs_pkg``) is looked up in
cycle 2 and travels with the quad to the slice.

Forwarding
----------

Quads at one position meet in one slice, in issue order. The SRAM write of a
quad A lands at the end of its cycle 9, and a later quad B at the same
position and bank reads at the end of its cycle 6. If B follows A by one,
two or three cycles, its read misses A's update, and B takes A's result
instead. If several such quads are older than B, the newest one wins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - B behind A by
     - Source of B's stored samples
   * - 1 cycle
     - A's result register (the loop)
   * - 2 cycles
     - a copy of A's result, delayed by one cycle
   * - 3 cycles
     - a copy of A's result, delayed by two cycles
   * - 4 cycles or more
     - the SRAM, which already holds A's update

The hazard compare in cycle 5 decides the source, and the decision travels
with the quad as a registered one-hot select. In B's cycle 8 the forward
select picks one of the four sources (the read data register, the result
register and its two delayed copies) for the sample test. All sources and
the select come from registers, so only the path from the result register
back to itself is a loop. It runs from the result register through the
forward select, the sample test and back into the result register within one
cycle and one column. The bank select sits in cycle 7 so that it stays out
of this loop, and nothing else may enter it.

.. list-table:: Loop budget at SS, with scan flops
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Clock to output of the result register
     - 90
   * - Forward select
     - 30
   * - 24-bit depth compare with function select
     - 250
   * - Stencil operation and write mask
     - 100
   * - Setup
     - 20
   * - Setup uncertainty
     - 20
   * - 5% derate
     - 25
   * - Total, of 690
     - 535

The stencil test runs beside the depth compare and is shorter, so it is not
in the sum. The estimate leaves about 150 ps, which must cover the wires
between the result register and the lane. That is the reason the lanes sit
in the channel beside their macros.

Top logic
---------

Steering and issue order
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice takes at most one quad a cycle. Every quad carries a two-bit tile
sequence number, counted from the markers on its port. The issue logic in
cycle 2 sends a quad to its slice only when no older quad for the same slice
is still waiting anywhere, and "older" is ordered by tile sequence first,
then by acceptance cycle, then by port. The check covers both entries of
every port's skid buffer, not only the heads. Checking the heads alone
would let a younger quad on port 2 pass an older quad at the same position
that waits behind the head of port 1.

Ordering by tile first means that a quad never waits for a quad of a later
tile. A port also drops ready after it accepts a marker whose next bank is
not ready, so nothing of a later tile can sit in front of an earlier one. A
port issues its quads in acceptance order.

Merge
~~~~~

All slices have the same fixed latency, so results come back in issue order.
Since each port issues in order and at most one quad a cycle, each
port's output register simply selects the slice that its quad went to a
fixed number of cycles earlier. There is no reorder buffer.

Tile sequencing
~~~~~~~~~~~~~~~

A marker beat ends tile N on its port. Its command fields (from port 0)
say whether tile N is flushed and how tile N+2 is set up, either cleared
to a given value or loaded. Tile N+2 takes over tile N's bank, so the
setup arrives two tiles ahead. While tile N+1 is active, the idle bank
can be flushed and then loaded or cleared.

The swap of bank ``N mod 2`` starts once the last quad of tile N on every
port has written back in every slice. The flush and the load run as one
pass in position order. Position ``p`` is loaded in the same cycle as, or
after, the flush reads it, which the macro's read-before-write behaviour
allows. A clear likewise follows the flush position by position. The new
clear value for tile N+2 is written only after the last flush read of the
pass has left the slice, because the flush substitutes tile N's clear
value.

.. list-table:: Swap of a loaded and flushed tile
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - Drain: the last quad of tile N from issue to its SRAM write
     - about 9
   * - Flush and load pass, one position a cycle
     - 512
   * - Tail: the last load quarter through the slice and written
     - about 9
   * - Total
     - about 530

The next swap can only start when this one is done, so the active tile must
last at least as long as the swap or the ports wait at its marker. At four
quads a cycle a tile of 2,048 quads spread over the slices lasts 512 cycles,
which is about 18 cycles short. A tile of 2,304 spread quads lasts 576
cycles and hides the swap with about 45 cycles to spare, so 2,304 is the
minimum tile size given in *Interface of the depth-stencil unit* (section
Tile buffers). The workload's tile-swap stall figure is measured over tiles
of that size. A tile that is only cleared swaps in about 75 cycles (64 clear
commands per slice and the drain). Gaps in the load stream or a low
``flush_ready`` stretch the swap.

After ``rst_n`` tiles 0 and 1 start cleared to the reset clear value, so a
stream whose first tile must be loaded begins with two empty tiles.

Load and flush streams
~~~~~~~~~~~~~~~~~~~~~~

Beats run in position order, and consecutive positions of a row go to four
different slices. A slice therefore gets at most one beat in four, and its
load and flush ports are 128 bits wide, one quarter position a transfer.
The top sends each 512-bit load beat to its slice as four quarters over four
cycles. Four slices are busy at once, so the unit still takes one load beat
a cycle. For the flush, the top sends four quarter requests to the slice
that holds the position, and the east strip assembles the beat from the four
quarters that come back five cycles later. It holds enough of them to absorb
the requests in flight when ``flush_ready`` falls. The flush's written bits
come back with each quarter and are summed into ``FLUSH_WRITTEN``.

Narrow slice ports keep the slice's west-to-east bus within its tracks (see
`Floorplan`_). The load bus in the top's west strip stays 512 bits wide,
because four slices are fed in parallel.

Draw state
~~~~~~~~~~

The 16-entry table (16 x 42 bits) is in the ``clk`` domain in the top's
north band. Each entry is written as two register words, and the whole entry
changes in one ``clk`` cycle when its last word is written. A quad reads its
entry in cycle 2, so it sees the old or the new entry and never a mix of
both.

The first word (``STENCIL``) is staged on the ``reg_clk`` side with its
entry index and a pending bit. A write of the last word (``DEPTH``) crosses
to the ``clk`` side with its entry index, both words and a flag that tells
whether the staged first word belongs to the same entry. When the flag is
clear, the ``clk`` side keeps the entry's own first word. The staging survives
``rst_n`` and is dropped by ``reg_rst_n``. The index check matters because
without it, a last-word write to entry 3 after a first-word write to entry 7
would give entry 3 the first word meant for entry 7. The resulting rules are
in *Interface of the depth-stencil unit* (section Entry updates).

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's four-phase handshake on ``reg_clk`` is carried into the
``clk`` domain as a four-phase level handshake with held address and data,
and back the same way, so both sides rest at zero. All registers of the
map except the staging lives on the ``clk`` side. An access takes a few
``reg_clk`` cycles, so two writes are about 72 ``clk`` cycles apart.

Each reset is also synchronized into the other domain, so either reset
returns both halves of the crossing to idle. An access starts only while a
synchronized "``clk`` side out of reset" level is high. An access that the
register port has not acknowledged when the synchronized ``rst_n`` reaches
it waits and is done once afterwards, and ``reg_ack`` rises only when the
``clk`` side has completed it.

Each path between the two clocks starts at a register that holds its value
while the handshake level crosses. The constraints bound each such path to
one ``clk`` period (690 ps) and drop its hold check, which keeps the held
data at least a cycle ahead of the two-stage synchronizer.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Distribution
   * - ``clk``
     - 690 ps
     - one tree from the north band down the slice column, with the slices
       as hardened sinks whose insertion delay comes from their timing
       views, and the macros on an earlier tap inside each slice
   * - ``reg_clk``
     - 10 ns
     - register-port logic in the north band only
   * - both, ``shift``
     - 10 ns
     - the scan clock on both clock pins

Clock gates are the kit's ICG cells behind ``zs_clock_gate``, one per
enabled register group.

The slices' registers come about 275 ps after their clock pins at SS, and
the top's tree balances its own registers with them, so the top's registers
sit about 620 ps after the clock port. Port budgets count from the mean of
those arrivals, and a port path has no clock path in common with the
outside, so the 5% derates cost it about 60 ps. That is why the register
behind ``flush_ready`` has only a few flops to reach, and why the output
stream's data comes from two output slots with a registered select.

Resets
~~~~~~

The scan flops of ASAP7 have no asynchronous reset. Each reset pin therefore
goes through a ``zs_reset_sync`` in its domain, built from the kit's non-scan
flop with asynchronous reset. It asserts with the pin and releases two edges
after it. Its output is distributed as a synchronous reset through two
register stages (a root and one per region). The slices get a registered
synchronous reset from the top.

The synchronizer's output falls at a time unrelated to the clock. Registers
that read it as data can each see the fall at a different edge, or go
metastable, and a register that the same reset does not clear afterwards
keeps that state. In its own domain the ``rst_n`` pin itself gates the
ports' ``qinK_ready``, ``load_ready``, ``passK_valid`` and ``flush_valid``,
so that they fall with it, and the port buffers take a beat only when the
gated ready shows it. The root register samples the synchronizer's output as
the first stage of the distribution. Every other register there is cleared by
the distributed reset two or three edges later, which wipes whatever it
took at the edge of the fall. The other domain is not reset by it, so each
reset reaches that domain through a plain two-stage ``zs_sync``, and every
decision there on the other side's reset reads that one synchronized level.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - every ``clk``-domain pipeline, skid buffer and flush buffer, the tile
       sequencer (back to tile 0, then both banks cleared), the draw-state
       table, ``FLUSH_WRITTEN``, both halves of the crossing
     - the staged first word, the SRAM contents other than the flags
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port, the staged first word,
       both halves of the crossing
     - every ``clk``-domain pipeline, the tiles, the draw-state table and
       ``FLUSH_WRITTEN``

*Interface of the depth-stencil unit* (section Resets) gives both resets
the same minimum length of 40 ns. Each reset synchronizer asserts with its
pin, and its output stays asserted until two edges after release, so the
pipelines and the bank clear need no minimum length. The length is set by
the crossing. The ``reg_clk`` side must see ``rst_n`` through its
synchronizer, which takes two edges and a third when the pin falls just
before one. It then withdraws a pending request, up to four periods (40 ns)
after the fall, and the same edge clears its synchronizers of the ``clk``
side's levels. A 40 ns reset lets the ``clk`` side leave reset about 43 ns
after the fall, which can come before that withdrawal. So after either reset
the ``clk`` side takes a request only once it has seen the request low, and
a request still up from before is not done twice. ``reg_rst_n`` gets the
same minimum. Its far side runs on ``clk`` and acts within a few cycles, so
40 ns is ample there.

After ``rst_n`` releases, the ports stay not ready until both banks are
cleared. The release takes 2 cycles in the synchronizer and 2 in the
distribution, and the clear takes 128 cycles, so the ports are ready about
135 cycles after release, well within the interface's limit. A quad
presented in the first cycle after release simply waits for ready. A
register access in the first ``reg_clk`` cycle after ``reg_rst_n`` releases
is taken as any other. One that arrives just after ``rst_n`` releases waits
for the synchronized ``clk`` level and is then done once.

Scan and test mode
~~~~~~~~~~~~~~~~~~

Scan is full, with muxed-D scan flops, one clock domain a chain. A slice has
four chains of about 1,200 flops. At the top, chains 0 to 3 run through the
slice column from ``u_slice0`` to ``u_slice7`` (about 9,600 flops each),
chain 4 holds the top's ``clk`` flops (about 20,900) and chain 5 its
``reg_clk`` flops (138). At 10 ns a full shift of the longest chain takes
about 210 us. The reset synchronizer flops have no scan version and stay
off the chains. After the top's clock tree is built, its chains are linked
again in the order of the tree's leaf nets, so that neighbours in a chain
share a clock branch and the scan inputs need few hold delay cells. The
links between slices are timed in ``shift`` only. In ``func`` they capture
nothing, since ``scan_en`` is low and a slice's ``scan_in`` reaches only the
scan input of its chain's first flop.

``test_mode`` holds every clock gate open, passes the reset pins around
their synchronizers and keeps the macro write enables low. Shift leaves the
flops in arbitrary states, so a core reset must follow scan before
functional traffic. A register-port reset must also come before the first
register access, because the staged first word survives the core reset.

Floorplan
---------

Slice
~~~~~

The slice is a wide, low rectangle of about 270 x 55 um. Its 18 macros
(8.36 x 28 um each, pins on one long edge on M4) stand in one row at
mid-height as nine pairs, in column order from west to east, with the flag
pair in the middle. In each pair the bank 0 macro is mirrored (MY) and
placed to the west, and the bank 1 macro is in R0, so both pin edges face a
shared channel. That channel holds the two columns' lanes, the bank select
and the macro input registers, which keeps the forwarding loop and the read
path local. The west end holds the input registers, the rotation and the
hazard logic, and the east end holds the pass mask and flush output
registers.

About 600 bits run west to east at the west end of the macro row: the
quad's depths and control (about 465 bits) and the 128-bit load with its
control. They drop off column by column while the 128-bit flush grows
towards the east. Over a macro only M6 is free for horizontal wires, and
above and below the row M4 and M6 are. The height is chosen so that these
600 bits take about half the usable tracks.

.. list-table:: Slice size
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Horizontal tracks over the macro row (M6, 28 um / 0.064 um)
     - 437
   * - Above and below (M4 and M6, 27 um x (1/0.048 + 1/0.064) per um)
     - 984
   * - Tracks at 55 um, before straps and routing reserve
     - about 1,420
   * - Usable after the M6 straps and the router's reserve
     - about 1,200
   * - West-to-east bits at the west end
     - about 600 (50%)
   * - Standard cells plus macros (5,000 + 18 x 234 um2)
     - 9,210 um2
   * - Core at 62% utilization
     - 14,860 um2
   * - Width at 55 um height
     - about 270 um
   * - Macro row (18 x 8.36 um)
     - 150 um

The 120 um of row width that the macros leave hold the nine pair channels,
the gaps between pairs and the two ends. A slice's inputs (about 660 pins)
are on its west edge and its outputs (about 170) on its east edge, on M4
and M6. A global route of the slice floorplan with macros and pins placed
checks the track estimate before the RTL is frozen.

Top
~~~

The eight slices stand in one column, ``u_slice0`` at the north and
``u_slice7`` at the south, all in R0, so each slice has its inputs on the
west and its outputs on the east. A west strip holds the input ports, the
issue logic, the feed registers and the load distribution. An east strip
holds the capture registers, the merge, the flush assembly and the output
registers. A north band holds the register port, the draw-state table, the
tile sequencer and the reset and test control. The channels between slices
are plain.

We use one column because no top signal can cross a slice from west to
east. A slice uses M1 to M6, so the only free signal layer above it is M7,
which is vertical, and M8 and M9 carry power. A second column would need
about 3,000 bits through channels of at most 12 um.

Any port can feed any slice, so the west strip carries four quad buses of
about 460 bits (after the draw-state lookup) and the 512-bit load bus from
north to south, about 2,360 wires. Its vertical tracks are M3 (0.036 um
pitch), M5 (0.048 um) and M7 (0.064 um), 64 tracks per um together. We keep
these wires under half of the tracks, since the strip's cells and the
M7 straps need the rest, so the strip must be at least 2,360 / 32 = 74 um
wide, and we plan 80 um (46%). The east strip carries the flush quarters and
the slices' results, well under a thousand wires. It also holds the flush
FIFO of 13 beats of 512 bits (about 6,700 flops), which keeps the flush stream
at a beat a cycle across the round trip to the slices. At 30 um its edge along
the slices' outputs overflowed the global route by about a third, so it is
60 um wide.

The slices stand on a grid of 0.192 um, a multiple of the M4 and M6 track
pitches, because their pins lie on their own tracks and must meet the top's.
The 512 flush data pins, ``flush_valid`` and ``flush_ready`` stand 0.45 um
apart at mid-height of the east edge, so that ``flush_ready`` reaches the
525 flops of the output register over about 230 um. The pass-mask pins
share the rest of the edge.

.. list-table:: Top size, from the measured slice
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Slice (measured)
     - 219.94 x 56.16 um
   * - Slice column (8 x 56.16 um + 7 channels x 10.848 um)
     - 525.22 um
   * - North band
     - 32.53 um
   * - Die height, with 1.08 um margins
     - 559.98 um
   * - Die width (559.98 / 1.3, on the site grid)
     - 430.76 um
   * - West strip + slice + east strip (148.18 + 219.94 + 60.48)
     - 428.60 um
   * - Die area
     - 0.241 mm2

The height follows from the slice column and the width from the required
aspect of 1.3. Because the measured slice is 50 um narrower than planned,
the west strip is wider than its wires need (about 80 um). The strips'
cells fill only a small part of them. This outline is fixed at RTL freeze.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 45 25 15

   * - Level
     - Grid
     - Supply
     - Static drop
   * - ``zs_slice``
     - M1 and M2 rails along the rows, M5 and M6 straps. The M5 straps
       cross the macros' M4 supply bars.
     - pins on M6
     - 0.5%
   * - ``zs_top``
     - M1 and M2 rails in the strips and band, M7 straps over the slices
       onto their M6 pins, M8 and M9 mesh
     - points on M9, one per bump
     - 2.5%

The 3% static drop allowed for the unit is shared between the levels,
because their drops add. The top takes 2.5% since its drop dominates. The
unit's power density is estimated at about 2.8 W/mm2, which is about
0.67 W over the die, and each macro counts 1.5 mW at full rate (216 mW for
all 144). The top's grid is fed at points on M9 that stand for the chip's
bumps, on a 40 um pitch, each spread over its pad. A pitch of 50 um with
point feeds was estimated at 3.4% to 4.7% for the top alone. The bump
pitch is an integration assumption, stated in *Integration notes*. The
static drop is checked at both levels with the power of the workload run.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - One slice
     - Top logic
     - Unit
   * - Flip-flops
     - about 7,000
     - about 14,000
     - about 70,000
   * - Placed cells, with hold and repair buffers
     - about 32,000
     - about 44,000
     - about 300,000
   * - Standard-cell area
     - about 5,000 um2
     - about 7,500 um2
     - about 47,500 um2
   * - Macros
     - 18 (234 um2 each)
     - none
     - 144
   * - Outline
     - about 270 x 55 um
     - about 430 x 560 um
     -

These are estimates at 16 lanes. The synthesis and placement runs replace
them.

Threshold voltages
------------------

RVT and LVT cells may be used without limit. SLVT cells may make up at most
35% of the cells of each level, counted on the routed netlist. We expect
SLVT mainly in the forwarding loop and the cycle 7 read path.

Verification
------------

A reference model in SystemVerilog comes first, and the self-checking
top-level testbench compares the unit against it. The order of updates at
one position and the tile-buffer protocol are the unit's main job, so both
are model-checked in Murphi before their RTL (``make model``). One model
covers tile sequencing with four ports, two banks, load and flush. The
other covers the slice pipeline cycle by cycle with its forwarding. Both
pass, as *Protocol models* records.

The workload run of the testbench reports four figures. ``quads_per_cycle``
is taken over a steady window with all four ports busy and no slice
conflict. ``max_latency_cycles`` covers every uncontended quad, counted as
in *Interface of the depth-stencil unit* (section Order and results).
``same_position_gap_cycles`` is the gap between the pass masks of
back-to-back quads at one position. ``tile_swap_stall_cycles`` counts the
cycles any port waits at a marker for its next bank, over loaded and flushed
tiles of 2,304 spread quads. The runs that cover each finding of the design
review are listed in *Design review*.

Sign-off targets
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Value
   * - Core clock
     - 690 ps (1.45 GHz) at SS, 0.63 V, 100 C, hold also at FF
   * - Register clock and scan shift
     - 10 ns, ``reg_clk`` asynchronous to ``clk``
   * - Clock uncertainty
     - setup 20 ps, hold 8 ps
   * - On-chip variation
     - 5% derate, early and late, 10% on the macros' typical-only view
   * - Modes
     - ``func`` and ``shift``, full scan and clock gating throughout
   * - Quad ports and their ready
     - 280 ps outside the unit
   * - Load and flush streams and their ready
     - 345 ps outside the unit
   * - Pass masks
     - 310 ps outside the unit
   * - Register port
     - 50% of the ``reg_clk`` period
   * - Timed ports in ``shift``
     - 50% of the shift period
   * - Outside driver and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - Edges
     - quads and load west, pass masks and flush east, register port north,
       each slice west in and east out
   * - Outline
     - top 1.3 times as tall as wide, slice at 62% starting utilization,
       channels at most 12 um
   * - Layers
     - slice M1 to M6, top M1 to M7, M8 and M9 for power
   * - Threshold voltages
     - SLVT at most 35% of cells
   * - Static drop
     - 0.5% in the slice, 2.5% in the top
   * - Macros
     - 144 ``fakeregfile_64x64``, no ``fakeregfile_128x64`` in any netlist,
       DEF or GDS
   * - Workload figures
     - ``quads_per_cycle`` at least 4, ``max_latency_cycles`` at most 14,
       ``same_position_gap_cycles`` at most 1, ``tile_swap_stall_cycles`` 0
