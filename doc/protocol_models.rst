Protocol models
===============

The order of updates at one position and the tile-buffer protocol are the
main job of the unit, so we check both in Murphi before their RTL. The tile
model (``model/murphi/zs_tile.m``) holds the messages between the quad ports,
the issue logic, the two banks and the load and flush streams. The pipeline
model (``model/murphi/zs_slice_pipe.m``) runs the slice cycle by cycle with
its forwarding, bank select, clear substitution and the load, flush and clear
ports. Both are shrunk to the smallest size at which requests still collide.

``make model`` generates each verifier with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads and a limit of five minutes.
A run fails on any error, a deadlock, a missing Rumur, a time-out or a log
without the verifier's "No error found". Each model runs twice, as written
and with two constants changed, so that every run stays well inside the
limit. The Debian package ``rumur`` provides the tool, and scratch files go
to ``build/murphi``.

.. list-table:: Runs (Rumur 2025.02.02, four threads)
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``zs_tile``
     - three quads in flight, every marker flushes and loads
     - 4,973,281
     - 74 s
   * - ``zs_tile_commands``
     - one quad in flight, every marker command
     - 7,731,535
     - 92 s
   * - ``zs_slice_pipe``
     - four quads in flight, no load, flush or clear
     - 5,332,922
     - 112 s
   * - ``zs_slice_pipe_streams``
     - one quad, one flush request and one setup transfer in flight
     - 3,565,876
     - 45 s

All four runs pass. With generation and compilation the target takes about
seven minutes. Times are from one run on a busy build machine
and vary with its load.

Tile model
----------

Four ports accept quads and markers. Each port has a two-entry skid buffer,
and every quad carries its tile number. Port 0's marker for tile N stores the
flush flag of N and the setup of N+2 (load, or clear with a new clear value)
with the bank of N. A quad issues from the head of its port only when no
older quad for the same slice is held in any skid buffer, where older means
an earlier tile, or the same tile and earlier acceptance. The model accepts
one beat at a time, and quads that the unit accepts at one edge in port
order are one of its interleavings. Issued quads write back in issue order,
because the slice latency is fixed. A port accepts nothing after a marker
whose next bank is not set up.

A bank goes through four states. It is ready once set up for its tile,
active once a port has sent a beat of that tile, draining once every port
has passed the tile's marker, and then in its pass once no beat of the tile
is held or in flight. The pass flushes the positions in order when the tile
is marked, and loads or clears each position only after its flush request
has gone to the slice. A clear pass then sets the new clear value, but only
once no flush request of that bank is left in the slice. One pass runs at a
time, in tile order. After reset both banks are cleared by the same pass
before any port is ready, and their flags start unknown.

The model checks the following:

* Ownership. A held or in-flight quad always belongs to the tile that its
  bank is set up for, and its bank is active or draining. So no quad touches
  a bank in its pass, and a bank is set up for tile N+2 only after every
  tile N quad has written back.
* Data. Every quad sees the value left by the quads accepted before it at
  its position, or the loaded or cleared value of its tile. Every flushed
  sample equals the last write of its tile, with the right written bit.
  Reading an unknown flag is an error.
* Order. Quads at one position take effect in tile, acceptance and port
  order. Pass masks of one port leave in acceptance order. Flush beats come
  in tile then position order, and load beats are taken in the same order.
* Messages. A second command for a bank that still holds one, a load beat of
  another tile or position, a flush beat of a tile not marked for flush and
  a pass without a command are errors.
* Deadlock. The verifier reports a state in which no rule can fire. The
  ports can always send markers, so a unit that cannot recover ends in such
  a state. This covers one port lagging while the others wait at their next
  marker.

The model leaves out the following:

* It has two quad positions, one in each of two slices, instead of 512.
* Quads come on ports 0 and 1 only. Ports 2 and 3 carry markers, which
  is enough for every lag between ports.
* Quads at position 1 cover no sample. They take part in the issue order
  and leave the data alone.
* At most three quads are held or in flight, and at most two are between
  issue and write-back. The run with every command allows one quad.
* In the first run every marker asks for flush and load. The second run
  takes all four commands.
* Markers do not take a skid buffer entry. In the RTL they do, which only
  adds back-pressure.
* One flush beat is outstanding at a time, either in the slice or waiting
  for ``flush_ready``.
* Draw state, the register port and resets after the first are not modeled.
* Tile numbers are kept relative to the oldest tile still to pass, and the
  banks are swapped with them after each pass. This is a symmetry of the
  unit and makes the state space four times smaller.

Pipeline model
--------------

The model follows one column of one slice with 1-bit sample values. A quad
presented in cycle P moves through the registers below, and an update inverts
the sample, so every lost or reordered update is visible.

.. list-table:: Quad stages
   :header-rows: 1

   * - Cycle
     - Register holding the quad
     - Work in the cycle
   * - P+1
     - input
     - hazard compare against the quads in the next three registers
   * - P+2
     - address
     - SRAM read, latched at the end of the cycle
   * - P+3
     - read
     - bank select and clear substitution
   * - P+4
     - data
     - forward select, test and update (the forwarding loop)
   * - P+5
     - result
     - SRAM write, landing at the end of the cycle
   * - P+6
     - pass mask
     - pass mask at the slice outputs
   * - P+7
     - held
     - result kept for the third forwarding source

The hazard compare matches on bank and index. A quad one cycle ahead gives
its result register, two cycles ahead the pass mask register and three
cycles ahead the held register, and the newest match wins. The choice is
registered with the quad. A quad four or more cycles ahead has written the
SRAM before the read.

A flush request presented in cycle F reads the SRAM at the end of F+2, takes
the clear value in F+3 and leaves in F+5. A load transfer or a flag clear
presented in cycle L writes at the end of L+2, and a new clear value also
takes effect then. A read and a write of one address at one edge return the
old data. Each bank has one read port and one write port.

The environment plays the top. It sends quads only to a bank in quad mode
and load, flush and clear traffic only to the one bank being set up. A bank
leaves quad mode once its last quad has written the SRAM, and may return to
it at any time. The clear value changes only when no quad or flush request
of that bank is in the slice.

The model checks that every quad sees exactly the result of all earlier
quads at its bank and index, and that every flush request returns the data
and written bit that its position held when it was presented, before a load
or clear of the same cycle or later. Two reads or two writes of one bank at
one edge are errors.

The model leaves out the following:

* It has one column and one sample, so rotation, quarters and the 16 lanes
  are not modeled. The sample test is reduced to "update or keep".
* Quads go to index 0 of both banks and index 1 of bank 0. Load, flush and
  clear use index 0.
* At most four quads are between the input and result registers, which is
  the fewest for a quad with all three forwarding sources. The streams run
  allows one quad, one flush request and one load or tile command in flight.
* ``rst_n`` and the reset clear are not modeled. The model starts from two
  cleared banks with any clear values.

What we decided
---------------

* A port's ready register must take a marker accepted in the same cycle into
  account, so no beat of tile N+2 is ever accepted before its bank is set
  up. Otherwise the beat taken in the cycle after the marker would wait in
  the skid buffer, and the issue logic would need a bank check of its own.
* The command of marker N is stored with the bank of tile N when port 0
  accepts the marker and is used when that bank's pass starts.
* One pass runs at a time, in tile order. The next pass starts only once
  the flush requests of the previous one have left the slice.
* A clear pass writes the new clear value last, after its last flush
  request has left the slice. This costs about five cycles a tile and is
  hidden by the next tile.
* A bank is ready once its last load transfer or clear has been presented.
  The pipeline model shows that a quad presented in the next cycle sees the
  new data, because the write lands before the quad's read.
* A quad that updates nothing does not write the SRAM but stays a
  forwarding source, since its result register holds the value it saw.
* Load and clear writes take two registers in the slice, so that they land
  on the same edge as the read of a flush request of the same cycle.

What the models found
---------------------

The design as described passes. To show that each rule carries weight, we
removed one at a time on a copy of a model. Every copy but one fails within
a few seconds, and the trace of each failure is a case for the testbench
below.

.. list-table:: Models with one rule removed
   :header-rows: 1

   * - Rule removed
     - Check that fails
     - States explored
   * - ready drop after a marker
     - a held quad does not own its bank
     - 153
   * - issue check of every skid buffer entry (heads only)
     - a quad takes effect ahead of an older one at its position
     - 770
   * - passes in tile order
     - load beat of another tile
     - 60,319
   * - clear value waits for flush requests
     - flushed sample differs from the last write
     - 57,237
   * - load of a position after its flush request
     - flushed sample differs from the last write
     - 27,042
   * - third forwarding source
     - quad sees a value other than the earlier quads' result
     - 367,481
   * - bank in the hazard compare
     - quad sees a value other than the earlier quads' result
     - 36,773
   * - newest source wins (oldest taken)
     - quad sees a value other than the earlier quads' result
     - 128,922
   * - load write two edges after the transfer (one edge)
     - flush returns the loaded data
     - 28,179
   * - ready drop, replaced by a bank check at issue, with issue in
       acceptance order and the data checks off
     - deadlock
     - 70,980
   * - tile before acceptance in the issue order
     - none, the model passes
     - 5,232,121

The last line is a finding. With the ready drop in place, ordering by
acceptance alone is also correct, because no quad of a later tile waits in
front of an earlier one. We keep the tile first, because it lets an older
tile drain ahead of the next one and so starts the swap sooner.

Without the ready drop, port 0 can also run two markers ahead and overwrite
the stored command of a bank whose pass has not started. The ready drop
therefore also keeps one command register a bank enough.

Quads held in the skid buffers never span more than two tiles (an invariant
of the tile model), so the issue logic only has to tell tile N from N+1 when
it compares tile numbers.

Cases for the testbench
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Lagging port
     - Port 1 holds a tile N quad. Port 0 sends the markers of N and N+1
       and then a quad.
     - ``qin0_ready`` is low from the second marker until tile N+2's buffer
       is ready. Every pass mask arrives.
   * - Order across ports
     - Port 1 sends a quad for slice A, then a quad at position P of slice
       B. Port 2 sends a quad at P in the next cycle (``LESS``, depths 0.3
       then 0.5).
     - Port 1's quad at P takes effect first (masks ``FFFF`` then
       ``0000``).
   * - Empty tile behind a busy one
     - Tile N has quads in flight when its markers arrive. Tile N+1 is
       empty. Both are flushed and loaded.
     - All flush beats of N come before those of N+1, and the load beats of
       N+2 are taken before those of N+3.
   * - Clear value after a flush
     - Tile N is flushed and its setup is a clear with another value. The
       last positions of N are never written.
     - Those flush beats carry tile N's clear value.
   * - Flush with an early load stream
     - Tile N is flushed and loaded, with ``load_valid`` high throughout.
     - Every flush beat carries tile N's data, none the loaded data.
   * - Third forwarding source
     - An updating quad, two idle cycles, then a quad at the same position.
     - The second quad sees the first one's update.
   * - Same index in both buffers
     - Quads at the same slice-local index of tiles N and N+1 on
       consecutive cycles, with different clear values.
     - Each quad sees its own tile's clear value.
   * - Newest source
     - Three quads at one position on consecutive cycles, the middle one
       updating.
     - The third quad sees the middle one's update.
   * - Flush and load in one cycle
     - A flush request and a load transfer of the same samples presented
       together at a slice.
     - The flush returns the data from before the load.
