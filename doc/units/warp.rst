Warp engine
===========

The warp engine answers the display compositor's tile requests with the
contrast roadmap of the current cardiac phase, mapped onto the live frame by
the affine transform of the phase table. A tile is 32 x 32 output pixels. The
engine fetches the roadmap region under each tile over a 128-bit AXI4 read
port into one of two tile buffers, and reads four bilinear neighbourhoods a
cycle from the buffer to send four 8-bit overlay pixels a cycle on a 32-bit
AXI4-Stream. While one buffer serves a tile, the other is filled with a tile
that follows in raster order, so a compositor that requests tiles in raster
order receives them one every 256 cycles with no pause from the second tile
of an overlay frame on.

The unit is ``mcr_warp`` with the submodules ``mcr_warp_setup`` (tile region
and fetch plan), ``mcr_warp_fetch`` (read addresses), ``mcr_warp_fill`` (read
data into the buffer), ``mcr_warp_step`` (address step and bank addresses),
``mcr_warp_buffers`` (eight memory macros), ``mcr_warp_interp`` (bank
alignment and interpolation) and ``mcr_warp_output`` (overlay queue). The
reference model is ``model/warp.py``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, core reset (active high, synchronous release), scan enable
   * - ``cfg_width``, ``cfg_height``
     - in
     - 11
     - frame size W and H, latched by a first-tile request
   * - ``cfg_roadmap_base``, ``cfg_roadmap_phase_stride``
     - in
     - 32
     - ROADMAP_BASE and ROADMAP_PHASE, latched by a first-tile request
   * - ``cfg_roadmap_row_stride``
     - in
     - 16
     - ROADMAP_ROW, latched by a first-tile request
   * - ``ovl_hold``, ``ovl_phase``, ``ovl_untracked``
     - in
     - 1, 4, 1
     - hold of first-tile requests, the phase bin to latch, and whether the
       frame of that phase bin was untracked (release 1.2 on)
   * - ``cfg_blank_untracked``
     - in
     - 1
     - CTRL.blank_untracked, latched by a first-tile request (release 1.2 on)
   * - ``pt_index``, ``pt_entry``
     - out, in
     - 4, 125
     - phase-table read, the entry arrives one cycle after the index
   * - ``m_axi_ar*``, ``m_axi_r*``
     - out, in
     - 
     - AXI4 read master, 128-bit data, single ID
   * - ``m_ovl_t*``
     - out
     - 
     - overlay stream, four pixels a beat
   * - ``s_req_*``
     - in, out
     - 
     - tile requests: valid, ready, x, y, first
   * - ``evt_warp_range``, ``evt_warp_region``, ``evt_read_error``
     - out
     - 1
     - one-cycle events as a zero tile starts, made sticky in STATUS bits 3,
       4 and 5

Tile requests
-------------

A request names the tile column X and row Y (output pixels x = 32X to
32X + 31, y = 32Y to 32Y + 31) and carries ``s_req_first`` on the first tile
of an overlay frame. Requests are answered in order, each with 256 beats in
raster order, eight beats a line, pixel x mod 4 in bits 8(x mod 4) + 7 to
8(x mod 4), and ``m_ovl_tlast`` on beat 255.

``s_req_ready`` is a register. It rises only in the cycle after
``s_req_valid`` has been seen high, so the engine knows the request it is
about to accept, and it is high for at most one cycle of each request. A
request is accepted (``s_req_valid`` and ``s_req_ready`` high):

* for an ordinary request, when the tile being stepped has at most two beats
  left to read from its buffer, or no tile is being stepped, and no earlier
  request is still waiting;
* for a first-tile request, only when no tile is being stepped, no request is
  waiting and ``ovl_hold`` was low in the cycle before acceptance.

``pt_index`` follows ``ovl_phase``. The accepted first-tile request latches
the phase-table entry of the ``ovl_phase`` value of its acceptance cycle, the
phase bin itself, W, H and the three roadmap registers. These hold until the
next first-tile request. From release 1.2 it also latches, in the same cycle
as the settings, the blank bit, which is 1 when both ``cfg_blank_untracked``
and ``ovl_untracked`` are 1. A latched blank bit forces the latched entry's
valid bit low when the entry is taken one cycle later, so every tile of that
overlay frame is a zero tile of an empty entry: no fetch and no event. The
blank bit is cleared by the core reset. Acceptance also empties both tile buffers and cancels
every fetch in flight, so the first tile of an overlay frame is always
fetched. After a core reset no entry is latched, and tiles are zeros until the
first first-tile request.

Transform and interpolation
---------------------------

The entry holds a, b, d, e as signed 18-bit and c, f as signed 26-bit values
with 14 fraction bits. Output pixel (x, y) samples the roadmap at
u = a x + b y + c and v = d x + e y + f, computed exactly in 14 fraction bits.
With iu = floor(u), fu = bits 13 to 6 of u (eight fraction bits, truncated),
and iv, fv the same for v, the neighbours are p00 = P(iu, iv),
p01 = P(iu + 1, iv), p10 = P(iu, iv + 1) and p11 = P(iu + 1, iv + 1), where
P(u, v) is the roadmap byte at ROADMAP_BASE + phase ROADMAP_PHASE +
v ROADMAP_ROW + u for 0 <= u < W and 0 <= v < H, and zero elsewhere without a
fetch. The pixel is::

    top    = (256 p00 + (p01 - p00) fu + 8) >> 4        12 bits
    bottom = (256 p10 + (p11 - p10) fu + 8) >> 4        12 bits
    pixel  = (256 top + (bottom - top) fv + 2048) >> 12  8 bits

Every shift is a floor of a non-negative value, and no result saturates
(the largest is (255 x 4096 + 2048) >> 12 = 255). Byte addresses wrap at
2^32.

Range, tile regions and zero tiles
----------------------------------

The read window covers four consecutive output pixels when
abs(a) <= 27306 / 16384 and abs(d) <= 5461 / 16384 (just under 5/3 and 1/3,
derived under Tile buffers). A valid entry outside this range is out of
range. Every tile of its frame is sent as zeros without a fetch, and each such
tile pulses ``evt_warp_range``.

The region of tile (X, Y) is found from its origin u00 = 32(a X + b Y) + c
(and v00 the same way) and the extremes over its corners::

    u_low  = u00 + min(0, 31a) + min(0, 31b)
    u_high = u00 + max(0, 31a) + max(0, 31b)
    uo     = floor(u_low) rounded down to a multiple of 16
    vo     = floor(v_low)
    u_last = floor(u_high) + 1,  v_last = floor(v_high) + 1

The region is columns uo to u_last and rows vo to v_last. It exceeds a buffer
when u_last - uo > 63 or v_last - vo > 63. Such a tile is sent as zeros
without a fetch and pulses ``evt_warp_region``. Because uo is aligned to a
16-byte beat, every tile fits when abs(a) + abs(b) <= 47/31 (about 1.52)
and abs(d) + abs(e) <= 2, and wider spans fit at some alignments only. The
buffer holds beats = ((u_last - uo) >> 4) + 1 beats (at most four) of rows =
v_last - vo + 1 rows rounded up to an even count (at most 64). When that count
is odd, the row v_last + 1 that rounds it up is fetched too, if it lies
inside 0 to H - 1.

A read response with RRESP[1] set (SLVERR or DECERR) on any beat of a tile's
fetch, the row v_last + 1 included, marks the tile. It is sent as zeros and
pulses ``evt_read_error`` when it is sent. Responses to fetches that were
cancelled are discarded with their status. An invalid entry gives zero tiles
and no event. The events pulse once for each zero tile sent, in the cycle
after the tile starts, in this order of precedence: invalid entry (no event),
range, region, read error.

Tile buffers
------------

Each of the two tile buffers is four banks, one ``mcr_sram`` macro each
(256 words of 64 bits), eight macros in all. A word holds a block of two rows
by four pixels: pixel (row 2P + l, column offset i) is in bits 32l + 8i + 7 to
32l + 8i. Buffer coordinates are relative to (uo, vo), 64 columns by 64 rows.
The region is stored twice.

.. list-table::
   :header-rows: 1

   * - Copy
     - Word (P, Q) holds
     - Bank {row bit, column bit}
     - Word address
   * - A
     - rows 2P, 2P + 1, columns 4Q to 4Q + 3
     - {P[0], Q[0]}
     - {0, P[4:1], Q[3:1]}
   * - B
     - rows 2P, 2P + 1, columns 4Q + 2 to 4Q + 5
     - {not P[0], Q[0]}
     - {1, P[4:1], Q[3:1]}

A read takes a window of four rows by eight columns that starts at an even
row t and an even column s. Copy A serves s = 0 mod 4 and copy B serves
s = 2 mod 4, with quads Q0 = s >> 2 and Q0 + 1 and row pairs P0 = t >> 1 and
P0 + 1. The two quads differ in column bit and the two pairs in row bit, so
the four words lie in four different banks in either copy. The inverted row
bit of copy B spreads the writes of a row pair over all four banks.

For the four pixels of a beat, s is the floor of the smallest u rounded down
to even, and the columns needed end at floor of the largest u plus one.
With the start fraction r = u_min - s below 2 and the span 3 abs(a), the last
column is within the window when r + 3 abs(a) < 7, that is
3 abs(A) + 32767 < 7 x 16384 for A = 16384 a, so abs(A) <= 27306. The rows
need r + 3 abs(d) < 3 in the same way, so abs(D) <= 5461. Rows and columns
beyond the region are never selected, so their contents do not matter.

Fetch
-----

``mcr_warp_setup`` plans a tile in 18 cycles: the corner products, the
region, the start coordinates relative to the buffer, the rows
0 <= v < H and beats 0 <= column < W that lie inside the roadmap, and the
byte address of the first fetched segment. The row stride multiply takes one
bit a cycle.

``mcr_warp_fetch`` sends one INCR burst of 16-byte beats (ARSIZE 4,
ARBURST 01, ARLEN = beats - 1) for the fetched beats of each of the rows vo to
vo + rows - 1, the row v_last + 1 of an odd count included, in row order,
split in two where the segment crosses a 4 KB boundary. ARADDR,
ARLEN and ARVALID are registers, and a burst is loaded only into an empty
address register, so a burst leaves at most every other cycle and ARREADY
drives a single register. At most 32 bursts are outstanding, counted
from the cycle a burst is loaded into the address register to the beat with
RLAST. Rows outside 0 to H - 1 and beats wholly outside 0 to W - 1 are not
fetched. When W ends in the middle of a beat (W = 8 mod 16), the upper eight
pixels of that beat are written as zeros.

Fill
----

``mcr_warp_fill`` takes read data through a two-entry queue behind the
RREADY register, which is high when the queue will hold at most one beat.
The free slot of the queue takes RDATA in every cycle, and RVALID only moves
the write pointer.
It walks the region's slots (row, beat) in order. A slot that is not fetched
is filled with zeros without waiting for data. A beat of an even row is staged
in a 512-bit register in one cycle. A beat of an odd row is written as eight
words in two cycles, one word a bank a cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Words written for beat j of row pair P
   * - first
     - A(4j), A(4j + 1), B(4j - 1) (not for j = 0), B(4j)
   * - second
     - A(4j + 2), A(4j + 3), B(4j + 1), B(4j + 2)

B(4j - 1) takes its first two columns from the last two pixels of the
previous beat. The closing word B(4 beats - 1) of a pair, whose upper columns
lie past the fetched segment, is written in the first cycle of the next even
row, which writes nothing else, or in one extra cycle after the last pair. A
row pair so takes 3 x beats cycles, and a region 3 x beats x rows / 2 + 1
cycles once its data is waiting. While the fill writes, RREADY is held low in
the cycles in which the queue would overflow. The fill writes a buffer only
while no tile is read from it.

Prefetch and buffer use
-----------------------

Each buffer has a tag (X, Y), a valid bit and the zero reasons of its tile.
A fetch in flight is a job. There are at most two jobs, one a buffer, taken
in order of creation. The setup and the address walk of the younger job run
while the fill of the older one is writing, and the fill takes the younger
job as soon as the older one completes.

A request is served at once when its tile is valid in a buffer, waits when a
job is filling its tile, and otherwise is a miss. A miss cancels every job
and then creates a job for the requested tile. A cancelled job stops sending
addresses (an address already on the port is still handed over), and the
fill accepts and discards the beats of every burst already sent before it
takes read data for the new job.

With L the last tile sent from buffer k, N(T) the next tile in raster order
(X + 1, then column 0 of the next row, then (0, 0) after the last tile of a
frame of ceil(W / 32) by ceil(H / 32) tiles), and no request waiting, a job
is created:

* for N(L) in the other buffer, when N(L) is in neither buffer;
* for N(N(L)) in buffer k, when N(L) is valid or filling in the other buffer,
  N(N(L)) is neither L nor held in buffer k, and the tile in buffer k has at
  most 150 beats left to step.

The second rule sends the addresses of the tile after next about 130 cycles
before its buffer becomes free, so its data is waiting in the memory system
when the fill may start. The fill holds RREADY low until then.

Read pipeline and latency
-------------------------

The stepper holds the buffer coordinates u and v of the four pixels of the
current beat, 21 bits each with 14 fraction bits, computed modulo 2^21. A tile
starts from the stored start coordinates plus 0, a, 2a and 3a, and each beat
adds the registered multiple 4a (4d), or b - 28a (e - 28d) at the end of a
line, so every step is one adder. A beat is stepped only when the output queue
(eight beats plus the output register) has room for it counting every beat in
the pipeline. For a buffered tile accepted in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - request register, tag compare, stepper load of the start coordinates
   * - 2
     - window origin and bank addresses of the first beat, request to the
       macro wrappers
   * - 3
     - wrapper input registers, macro read
   * - 4
     - macro output
   * - 5
     - wrapper output registers, bank alignment into four 2 x 2
       neighbourhoods
   * - 6
     - horizontal interpolation
   * - 7
     - vertical interpolation
   * - 8
     - pixels registered, loaded into the output register
   * - 9
     - ``m_ovl_tvalid`` high with the first beat

The first beat is at the port 9 cycles after acceptance, one inside the
limit of 10, when the display has taken every earlier beat. A first tile,
and any miss, waits for the latch (4 cycles), the plan (18 cycles), the
memory latency and the fill: about 350 cycles for a tile of 34 rows of three
beats at 140 cycles of latency.

Sustained rate
--------------

With requests in raster order, the display never stalling and 140 cycles of
memory latency, the engine sends the tiles of a frame from the second on back
to back, four pixels a cycle: the first beat of each tile after the second
follows the first beat of the tile before by exactly 256 cycles. The buffer of
tile T becomes free when its last beat is read. The fill of tile T + 2 then
starts on data already waiting, and must end within the 256 cycles of tile
T + 1, so the rate holds while the fill, 3 x beats x rows / 2 + 1 cycles,
stays within about 241 cycles. 34 rows of three beats (the identity) take 154
cycles, and rows up to 52 at three beats or 40 at four beats keep the rate.
Beyond that the display waits for the fill, for example two cycles at every
other tile with 54 rows of three beats. The first 32 bursts cover at least
144 cycles of fill, so the 33rd burst, sent when the first completes, returns
in time.

The second tile of a frame comes later. Its job is created only when the first
tile is loaded into the stepper, because the prefetch rules need a last tile
L, so its first address leaves 14 cycles after the first tile's first beat.
Its first beat follows the first tile's by 164 cycles plus its fill, one cycle
less at four beats: 318 cycles for 34 rows of three beats (the identity), 392
at a 10-degree rotation (38 rows of four beats) and at most 404 for the
regions that keep the rate (40 rows of four beats). Rows and beats outside the
roadmap are filled without waiting for data, so a tile on the roadmap's edge
comes sooner.

These intervals were measured with the unit bench, recording the first beat of
every tile, on the cases identity_row and rotate_10 and, outside the
repository, on regions of 48 to 54 rows of three beats and 36 to 42 rows of
four beats, each at eight start fractions.

Reset
-----

A core reset clears the engine: no entry is latched, both buffers are empty,
every job and queue is cleared, and outstanding read data is forgotten, so the
memory system's read channel must be reset with the core. While ``port_rst``
is high, ``s_req_ready``, ``m_axi_rready``, ``m_axi_arvalid`` and
``m_ovl_tvalid`` are low, gated after their registers. ``port_rst`` rises as
soon as ``core_rst_n`` falls, so no transfer completes even in the cycle in
which the reset asserts, and falls with ``rst``. The logic takes the reset
one edge later, from ``rst``, and uses the ungated handshakes, so a request,
read beat or overlay beat that it takes in that cycle, and the port did not
show, is cleared with the rest at the next edge. The first
request after reset must be a first-tile request for a non-zero overlay.

Verification
------------

The unit bench ``tests/unit/warp`` (Verilator, ``run.sh``) drives
``mcr_warp`` from the cases in ``tests/cases/warp``, which
``tests/cases/warp/generate.py`` writes from the model. Its memory model
returns the first beat of a burst 140 cycles after the address handshake and
then one beat a cycle, in order, with a procedural roadmap
(``roadmap_byte`` in the model) and error ranges. It compares every beat and
``tlast``, checks each tile's events and their totals, and asserts the port
rules in reset, the hold of first-tile requests, the burst form and 4 KB
rule, at most 32 bursts outstanding, the 10-cycle latency of tiles marked as
buffered, and no idle display cycle over the measured tiles of the rate
cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - identity_row
     - identity over 32 tiles back to back, sustained rate
   * - rotate_plus2, rotate_minus2, rotate_5, rotate_10
     - rotations with fractional translation, sustained rate
   * - shear
     - b = 0.25, d = 0.2
   * - scale_1p1
     - a = 1.1 and -1.1 at 16 start fractions
   * - scale_wide
     - a = 1.25, -1.25, 1.5 and 1.6 at 8 start fractions
   * - range
     - out of range in a and in d, region exceeded, invalid entry
   * - read_error
     - error responses on two tiles
   * - buffered_latency
     - buffered tiles requested with the engine idle, latency asserted
   * - miss
     - requests out of raster order, repeated and corner tiles
   * - stalls
     - random display stalls (tready 55%)
   * - first_during_prefetch
     - first tiles while jobs are in flight, on a tile held from the
       previous frame, and a first tile held by ``ovl_hold``
   * - edges
     - roadmap borders, W = 1000, 4 KB crossings, phase stride, a 72 x 64
       frame that wraps the raster order
   * - reset
     - a core reset in the middle of a tile, then a first tile requested in
       the first cycle after the reset
   * - random, stress_9, stress_122, stress_131, stress_140
     - random transforms, frame sizes, strides, bases, error ranges, holds,
       tile orders, waits and display stalls over several frames

Every case passes on the RTL. The rate cases measure 256.0 cycles a tile from
the second tile on with no idle display cycle, and the buffered tiles reach
the port in 9 cycles. The stress generator was also run over 520 seeds outside
the repository, and over the first 200 of them again on the final RTL, all
passing after the two faults it found (a settings latch one cycle late and a
negative buffer origin taken as positive) were fixed. The seeds that found
them are kept as cases.

The unit bench was not run on a netlist (a first build of the flattened
netlist under the simulator did not finish within 15 minutes), and mutants,
coverage, equivalence and timing were not run on the unit alone. They were
run on the whole block, which contains the unit (``runs/coverage.rst``,
``runs/mutants.rst``, ``runs/equiv.rst`` and the sign-off records in
``runs/``). The unit bench resets the core only once, at one point of one
tile.

Implementation figures
----------------------

Synthesis of ``mcr_warp`` alone at SS with LVT cells and the project's
register settings gives 23,183 cells, among them 4,513 registers and 24
clock gates (three in each macro wrapper), at revision 78bc018, whose unit
RTL is unchanged in the frozen RTL. The block's
synthesis of the frozen RTL (973a021, ``make synth``) has the same 4,513
registers and 24 clock gates in the unit. It meets 714 ps in the synthesis
estimate with 4 ps to spare. The horizontal interpolation, from the
neighbourhood registers through the two 8 x 8 products, is within a few
picoseconds of the period.

Of the registers, 1,120 are in the eight macro wrappers, about 800 in the
fill's staging and read queue, about 700 hold the latched frame and its
derived values, and about 300 the output queue. Each register also takes an
inverter and often an enable multiplexer, so the figure exceeds the plan's
estimate of 14,000 cells.

The enable of the settings latched by a first tile is taken from registers
(``s_req_ready`` and the first flag seen in the cycle before), not from the
port, because it fans out to 91 registers. The output register's load from
``m_ovl_tready`` (34 registers) and the outstanding-beat count from the R
handshake are the port paths with the least margin in the synthesis timing
report.
