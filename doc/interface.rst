Interface of the depth-stencil unit
===================================

``zs_top`` tests 4x-multisampled quads against the depth and stencil of the
current 64x32-pixel tile and returns a 16-bit pass mask for each quad. This
page gives what is seen at its ports and registers, and the ports of the
hardened slice ``zs_slice``. Every rule that the testbench checks is here.

Conventions
-----------

Every port except the register port is synchronous to the rising edge of
``clk``. A valid/ready transfer takes place at an edge where both are high.
A sender keeps valid and its data steady until the transfer. Sample ``s`` of
a quad (0 to 15) is bit ``s`` of a coverage or pass mask, bits
``24*s+23:24*s`` of a depth field and bits ``32*s+31:32*s`` of a tile beat.
A tile beat carries D24S8 samples, depth in bits 23:0 and stencil in bits
31:24 of each 32-bit word.

Quad position ``pos`` is ``{qy[3:0], qx[4:0]}``, so a tile has 32 x 16 quad
positions, numbered 0 to 511 in that order.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.45 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - held high during scan; low in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chains 0 to 3 run through the slice column, 4 is the top's ``clk``
       chain, 5 its ``reg_clk`` chain
   * - ``qinK_valid``, ``qinK_ready``
     - in, out
     - 1
     - quad port K (0 to 3)
   * - ``qinK_depth``
     - in
     - 384
     - 16 sample depths
   * - ``qinK_cover``
     - in
     - 16
     - sample coverage
   * - ``qinK_pos``
     - in
     - 9
     - quad position
   * - ``qinK_draw``
     - in
     - 4
     - draw-state entry
   * - ``qinK_mark``
     - in
     - 1
     - the beat is a tile marker, not a quad
   * - ``load_valid``, ``load_ready``, ``load_data``
     - in, out, in
     - 1, 1, 512
     - tile load stream, one quad position a beat
   * - ``passK_valid``
     - out
     - 1
     - pass mask K is valid for this cycle; there is no ready
   * - ``passK_mask``
     - out
     - 16
     - covered samples that passed both tests
   * - ``passK_tag``
     - out
     - 13
     - ``{pos, draw}`` of the quad, as received
   * - ``flush_valid``, ``flush_ready``, ``flush_data``
     - out, in, out
     - 1, 1, 512
     - tile flush stream, one quad position a beat
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - register request, on ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data, on ``reg_clk``

Quads
-----

A beat accepted on ``qinK`` with ``qinK_mark`` low is a quad. Each covered
sample ``s`` is tested against the stored sample ``s`` at position
``qinK_pos`` of the current tile under draw-state entry ``qinK_draw``:

#. Stencil test. With the stencil test disabled it passes. Otherwise it
   compares ``ref & read_mask`` with ``stored_stencil & read_mask`` under
   the stencil function, with the reference value on the left (``LESS``
   passes when the masked reference is less than the masked stored value).
#. Depth test. With the depth test disabled it passes. Otherwise it compares
   the quad's depth with the stored depth under the depth function, the
   incoming depth on the left (``LESS`` passes when the incoming depth is
   less). Depths are unsigned.
#. The pass mask bit is set when the sample is covered and both tests pass.
#. With the stencil test enabled, the stencil operation is ``sfail_op`` when
   the stencil test fails, ``zfail_op`` when it passes and the depth test
   fails, and ``zpass_op`` otherwise. The new stencil is
   ``(old & ~write_mask) | (result & write_mask)``. With the stencil test
   disabled the stencil is left alone.
#. The incoming depth is written when the sample is covered, both tests pass
   and depth writes are enabled.

An uncovered sample is never changed. A covered sample is *updated* when its
depth is written, or when the stencil test is enabled, the chosen operation
is not ``KEEP`` and the write mask is not zero. An updated sample has its
written bit set (see `Tile buffers`_).

.. list-table:: Compare functions
   :header-rows: 1

   * - Code
     - Function
   * - 0 to 7
     - ``NEVER``, ``LESS``, ``EQUAL``, ``LEQUAL``, ``GREATER``, ``NOTEQUAL``,
       ``GEQUAL``, ``ALWAYS``

.. list-table:: Stencil operations
   :header-rows: 1

   * - Code
     - Operation
   * - 0 to 7
     - ``KEEP``, ``ZERO``, ``REPLACE`` (the reference value), ``INCR``
       (saturating at 255), ``DECR`` (saturating at 0), ``INVERT``,
       ``INCR_WRAP``, ``DECR_WRAP``

Order and results
~~~~~~~~~~~~~~~~~

Quads at one position of one tile take effect in acceptance order. Quads
accepted at the same edge on several ports take effect in port order, port 0
first. A quad sees the result of every quad at its position that takes
effect before it, however close they are.

Pass masks leave on ``passK`` in the order in which ``qinK`` accepted the
quads, each for one cycle with its tag. A quad gets its pass mask at the
edge at which ``passK_valid`` is sampled high with it, and every count of
cycles to a pass mask ends at that edge.

A quad is older than another when it belongs to an earlier tile, or to the
same tile and was accepted at an earlier edge, or at the same edge on a
lower port. A quad accepted at edge ``a`` is *uncontended* when no older
quad of its own port, and no older quad of another port for the same slice,
gets its pass mask after edge ``a + 10`` and before the quad's own. An
uncontended quad gets its pass mask at most 14 cycles after the edge at
which it was accepted. Two uncontended quads accepted back to back on one
port at one position leave one cycle apart.

A contended quad waits only for older quads, and the oldest waiting quad
always goes on, so every quad gets its pass mask. How long it waits is
otherwise free.

Ports keep up four quads a cycle when each cycle's quads go to different
slices. A quad at ``(qx, qy)`` belongs to slice ``{qy[0], qx[1:0]}``.

``qinK_ready`` comes from a register, gated by ``rst_n`` as given under
Resets. It is low during and after reset until
both tile buffers are cleared, while the port's buffer is full, and from the
acceptance of a marker until the buffer of the next tile is ready.

Tiles
-----

Tile markers
~~~~~~~~~~~~

A beat with ``qinK_mark`` high ends the current tile N on port K. Every port
carries every marker, in the same order, and the ports may reach it at
different times. A port that has passed marker N takes quads of tile N+1
while other ports still take quads of tile N. The command fields are read
from port 0's marker alone:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``qin0_cover[0]``
     - tile N is flushed once its quads are done
   * - ``qin0_cover[1]``
     - tile N+2 is loaded (1) or cleared (0)
   * - ``qin0_depth[31:0]``
     - clear value of tile N+2, D24S8

The other fields of a marker are ignored. A marker produces no pass mask.
A tile may be empty. After ``rst_n``, tiles 0 and 1 start cleared to
``0x00FFFFFF`` (depth ``0xFFFFFF``, stencil 0), so a stream whose first
tile must be loaded begins with two empty tiles.

Tile buffers
~~~~~~~~~~~~

Tile N uses buffer N mod 2. Each stored sample has a valid bit and a written
bit. A cleared sample has both bits clear and reads as its tile's clear
value, in the tests and in the flush stream. A loaded sample is valid and
not written. An updated sample is valid and written.

Once the last quad of tile N on every port is done, buffer N mod 2 is
flushed if tile N was marked so, and set up for tile N+2. A tile of at least
2,304 quads, spread four a cycle over different slices, hides this swap, so
no port waits at its marker. A smaller tile may make ports wait.

Load and flush streams
~~~~~~~~~~~~~~~~~~~~~~

A flushed tile gives 512 beats on ``flush_data``, positions 0 to 511 in
order, each sample holding its stored value or the tile's clear value where
it is not valid. Tiles flush in tile order. ``flush_valid`` stays high with
the same data until ``flush_ready`` takes the beat.

A loaded tile takes 512 beats from ``load_data``, positions 0 to 511 in
order, in tile order. ``load_ready`` is high only while the unit takes load
beats. Load beats may come with gaps, which delay the tile.

The flush of tile N never waits for the load beats of tile N+2 in its
buffer, and a load beat is taken only once that flush has reached its
position. The flush of tile N+1 starts only after the last load beat of
tile N+2 has been taken. A load producer may therefore wait for the flush
beats of the tile whose buffer it loads, but not for later ones, and a
flush consumer must not wait for load beats.

Draw state and registers
------------------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady,
the unit raises ``reg_ack`` once the access is done (with ``reg_rdata``
valid for a read while ``reg_ack`` is high), the requester drops
``reg_req``, and the unit drops ``reg_ack``. A new request may start once
``reg_ack`` is low. At the rated clocks and outside resets, ``reg_ack``
rises at the fifth rising edge of ``reg_clk`` after ``reg_req`` rises, and
falls at the first edge at which ``reg_req`` is low.

.. list-table:: Register map (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``2*e``
     - ``DRAW[e].STENCIL``
     - R/W
     - first word of entry e (0 to 15)
   * - ``2*e+1``
     - ``DRAW[e].DEPTH``
     - R/W
     - last word of entry e
   * - ``0x20``
     - ``STATUS``
     - R
     - bit 0: both tile buffers cleared after ``rst_n``; bit 1: a first word
       is staged; bits 5:2: entry of the staged word, zero when none is
       staged
   * - ``0x21``
     - ``FLUSH_WRITTEN``
     - R
     - number of written samples in the most recent tile whose last flush
       beat has been taken (0 to 8,192)

Other addresses read as zero, and writes to them, to ``STATUS`` and to
``FLUSH_WRITTEN`` are ignored. Unused bits read as zero.

.. list-table:: Draw-state words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``STENCIL``
     - 7:0, 15:8, 23:16
     - stencil reference, read mask, write mask
   * - ``STENCIL``
     - 26:24, 27
     - stencil function, stencil test enable
   * - ``DEPTH``
     - 2:0, 3, 4
     - depth function, depth test enable, depth write enable
   * - ``DEPTH``
     - 7:5, 10:8, 13:11
     - ``sfail_op``, ``zfail_op``, ``zpass_op``

Entry updates
~~~~~~~~~~~~~

A write of a ``STENCIL`` word is staged with its entry number, and the entry
does not change. A write of a ``DEPTH`` word changes the whole entry at once:
it takes the staged word if one is staged for the same entry, and otherwise
keeps its own ``STENCIL`` word. The staged word is then dropped. There is
one staging register, so a ``STENCIL`` write replaces any staged word, and a
``DEPTH`` write to another entry leaves it staged. Reads return the entry as it stands,
never the staged word. ``rst_n`` clears every entry to zero (both tests off,
no writes) and keeps the staged word. ``reg_rst_n`` drops the staged word
and keeps the entries.

Each quad uses one whole entry, as it stood before or after any write. A
quad accepted after ``reg_ack`` has risen for a write sees that write. For a
quad accepted earlier whose pass mask has not yet left, the order against
the write is free.

Resets
------

Each reset is asserted asynchronously and released on its own clock. Hold
each low for at least 40 ns with both clocks running.

``rst_n`` alone empties every buffer and pipeline of the ``clk`` domain,
drops every quad whose pass mask has not left, abandons any flush beat not
yet taken, and returns to tile 0 with tiles 0 and 1 to be cleared. Entries
and ``FLUSH_WRITTEN`` are cleared.

``qinK_ready``, ``load_ready``, ``passK_valid`` and ``flush_valid`` are
gated by ``rst_n`` itself and fall with it, without waiting for an edge of
``clk``. Each falls at its pin within one ``clk`` period less its output
budget after ``rst_n`` falls (410 ps for ``qinK_ready``, 380 ps for
``passK_valid`` and 345 ps for ``load_ready`` and ``flush_valid``). So the
logic outside sees all four low at every rising edge of ``clk`` that comes
690 ps or more after the fall, and no quad or load beat is taken and no
pass mask or flush beat is shown there. At an earlier edge each of them may
still show its value from before the fall. A quad or load beat taken there
is dropped with the rest, and a pass mask or flush beat shown there has
left. All four stay low until the clear of both buffers has
finished, which is at most 200 ``clk`` cycles after ``rst_n`` rises.

The register port sees ``rst_n`` through a two-stage synchronizer on
``reg_clk``. So ``reg_ack`` can still rise at the first or second rising
edge of ``reg_clk`` after ``rst_n`` falls, or at the third when the fall
comes just before an edge. Such an access was done before the reset: a
write it made is cleared with the entries, and a read returns the entry as
it was. Every other access that is under way when ``rst_n`` falls, or that
starts during the reset, waits and is done exactly once after the ``clk``
side has left reset.

``reg_rst_n`` alone returns the register port to idle and drops the staged
word, and ``reg_ack``, if high, falls at the first or second rising edge of
``reg_clk`` after ``reg_rst_n`` falls. An access in progress when
``reg_rst_n`` falls is done whole or not at all, and a request still high
after the release is taken as a new access. The ``clk`` domain keeps
running quads and tiles.

After either reset, an access or a quad presented in the first cycle after
the release is handled as any other.

Test mode
---------

With ``test_mode`` high every clock gate is open, the reset synchronizers
pass the reset pins straight through, and no tile buffer is written. Both
``rst_n`` and ``reg_rst_n`` must follow scan operation before functional
traffic, because scan leaves every register, the staged word included, at
an arbitrary value.

Slice ports
-----------

``zs_slice`` is hardened once and placed eight times. Its quad, load, flush
and tile inputs are registered at its west edge, and its pass and flush
outputs leave from registers at its east edge. ``rst_n`` is synchronous at
the slice. Its latencies are counted as at the top, from the edge at which
the slice takes an input to the edge at which its output is sampled high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four chains
   * - ``quad_valid``, ``quad_bank``, ``quad_index``
     - in
     - 1, 1, 6
     - quad, its buffer and its slice-local position
   * - ``quad_cover``, ``quad_depth``
     - in
     - 16, 384
     - coverage and depths in sample order
   * - ``quad_state``
     - in
     - 42
     - the draw-state entry, fields as in ``zs_pkg``
   * - ``quad_tag``
     - in
     - 15
     - returned unchanged with the pass mask
   * - ``pass_valid``, ``pass_mask``, ``pass_tag``
     - out
     - 1, 16, 15
     - result, 6 cycles after the quad
   * - ``load_valid``, ``load_bank``, ``load_index``, ``load_quarter``,
       ``load_data``
     - in
     - 1, 1, 6, 2, 128
     - samples ``4q`` to ``4q+3`` of a position to be loaded
   * - ``flush_req_valid``, ``flush_req_bank``, ``flush_req_index``,
       ``flush_req_quarter``
     - in
     - 1, 1, 6, 2
     - read of samples ``4q`` to ``4q+3`` of a position
   * - ``flush_valid``, ``flush_data``, ``flush_written``
     - out
     - 1, 128, 4
     - those samples, 5 cycles after the request, with their written bits
   * - ``tile_valid``, ``tile_op``, ``tile_bank``, ``tile_index``,
       ``tile_value``
     - in
     - 1, 1, 1, 6, 32
     - clear a position's flags (op 0), or set a buffer's clear value
       (op 1)

The slice-local index of position ``(qx, qy)`` is ``{qy[3:1], qx[4:2]}``.
A slice takes at most one quad, one load transfer, one flush request and
one tile command a cycle. Each buffer has one flag write port, so a load
transfer and a clear never go to one buffer in the same cycle. Quads at one position take
effect in the order presented. A load transfer or a clear presented in the
same cycle as, or after, a flush request for the same samples does not
change what that request returns. The top presents no quad to a buffer
that is being loaded, flushed or cleared, presents no flush request, load or
clear to a buffer until four cycles after its last quad, and changes a buffer's clear
value only when no quad or flush request for that buffer is in the slice.
``rst_n`` empties the pipelines and sets both clear values to
``0x00FFFFFF``; it does not clear the stored flags.
