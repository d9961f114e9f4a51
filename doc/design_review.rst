Design review
=============

The architecture of the depth-stencil unit was reviewed against the
requirements before any design work. Concrete cases were worked through it
step by step: pin and track counts against the floorplan, timing budgets
across the boundaries and corners, the clock, reset and power plans, and the
unit's hazards. Only faults that could be shown with a failing case were
kept. Rows 1 to 10 come from that review. Rows 11 to 13 come from a second
review of the architecture as changed by the first. The fixes are part of
*Depth-stencil unit specification* and *Interface of the depth-stencil
unit*. No requirement was eased.

Testbench runs are named by their ``test=`` argument. Run records are named
by their file under ``runs/``. The last column says whether the covering
test or run has passed, as recorded under ``runs/``. Where it says "not
run yet", the fix is untested.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The next tile's setup came with the marker that ends the current
       tile, and the bank flushed and then loaded in series. With loaded and
       flushed tiles of 2,048 spread quads every port waited about 520
       cycles at each marker, about 2 quads a cycle instead of 4. Clear-only
       tiles of 1,024 quads gave 3.15.
     - high
     - The marker that ends tile N carries the flush flag of N and the setup
       of N+2. The idle bank flushes and loads in one pass, position ``p``
       loaded once the flush has read it. Tiles 0 and 1 start cleared after
       reset.
     - ``test=workload`` (``tile_swap_stall_cycles``), ``test=tiles``,
       tile model (``make model``)
     - passed (``runs/function.rst``); tile model see *Protocol models*
   * - 2
     - Issue in acceptance order across ports. A head-only check lets a
       younger quad at one position on port 2 pass an older one waiting on
       port 1 (``LESS``, depths 0.3 then 0.5, masks ``FFFF``, ``0000``
       expected, ``FFFF``, ``FFFF`` given). Checking every older quad
       instead deadlocks once port 0 has accepted a tile N+2 quad behind its
       marker and port 1 then accepts a tile N quad for the same slice.
     - high
     - Order by tile sequence (two bits), then acceptance cycle, then port.
       No quad waits for a quad of a later tile. The check covers every
       entry of every skid buffer. A port drops ready after a marker whose
       next bank is not ready.
     - ``test=order`` (both cases, one port lagging two tiles),
       ``test=random``, tile model (``make model``)
     - passed (``runs/function.rst``)
   * - 3
     - The macro's 50 ps input hold (typical-only view, with the 10% derate
       and 8 ps uncertainty on top) against 30 to 47 ps from a flop beside
       the pin at FF. That asks 2 to 5 hold buffers on each of about 2,400
       driven macro pins, 3,000 to 12,000 cells a slice, counted neither in
       the size nor in the channel area.
     - medium
     - Macro clock pins on an earlier tap of the register tree, about 40 ps
       early. The remaining hold cells are counted in the slice's size.
     - Slice hold at FF with the hold-buffer count after clock tree and
       routing, ``runs/slice_route.rst``
     - passed: hold +6.7 ps at FF, no hold buffer on a macro pin
   * - 4
     - A toggle crossing on the register port breaks when one domain is
       reset alone. After ``rst_n`` alone, following an odd number of
       accesses, the held write is done again. An access begun during
       ``rst_n`` is lost or falsely acknowledged.
     - high
     - Four-phase level handshake across the crossing, idle at zero on both
       sides. Each reset is synchronized into the other domain. An access
       starts only while the ``clk`` side is out of reset, and one that
       meets ``rst_n`` is done exactly once.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both`` (each
       reset alone after odd and even access counts, in every cycle of the
       crossing, and an access in the first cycle after each reset)
     - passed (``runs/function.rst``)
   * - 5
     - The flag macros are not reset. A quad right after reset reads unknown
       valid bits and gives an unknown pass mask. A first marker with flush
       set streams 512 undefined beats. Scan shift writes random words into
       both banks.
     - high
     - After ``rst_n`` both banks are cleared to the reset clear value
       before any port is ready. Macro write enables are held low in
       ``test_mode``. A core reset must follow scan shift.
     - Four-state reset simulation from a random start with a quad in the
       first ready cycle (``make sim-reset-x``), ``test=reset_core`` (a quad
       and a flush right after reset, and shift then reset then traffic)
     - passed (``runs/function.rst``)
   * - 6
     - A draw-state entry of 42 bits is written as two 32-bit words that
       took effect one at a time. About 290 quads in the roughly 72 cycles
       between the two writes used a mix that software never wrote.
     - medium
     - The first word is staged, and the whole entry changes in one ``clk``
       cycle. The order between a quad and a write to its entry is free
       unless software first waits for that quad's pass mask.
     - ``test=registers`` (an entry rewritten during traffic, every quad
       checked against the old or the new entry)
     - passed (``runs/function.rst``)
   * - 7
     - At 47 um height the slice's west-to-east bus over its macro row
       needs about 966 bits across about 1,027 usable M4 and M6 tracks (94%,
       over 100% after the router's adjustment), and its west edge about
       1,016 pins.
     - high
     - Slice load and flush ports of 128 bits, fed in four transfers, since
       a slice gets at most one beat in four. Slice about 270 x 55 um. About
       600 bits cross at the west end, about half the tracks.
     - Global route of the slice floorplan with macros and pins placed,
       congestion map and overflow, ``runs/slice_place.rst``, then the
       routed slice, ``runs/slice_route.rst``
     - routed with no router violation and signed off; the global route
       ends over the router's reserve but under capacity
   * - 8
     - The west strip carries four 460-bit quad buses and the 512-bit load
       bus north to south, about 2,360 wires. A 345 x 450 um die left 45 um
       for both strips (82% of all vertical tracks) and could not hold the
       slice column in height. The top's cell area was put at 5,500 um2
       against about 7,500 with its scan flops.
     - high
     - West strip about 80 um, east strip about 30 um, die about
       430 x 560 um, top cell area about 7,500 um2. The outline is fixed
       from the measured slice at RTL freeze.
     - Global route of the top's west strip with congestion map,
       ``runs/top_place.rst``, the floorplan check (``make top-check``)
       and the routed top, ``runs/top_route.rst``
     - routed with no router violation, outline 430.76 x 559.98 um, checks
       pass; the east strip was widened to 60 um for the flush FIFO
   * - 9
     - A split of the 3% static drop as 1% slice and 2% top. At about
       2.8 W/mm2 the top alone reads 3.4% to 4.7% with point feeds at a
       50 um bump pitch.
     - medium
     - 0.5% slice and 2.5% top. The top is fed at points on M9 for bumps on
       a 40 um pitch, each spread over its pad, stated in *Integration
       notes*.
     - Static drop at both levels with the workload's power,
       ``runs/slice_route.rst`` and ``runs/top_route.rst``
     - slice 0.38%, passed; top 1.18% on VDD and 1.16% on VSS with each
       slice's 40 mW counted, passed in run 12's sign-off
       (``runs/top_eco.rst``). The slice's abstract gives its supply stripes
       in pieces at its own strap crossings; as whole stripes, the drop
       analysis took each slice's current at the stripes' centres and read
       6.50%
   * - 10
     - The forwarding loop was estimated at 400 ps. With the kit's scan flop
       (73 to 94 ps clock to output at SS) and a 24-bit compare with
       function select (about 250 ps) it is well over 500 ps.
     - note
     - Estimate corrected to 535 ps of 690. Nothing else may enter the loop.
     - Worst path of the loop after placement at SS,
       ``runs/slice_place.rst``, then after routing,
       ``runs/slice_route.rst``
     - +36.6 ps at placement, +27.4 ps routed and signed off
       (``runs/slice_route.rst``)
   * - 11
     - A last-word write with no staged word for the same entry took
       whatever first word was staged. Writing only entry 3's last word
       after entry 7's first word was staged gave entry 3 entry 7's first
       word.
     - medium
     - The staged first word keeps its entry index and a pending bit on the
       ``reg_clk`` side. A last-word write without a staged word for its own
       entry keeps the entry's own first word. The staging survives
       ``rst_n`` and is dropped by ``reg_rst_n``.
     - ``test=registers``
     - passed (``runs/function.rst``)
   * - 12
     - Choosing the lane count by trial-synthesis cell count would allow 8
       to 15 lanes. A slice then takes a quad only every other cycle, so
       back-to-back quads at one position leave two cycles apart, against
       the limit of one.
     - high
     - Lane count fixed at 16. The cell count is recorded and does not set
       it. The 300,000 cells of the requirements are an estimate.
     - ``test=workload`` (``same_position_gap_cycles``), ``test=forward``
     - passed, gap of 1 cycle (``runs/function.rst``)
   * - 13
     - A tile of 2,048 spread quads lasts 512 cycles, but a loaded and
       flushed swap takes about 530 (drain, 512 load beats, tail), so ports
       still wait about 18 cycles at each marker.
     - high
     - The minimum tile that hides the swap is 2,304 spread quads
       (576 cycles), and the stall figure is measured over such tiles.
     - ``test=workload`` (``tile_swap_stall_cycles`` over tiles of 2,304
       quads)
     - passed, no stall (``runs/function.rst``)

The review also worked through the following and found them within budget:
the forwarding window of one to three cycles and its sources, the merge
without a reorder buffer, the 14-cycle latency (at most 13 with one extra
stage each for distribution and merge), the SRAM read path in cycle 7 (about
460 ps, on the macro's typical-only view), and the top's distribution and
merge wires (150 to 200 ps for about 400 um at SS). These are estimates
until the placed and routed runs above replace them. The forwarding window
and its sources are also covered by ``test=forward``, which passes, and by
the slice pipeline model (``make model``).
