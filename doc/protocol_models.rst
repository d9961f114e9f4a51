Protocol models
===============

The order of updates at one position and the tile-buffer protocol are the
unit's main job, so both are model-checked in Murphi (``make model``, which
needs the Debian package ``rumur``). Each model runs twice, as written and
with two constants changed, so that every run stays within five minutes. A
message that a state does not expect stops the run with an error, and a
state in which no rule can fire is a deadlock.

Tile buffers
------------

``model/murphi/zs_tile.m`` holds four ports, two banks and two positions,
one in each of two slices. Quads come on ports 0 and 1, and ports 2 and 3
carry markers alone, which keeps their quads out of the state space but
keeps every port in the marker protocol. Each port has a two-entry skid
buffer, and quads issue to a slice by tile, then acceptance, then port. A
port drops ready after a marker whose next bank is not set up. Port 0's
marker carries the flush flag of tile N and the setup of tile N+2 (load or
clear, with the clear value). The idle bank is flushed and loaded or
cleared position by position, each position set up only after the flush has
asked for it, and a new clear value waits until no flush request of the bank
is in the slice. Tiles are renumbered after every pass, which keeps the
state space four times smaller.

The model checks that no quad touches a bank that is not set up for its
tile, that a quad sees the last write, load or clear of its position, that
quads take effect and pass masks leave in order, that flushed samples equal
the last write of their tile, that flush and load beats go in tile and
position order, and that nothing deadlocks, also with one port lagging.

Slice pipeline
--------------

``model/murphi/zs_slice_pipe.m`` follows one column of the slice cycle by
cycle at two positions, with both banks: the input register, the hazard
compare and forward select, the SRAM read, bank select and clear
substitution, the test and update into the result register and its held
copies, and the SRAM write at the end of the write stage, where a read on
the same edge returns the old word. Values are one bit. The second run
allows flush requests, load transfers and clears of the idle bank next to
the quads.

It checks that every quad sees exactly the result of the quads before it at
its position, that a flush returns the data that the position held at the
request when a load or clear of the same samples arrives in the same or a
later cycle, and that no quad meets a flush read or a setup write on one
bank on one edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Seconds
   * - ``zs_tile``
     - 4,973,281
     - 26,114,713
     - 72
   * - ``zs_tile_commands`` (every marker command)
     - 7,731,535
     - 38,089,143
     - 90
   * - ``zs_slice_pipe``
     - 5,332,922
     - 24,178,646
     - 106
   * - ``zs_slice_pipe_streams`` (flush, load and clear)
     - 3,565,876
     - 12,087,876
     - 47

Every run passes (``make model`` with four threads). The models leave out
the data width, the lane count, the draw-state table, the register port and
its resets, and positions beyond two.
