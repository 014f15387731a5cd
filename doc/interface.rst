======================
Atikokan-MCR interface
======================

Atikokan-MCR takes live frames on a pixel stream, is configured and read
through an AXI4-Lite register port, fetches roadmap pixels over an AXI4 read
port and answers tile requests from the display compositor with an overlay
stream. This document specifies what is seen at those ports and in the
registers, including the outcome wherever two requests can meet on one
address or resource. Functions behind the ports are specified in the unit
chapters of the specification.

Ports
=====

Every input is sampled on the rising edge of its clock and every output
changes after that edge. Widths are in bits.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 714 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 5.71 ns, asynchronous to ``core_clk``
   * - ``pix_rst_n``
     - in
     - 1
     - asynchronous
     - pixel reset, active low
   * - ``lite_clk``
     - in
     - 1
     -
     - register clock, 1,428 ps, ``core_clk`` divided by two outside the
       block, its rising edges on every other ``core_clk`` rising edge
   * - ``lite_rst_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - all
     - scan chain outputs, tied low in the RTL and driven by the chains
       once they are stitched in the layout

Pixel stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``s_pix_tdata``
     - in
     - 64
     - ``pix_clk``
     - four 16-bit unsigned pixels, pixel 4b + i of the line in bits
       16i + 15 to 16i of beat b
   * - ``s_pix_tuser``
     - in
     - 5
     - ``pix_clk``
     - bit 0 start of frame (first beat of row 0), bits 4 to 1 ECG phase
       bin, read on the start-of-frame beat
   * - ``s_pix_tlast``
     - in
     - 1
     - ``pix_clk``
     - last beat of a line
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``pix_clk``
     - beat valid

The stream has no TREADY. A beat is taken in every ``pix_clk`` cycle in
which ``s_pix_tvalid`` is high. A frame is W pixels wide and H lines high as
set by FRAME_SIZE when its start-of-frame beat is taken, so a line is W / 4
beats with ``s_pix_tlast`` on the last. A start of frame taken while
CTRL.enable is 0 starts no frame, and its beats are discarded.

A frame whose stream breaks this form is aborted: a start of frame inside
the frame, ``s_pix_tlast`` on another beat than W / 4 - 1, or that beat
without ``s_pix_tlast``. Beats are then discarded until a start of frame,
and a start of frame that caused the abort begins the next frame. Windows
that the aborted frame completed before the abort are still scored and
fitted. A frame aborted before its first filtered row, about five lines
after its start, is untracked. A frame whose stream stops before its last
line stays open until the next start of frame aborts it.

Beats arrive through a 16-word FIFO into the core. When it is full, beats
are lost, STATUS bit 6 is set and the frame ends. The four last lines of a
frame are filtered after its last beat, in the cycles that the next frame's
input leaves free, so a frame may follow the last line of the one before by
one ``pix_clk`` cycle. The next frame must then be at least (W + 4) / 7 - 16
pixels wide, where W is the width of the frame before (136 after a frame
1,024 wide), or its beats overrun the FIFO. The pre-filter chapter gives the
exact rule.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``lite_clk``
     - write byte address, bits 1 and 0 ignored
   * - ``s_axil_awprot``
     - in
     - 3
     - ``lite_clk``
     - ignored
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``lite_clk``
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``lite_clk``
     - write address ready
   * - ``s_axil_wdata``
     - in
     - 32
     - ``lite_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``lite_clk``
     - byte strobes, bit n for bits 8n + 7 to 8n
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``lite_clk``
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``lite_clk``
     - write data ready
   * - ``s_axil_bresp``
     - out
     - 2
     - ``lite_clk``
     - write response, always OKAY (0)
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``lite_clk``
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - ``lite_clk``
     - write response ready
   * - ``s_axil_araddr``
     - in
     - 12
     - ``lite_clk``
     - read byte address, bits 1 and 0 ignored
   * - ``s_axil_arprot``
     - in
     - 3
     - ``lite_clk``
     - ignored
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``lite_clk``
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``lite_clk``
     - read address ready
   * - ``s_axil_rdata``
     - out
     - 32
     - ``lite_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``lite_clk``
     - read response, always OKAY (0)
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``lite_clk``
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - ``lite_clk``
     - read data ready

Roadmap read port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``m_axi_araddr``
     - out
     - 32
     - ``core_clk``
     - byte address of the burst
   * - ``m_axi_arlen``
     - out
     - 8
     - ``core_clk``
     - beats in the burst minus one
   * - ``m_axi_arsize``
     - out
     - 3
     - ``core_clk``
     - bytes a beat, 16 (code 4)
   * - ``m_axi_arburst``
     - out
     - 2
     - ``core_clk``
     - INCR (code 1)
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``core_clk``
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``core_clk``
     - read address ready
   * - ``m_axi_rdata``
     - in
     - 128
     - ``core_clk``
     - read data, sixteen 8-bit roadmap pixels, the lowest address in
       bits 7 to 0
   * - ``m_axi_rresp``
     - in
     - 2
     - ``core_clk``
     - read response, SLVERR or DECERR (bit 1 set) is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``core_clk``
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``core_clk``
     - read data ready

The port has no ID signals, so every burst uses one ID and data returns in
request order. Each burst fetches one segment of one roadmap row. It is of
type INCR with 16-byte beats, starts on a 16-byte boundary, has one to four
beats (``m_axi_arlen`` 0 to 3) and never crosses a 4 KB boundary. An address
is offered at most every other cycle, and up to 32 bursts are outstanding,
counted from the address handshake to the beat with ``m_axi_rlast``. A beat
that holds the last pixel of a roadmap row is read whole, so with W = 8
modulo 16 the eight bytes after the row's last pixel are read and ignored.
The loop-time and rate figures assume that the memory system returns the
first beat of a burst within 140 ``core_clk`` cycles (100 ns) and then one
beat a cycle.

The addresses of the tile after next are sent once the tile being read from
its buffer has 150 beats left, so that the memory latency passes while that
buffer is still in use. The block takes up to two beats into its read queue
and then holds ``m_axi_rready`` low until the buffer is free. With the
display taking a beat every cycle the wait is up to about 140 cycles, and it
lasts longer while the display stalls. The memory system must keep the read
data of up to 32 outstanding bursts through such a wait.

Overlay stream and tile requests
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``s_req_valid``
     - in
     - 1
     - ``core_clk``
     - tile request valid
   * - ``s_req_ready``
     - out
     - 1
     - ``core_clk``
     - tile request ready
   * - ``s_req_x``
     - in
     - 5
     - ``core_clk``
     - tile column X, output pixels x = 32X to 32X + 31
   * - ``s_req_y``
     - in
     - 5
     - ``core_clk``
     - tile row Y, output lines y = 32Y to 32Y + 31
   * - ``s_req_first``
     - in
     - 1
     - ``core_clk``
     - first tile of an overlay frame
   * - ``m_ovl_tdata``
     - out
     - 32
     - ``core_clk``
     - four 8-bit overlay pixels, pixel x in bits 8(x mod 4) + 7 to
       8(x mod 4)
   * - ``m_ovl_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a tile
   * - ``m_ovl_tvalid``
     - out
     - 1
     - ``core_clk``
     - overlay beat valid
   * - ``m_ovl_tready``
     - in
     - 1
     - ``core_clk``
     - overlay beat ready

Each accepted request is answered by one tile of 256 beats in raster order,
eight beats a line, with ``m_ovl_tlast`` on beat 255. Tiles are sent in the
order of their requests. Output pixel (x, y) is the bilinear sample of the
roadmap of the latched phase at u = a x + b y + c, v = d x + e y + f, with the
coefficients of the latched phase-table entry. Roadmap pixel (u, v) of phase p
is the byte at ROADMAP_BASE + p ROADMAP_PHASE + v ROADMAP_ROW + u. Roadmap
pixels outside the frame read as zero without a fetch, and an invalid entry
gives tiles of zeros.

``s_req_ready`` is a register. It rises only in the cycle after
``s_req_valid`` has been seen high, and it is high for at most one cycle of
each request, so a request must be held until it is accepted. It rises
after a cycle in which the request was seen and its condition held:

* an ordinary request when the tile being read from its buffer has at most
  two beats left, or no tile is being read, and no earlier request is still
  waiting to start;
* a first-tile request (``s_req_first`` high) only when no tile is being read
  from a buffer, no request is waiting and the overlay hold was low.

The overlay hold rises when the pre-filter takes the first beat of a frame's
last row, within two ``pix_clk`` cycles of that beat at the pixel port, for
every frame that started with CTRL.enable set. It falls in the cycle after
that frame's fit ends, with its phase-table entry written or left unchanged,
or at the frame's end when the frame is untracked. A first-tile request made
after the frame's last beat therefore always waits for the fit of that frame.

An accepted first-tile request latches the values that FRAME_SIZE,
ROADMAP_BASE, ROADMAP_PHASE, ROADMAP_ROW and CTRL.blank_untracked hold in
its acceptance cycle, and the phase bin and phase-table entry of the most
recent frame whose last row has arrived, as they stand in that cycle,
together with whether that frame was untracked. They hold until the next
first-tile request. Acceptance also empties both tile buffers and cancels
every fetch in flight, so the first tile of an overlay frame is always
fetched. The first request after a core reset must be a first-tile request.
Until one is accepted no entry is latched and every tile is sent as zeros,
and until a frame has been fitted after the reset the latched entry is
empty and gives zeros too.

While one buffer serves a tile, the other is filled with a tile that follows
in raster order. A request for a tile held in a buffer gives its first beat
(``m_ovl_tvalid`` high) 9 ``core_clk`` cycles after its acceptance when the
display has taken every earlier beat, within the limit of 10. Requested in
raster order with the display never stalling, the tiles of an overlay frame
are sent back to back from the second on, the first beat of each later tile
256 cycles after that of the tile before. The second tile is fetched only once
the first starts to be sent, so at 140 cycles of memory latency its first beat
follows the first tile's by 318 cycles near the identity and by at most 404
cycles for the regions that keep that rate (warp engine chapter, Sustained
rate). A tile that is not held or being filled (a miss) cancels every fetch
and is fetched on its own, about 350 cycles for a region of 34 rows of three
beats at 140 cycles of memory latency.

A tile is sent as zeros, without a fetch, when the latched entry is empty,
when the transform is outside the range of the tile buffer's read window,
or when the tile's region exceeds a buffer. A tile is also sent as zeros
when a beat of its fetch returns an error response. Each such tile pulses
its own event in the cycle after it starts, which sets its STATUS bit: bit 3
for the range, bit 4 for the region and bit 5 for a read error. An empty
entry gives no event. Where several reasons apply, only the first of empty
entry, range, region and read error counts. A STATUS bit cleared between
two zero tiles is therefore set again by the next one. The warp engine
chapter gives the range and the region rule.

Blank of untracked overlays
---------------------------

The overlay of a frame that was not tracked is drawn from the phase-table
entry as it stands, so the roadmap can sit off the vessels when that frame's
motion differs from the stored one. With CTRL.blank_untracked set, such an
overlay is sent as zeros. The field exists from release 1.2. In the
release 1.1 layout bit 12 of CTRL reads 0 and ignores writes.

The core keeps one untracked flag beside the phase bin of the overlay. Each
frame end that sets that phase bin, which is the end of a frame whose last row
has arrived, also sets the flag to 1 if the frame was untracked and to 0 if it
was tracked. Flag and phase bin therefore always describe the same frame. A
frame cut before its last row, by a pixel reset or a framing error, sets
neither, so it does not blank the overlay of the frame before it. Frames
discarded while CTRL.enable is 0 end no frame and change neither, so the blank
follows the frame whose phase the overlay uses, whatever CTRL.enable is. A
core reset clears the flag. The flag is not taken from STATUS or
UNTRACKED_COUNT.

An accepted first-tile request latches CTRL.blank_untracked and the flag of
its acceptance cycle. When both are 1, the latched entry is taken as empty:
every tile until the next first-tile request is sent as zeros, without a
fetch and without an event, with the same handshakes, ``m_ovl_tlast``, beat
count and latency as for an empty entry. A write of the field after the
acceptance, during the overlay, applies from the next first-tile request.
With the field at 0 the block behaves exactly as release 1.1 at every port
and register.

Clocks and resets
=================

``lite_clk`` is derived from ``core_clk`` outside the block and timed with it,
so every signal between the register file and the core is an ordinary
synchronous path. ``pix_clk`` is asynchronous to both. In the ``shift`` mode
the three clocks run at 200 MHz from the tester, ``scan_en`` is 1 and the
resets are held inactive.

Each reset port asserts its domain's reset at the first rising edge of that
domain's clock after the port falls, and releases it through a two-flop
synchronizer and one more register on that clock, three rising edges after
the port rises. The pixel FIFO is cleared at once and released two rising
edges after the port rises. The pixel
and core resets also reach the other side of the pixel FIFO through a
synchronizer of their own, and the core reset reaches the register port
through one on ``lite_clk``. No port accepts a transfer while the logic behind
it is in reset: the handshakes of the roadmap read port, the overlay stream,
the tile requests and, in a lite reset, the register port stop as soon as the
reset port falls (Reset seen at the ports).

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
     - Kept
   * - ``lite_rst_n``
     - one ``lite_clk`` cycle (1.428 ns)
     - every register of the register file to its default (CTRL.blank_untracked
       too), any register transfer in progress, which gets no response, and
       an address or data not yet held with its pair
     - STATUS, the counters, FIT_STATUS, RESULT_k, the phase table and
       every engine state, which live in the core domain
   * - ``core_rst_n``
     - two ``pix_clk`` plus three ``core_clk`` cycles (13.56 ns)
     - STATUS, UNTRACKED_COUNT, FRAME_COUNT, FIT_STATUS, the results, the
       phase table, the overlay's untracked flag, every engine state, both
       pixel FIFO pointers, commands in flight to the core
     - the register file's read-write registers
   * - ``pix_rst_n``
     - two ``pix_clk`` plus three ``core_clk`` cycles (13.56 ns)
     - both pixel FIFO pointers and the FIFO contents. The frame in capture
       is aborted as in Pixel stream above, by the pre-filter at the second
       ``core_clk`` rising edge after ``pix_rst_n`` falls: windows it
       completed are still
       scored, and a frame aborted before its first filtered row is
       untracked.
     - registers, the phase table, the scoring and fits of earlier frames
       and the overlay

The pixel and core lengths let both ends of the pixel FIFO clear before
either end leaves reset. They are derived in the pixel input chapter of the
specification.

Since the register file's defaults have CTRL.enable low, a lite reset alone
disables the engine from the next start of frame. The frame in progress keeps
the settings latched at its start, and the overlay frame in progress keeps
its latched entry and settings, its latched blank included, until the next
first-tile request. A pixel reset alone leaves the untracked flag and the
latched blank as they are. A core reset requires the memory system's
read channel to be reset with it, because bursts outstanding at the reset are
forgotten by the block and their data must not arrive afterwards.

Reset seen at the ports
-----------------------

.. list-table::
   :header-rows: 1

   * - Port group
     - While the reset is asserted
     - After the reset ends
   * - register port, lite or core reset
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low,
       in a lite reset at once and in a core reset from the first
       ``lite_clk`` rising edge after ``core_rst_n`` falls (below). In a
       lite reset ``s_axil_bvalid`` and ``s_axil_rvalid`` are low at once
       and no response is shown. In a core reset alone a transfer held at
       the fall can still be carried out, with its response, at the first
       ``lite_clk`` rising edge after it, no response starts later, and a
       response already valid stays valid until it is taken.
     - see the next section
   * - pixel stream, pixel or core reset
     - beats are discarded
     - beats are taken again from the third ``pix_clk`` rising edge after the
       later of ``pix_rst_n`` and ``core_rst_n`` rises, and dropped until a
       start-of-frame beat
   * - roadmap read port, core reset
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low
     - no burst is outstanding, and the memory system, reset with the core,
       returns no data of earlier bursts
   * - overlay stream and tile requests, core reset
     - ``s_req_ready`` and ``m_ovl_tvalid`` are low
     - a request can be made in the first cycle after the reset ends. It
       must be a first-tile request, and tiles are zeros until a frame has
       been fitted, because the phase table is empty

Register port after a reset
---------------------------

After ``lite_rst_n`` rises, the lite reset ends at the third ``lite_clk``
rising edge and the port is ready from that edge, so a transfer presented in
the first cycle after the reset is accepted at the fourth ``lite_clk`` rising
edge after ``lite_rst_n`` rises.

The register file takes the core reset through a synchronizer of its own on
``lite_clk``, which ``core_rst_n`` clears at once and whose register the
port's handshakes, held transfers and read-write registers all read. The port
therefore takes the core reset at the first ``lite_clk`` rising edge after
``core_rst_n`` falls. A handshake can still complete at that edge, and none
completes from the next edge on. Where the fall lies within the register's
setup time before that first edge, the port takes the reset one edge later.
The readies change only at ``lite_clk`` rising edges, except that a lite
reset drops them at once.

After ``core_rst_n`` rises, the core logic leaves reset at the third
``core_clk`` rising edge, and the register port is ready from the third
``lite_clk`` rising edge and accepts from the fourth.

An address or data accepted before the port takes a core reset, and not yet
carried out, is carried out at the fourth ``lite_clk`` rising edge after
``core_rst_n`` rises, where ``s_axil_bvalid`` or ``s_axil_rvalid`` rises.

A lite reset takes no handshake from the moment ``lite_rst_n`` falls, and
clears the held address and data at the first ``lite_clk`` rising edge after
it, so it discards an address or data whose pair is not yet held. A write
whose address and data are both held at that edge, with no response waiting,
is carried out whole at it: its command or STATUS clear reaches the core, the
reset then returns its register to the default, and its response is never
shown. A read held at that edge is carried out the same way without a
response.

Register port
=============

Transfers
---------

The register file is an AXI4-Lite slave on ``lite_clk`` that holds one write
and one read at a time. Write address and write data are accepted
independently, each when its ready is high. A write is carried out at the
first ``lite_clk`` edge at which both are held and no write response is
waiting, and ``s_axil_bvalid`` rises with it. The ready of each write channel
is low from its acceptance until the write is carried out.

A read address is accepted when no read is held and no read data is waiting.
The read data is taken at the next ``lite_clk`` edge and ``s_axil_rvalid``
rises with it, so ``s_axil_arready`` stays low from the acceptance until the
read data has been taken.

.. list-table:: Latency in ``lite_clk`` cycles
   :header-rows: 1

   * - Step
     - Edge
   * - write address and data accepted
     - E
   * - register written, ``s_axil_bvalid`` high
     - E + 1
   * - command or status clear pulse in the core
     - the ``core_clk`` cycle that ends at E + 2
   * - read address accepted
     - E
   * - read data taken, ``s_axil_rvalid`` high
     - E + 1

Every response is OKAY. Bits 1 and 0 of both addresses and both PROT inputs
are ignored. A read of an unmapped address returns 0. A write to an unmapped
address, to a read-only register or to a phase-table word changes nothing.

Byte strobes
------------

A write changes exactly the bytes whose ``s_axil_wstrb`` bit is set. The other
bytes keep their value, and a field that spans two bytes can be half
written. COMMAND and STATUS act only on bits 7 to 0, so a write to them with
``s_axil_wstrb[0]`` low captures no template and clears no status bit.

Commands
--------

A write to COMMAND or STATUS makes a pulse of one ``lite_clk`` cycle for each
set bit in the register file. The core turns each such pulse into a pulse of
exactly one ``core_clk`` cycle (``cmd_capture_template``, ``status_clear``).
A pulse is made only by a completed write, so no reset can create a command.
A core reset during the pulse loses the command. A lite reset loses a write
whose address or data was not yet held when it fell, and carries out one whose
address and data were both held (Register port after a reset).

Register map
============

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D435230
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - engine enable, update shift, respiratory shift enable, blank of
       untracked overlays
   * - 0x008
     - FRAME_SIZE
     - RW
     - 0x04000400
     - frame width and height
   * - 0x00C
     - COMMAND
     - WO, reads 0
     - 0x00000000
     - template capture
   * - 0x010
     - STATUS
     - RW1C
     - 0x00000000
     - sticky event bits
   * - 0x014
     - UNTRACKED_COUNT
     - RO
     - 0x00000000
     - frames not tracked, saturating
   * - 0x018
     - FRAME_COUNT
     - RO
     - 0x00000000
     - frames ended, wrapping
   * - 0x01C
     - FIT_STATUS
     - RO
     - 0x00000000
     - outcome of the last fit
   * - 0x020
     - RESP_SCALE
     - RW
     - 0x00000000
     - respiratory shift scale
   * - 0x024
     - DET_THRESHOLD
     - RW
     - 0x00000000
     - determinant threshold of the fit
   * - 0x028
     - ROADMAP_BASE
     - RW
     - 0x00000000
     - roadmap byte address
   * - 0x02C
     - ROADMAP_PHASE
     - RW
     - 0x00000000
     - roadmap stride between phases
   * - 0x030
     - ROADMAP_ROW
     - RW
     - 0x00000400
     - roadmap stride between rows
   * - 0x040 + 8k
     - WINDOW_k_POS
     - RW
     - 0x00000000
     - search window k position, k = 0 to 7
   * - 0x044 + 8k
     - WINDOW_k_CFG
     - RW
     - 0x00000000
     - search window k enable, role and weight
   * - 0x080 + 4k
     - TEMPLATE_k_POS
     - RW
     - 0x00000000
     - template k position
   * - 0x0A0 + 4k
     - RESULT_k
     - RO
     - 0x00000000
     - last correlation result of window k
   * - 0x100 + 0x20e + 4i
     - PHASE_e word i
     - RO
     - 0x00000000
     - phase-table entry e = 0 to 15, word i = 0 to 6

Every other address in 0x000 to 0xFFF, including word 7 of each phase-table
entry, is unmapped.

Fields
------

Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - 0
     - enable
     - frames are tracked. Sampled at each start of frame, so a change
       takes effect with the next frame.
   * - CTRL
     - 6:4
     - update shift k
     - phase-table update entry + ((fit - entry) >> k), 0 replaces the
       entry
   * - CTRL
     - 8
     - respiratory enable
     - the scaled diaphragm shift is added to the translation
   * - CTRL
     - 12
     - blank_untracked
     - an overlay frame whose phase comes from an untracked frame is sent
       as zeros (release 1.2 on)
   * - FRAME_SIZE
     - 10:0
     - width W
     - pixels a line, a multiple of 8 from 64 to 1024
   * - FRAME_SIZE
     - 26:16
     - height H
     - lines a frame, 64 to 1024
   * - COMMAND
     - 7:0
     - capture
     - a 1 in bit k captures template k in the first frame announced one
       ``core_clk`` cycle or more after the ``lite_clk`` edge at which
       ``s_axil_bvalid`` of the write rises (see the table of settings)
   * - STATUS
     - 0
     - untracked
     - a frame was not tracked
   * - STATUS
     - 1
     - fallback
     - a fit fell back to a translation
   * - STATUS
     - 2
     - unchanged
     - a fit left its entry unchanged
   * - STATUS
     - 3
     - warp range
     - the latched transform is outside the warp's range, tiles are zeros
   * - STATUS
     - 4
     - warp region
     - a tile region exceeds a tile buffer, the tile is zeros
   * - STATUS
     - 5
     - read error
     - a roadmap burst returned an error response, the tile is zeros
   * - STATUS
     - 6
     - FIFO overrun
     - pixel beats were lost because the pixel FIFO was full
   * - STATUS
     - 7
     - peak on edge
     - a correlation peak lay on the edge of the search range
   * - UNTRACKED_COUNT
     - 15:0
     - count
     - frames not tracked since the core reset, stops at 65,535
   * - FRAME_COUNT
     - 15:0
     - count
     - frames ended since the core reset, modulo 65,536
   * - FIT_STATUS
     - 1:0
     - case
     - 0 affine, 1 translation, 2 unchanged
   * - FIT_STATUS
     - 7:4
     - phase
     - phase bin of the fitted frame
   * - FIT_STATUS
     - 15:8
     - points
     - number of cardiac points used, 0 to 8
   * - RESP_SCALE
     - 15:0
     - x scale
     - signed, 8 fraction bits, times the diaphragm window's dy
   * - RESP_SCALE
     - 31:16
     - y scale
     - signed, 8 fraction bits, times the diaphragm window's dy
   * - DET_THRESHOLD
     - 31:0
     - threshold
     - unsigned, in units of 256 px^4 with the weights as integers. The fit
       falls back to a translation when the determinant is below it, scaled
       as the fit unit chapter gives.
   * - ROADMAP_BASE
     - 31:4
     - base
     - byte address of phase 0, bits 3:0 read 0
   * - ROADMAP_PHASE
     - 31:12
     - phase stride
     - bytes from one phase's roadmap to the next, bits 11:0 read 0
   * - ROADMAP_ROW
     - 15:4
     - row stride
     - bytes from one roadmap row to the next, bits 3:0 read 0
   * - WINDOW_k_POS
     - 9:0
     - x
     - left column of the 80 x 80 window
   * - WINDOW_k_POS
     - 25:16
     - y
     - top row of the window
   * - WINDOW_k_CFG
     - 0
     - enable
     - the window is captured and scored
   * - WINDOW_k_CFG
     - 1
     - diaphragm
     - the window tracks the diaphragm, not a cardiac point
   * - WINDOW_k_CFG
     - 15:8
     - weight
     - weight of the window's point in the fit
   * - TEMPLATE_k_POS
     - 9:0
     - x
     - left column of the 32 x 32 template
   * - TEMPLATE_k_POS
     - 25:16
     - y
     - top row of the template
   * - RESULT_k
     - 7:0
     - dx
     - signed displacement in quarter pixels
   * - RESULT_k
     - 15:8
     - dy
     - signed displacement in quarter pixels
   * - RESULT_k
     - 16
     - found
     - a peak was found
   * - RESULT_k
     - 17
     - edge x
     - the peak lies on the edge of the range in x
   * - RESULT_k
     - 18
     - edge y
     - the peak lies on the edge of the range in y
   * - RESULT_k
     - 19
     - valid
     - a result for window k has arrived since the core reset
   * - PHASE_e word 0 to 5
     - 31:0
     - a, b, c, d, e, f
     - coefficient sign-extended to 32 bits, 14 fraction bits. a, b, d
       and e have 18 bits, c and f 26 bits.
   * - PHASE_e word 6
     - 0
     - valid
     - the entry holds a fit

Windows and templates are clamped inside the frame by the search store
(x at most W - 80 or W - 32, y at most H - 80 or H - 32). The registers hold
the value written, not the clamped one. A frame narrower or lower than 80
pixels captures no window, though it can still capture templates. Values of
FRAME_SIZE outside the ranges above are stored but not supported.

Each setting is taken by the unit that uses it at a fixed point:

.. list-table::
   :header-rows: 1

   * - Setting
     - Taken
   * - CTRL.enable, FRAME_SIZE for the search
     - at each start of frame taken by the pre-filter, for that frame
   * - WINDOW_k_POS, WINDOW_k_CFG, TEMPLATE_k_POS
     - in the cycle after each frame is announced, held for that frame
       until its fit is done
   * - COMMAND (capture)
     - a command whose ``s_axil_bvalid`` rises one ``core_clk`` cycle or
       more before a frame is announced counts for that frame
   * - CTRL update shift
     - during the phase-table update, a few cycles before a fit ends
   * - CTRL respiratory enable
     - when a fit starts
   * - RESP_SCALE, DET_THRESHOLD
     - while a fit runs
   * - FRAME_SIZE for the overlay, ROADMAP_BASE, ROADMAP_PHASE, ROADMAP_ROW,
       CTRL.blank_untracked
     - at each accepted first-tile request, for that overlay frame

A frame is announced by the pre-filter once its start-of-frame beat has been
taken and the frame before has left the filter. The announcement comes at the
later of two points. The first is at most one ``pix_clk`` cycle plus six
``core_clk`` cycles after the ``pix_clk`` edge that takes the start-of-frame
beat. The second applies when the frame follows the one before closely,
because the last four rows of that frame are flushed first. It is at most
8/7 (W + 4) + 30 ``core_clk`` cycles after the edge that takes the last beat
of the frame before, W being that frame's width, so about 1,205 cycles after a
frame 1,024 wide (1,188 in the pre-filter unit bench). A window or template
setting written, or a capture command sent, between the start-of-frame beat
and the announcement therefore applies to the new frame.

The settings that a fit reads are best changed between fits, for example
after FIT_STATUS or FRAME_COUNT has changed, because a write during a fit can
apply to part of it.

Collisions and ordering
=======================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A read and a write of one register accepted at the same ``lite_clk``
       edge
     - The read returns the value before the write. This holds for STATUS
       and a clear too.
   * - A read accepted one ``lite_clk`` edge after a write
     - The read returns the written value of a read-write register, but the
       value of STATUS before the clear, because the clear reaches the core
       one ``lite_clk`` cycle later.
   * - A read accepted two or more edges after a write, or after the write's
       response was taken
     - The read sees the write, including a STATUS clear.
   * - A status clear in the ``core_clk`` cycle of an event of that bit
     - The bit stays set. An event one cycle before the clear is cleared and
       an event one cycle after it sets the bit.
   * - Write address and write data in different cycles
     - Each is held until the other arrives. Their order is free.
   * - A second write while the first one's response waits
     - Its address and data are accepted once the first has been carried
       out, and it is carried out once the first response is taken.
   * - A counter event during a read of the counter
     - The read returns the count at the edge at which the data is taken.
   * - A phase-table update between the reads of one entry's words
     - Each word is correct for the entry at its own read, so the seven
       words can belong to two updates. A consistent entry is read while no
       frame is being fitted, for example with FRAME_COUNT and FIT_STATUS
       unchanged across the reads.
   * - A setting written during a frame
     - It takes effect at the point given in the table of settings above. A
       frame being scored keeps the window and template settings of its own
       announcement, so they may be changed for the next frame at any time.
   * - Two capture commands for one template before the next announcement
       of a frame
     - One capture.
   * - A capture command against the start of frame that follows it
     - A command whose ``s_axil_bvalid`` rises one ``core_clk`` cycle or
       more before the frame is announced counts for that frame, even when
       it was written after the frame's start-of-frame beat. It stays
       pending for a later tracked frame
       when the frame is untracked, when window k is still held by an earlier
       frame, or when an abort cuts the capture short.
   * - A tile request during a prefetch
     - A request for a tile held in a buffer is served at once, and one for
       the tile being filled waits for that fill. Any other request is a
       miss, which cancels every fetch in flight. An address already on the
       port is still handed over, and the beats of every burst already sent
       are taken and discarded, error responses included, before the missed
       tile's data. A first-tile request also empties both buffers.
   * - A first-tile request while the fit of the most recent frame is
       pending
     - The request is held with ``s_req_ready`` low until that frame is
       fitted or marked untracked. It is accepted no earlier than the cycle
       after the hold ends, and then latches the new entry.
   * - A first-tile request while a tile is being sent
     - The request waits until the last beat of that tile has been read from
       its buffer and every earlier request has started. Beats still in the
       output queue are sent first.
   * - A register write against a first-tile request
     - The request latches the register values of its acceptance cycle. A
       write whose ``s_axil_bvalid`` rises at or before the start of that
       cycle applies to the new overlay frame, and a later one to the next.
   * - Capture writes against row fetches in the search store
     - Each memory macro takes one access a cycle. Capture writes come first,
       because the pixel stream has no back-pressure, and a row fetch waits
       for a cycle in which its macro has no write, so responses stay in
       request order. Of two capture writes to one macro in one cycle, the
       lower-numbered writer goes first and the other follows in the next
       cycle. A read of a word issued before its capture write returns the
       old word, which does not arise in operation because no window is read
       before its job.


Verification
============

The register file and the event unit are checked by their own unit testbench
(tests/unit/regs) from four random start states, all of which pass. It covers
the reset values of every address, reads and writes with every byte strobe
pattern, writes to read-only and unmapped words, write-one-to-clear, a clear
in the cycle before, of and after its event, a read and a write of one word in
one cycle and one and two cycles apart, commands as single ``core_clk``
pulses, each reset alone and together at its minimum length with an odd number
of commands before it, each reset in each of the eight ``core_clk`` cycles
that follow a command's acceptance, the first access after each reset, and
resets at random times in the middle of random traffic. Throughout the run it
asserts, edge by edge, the handshakes and responses that each reset allows
(Register port after a reset).

The top-level testbench (``tb/``) drives every port of the block from its own
register, pixel, memory and display models, and compares each register read
and the checksum of each overlay tile with the reference model. In every run
it asserts that no port completes a transfer while the logic behind it is in
reset, that an overlay beat stays unchanged until it is taken, that
``m_ovl_tvalid`` stays high within a tile, that ``m_ovl_tlast`` marks beat
255, and that every burst is INCR, aligned, within 4 KB and one of at most
32 outstanding. The warp runs also check that a buffered tile's first beat
comes within 10 cycles of acceptance, and the workload that no display cycle
is left idle from the end of the second raster tile to the last, so that the
tiles from the second on follow one every 256 cycles.
The track and size runs read RESULT_k in the middle of each scoring job to
check the job order, for windows completed in different rows, for two
windows completed with the same beat, and for a window that completes after a
higher-numbered one and must be scored after it. The warp run also counts the
read beats that follow a first-tile request away from the last tile's
successor, which must be that tile and its two prefetches alone. Its runs are regs, track, size,
untracked, warp, warp_steep, resets, reset_min, midframe, scale, overlap and workload. The register collisions are checked exactly only in the unit
testbench, because the top-level regs run accepts either value of a read
that meets a write.

The runs also take the block through the corner cases below, each compared
with the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner cases
   * - track
     - the respiratory shift of a diaphragm window added to a one-point
       translation, a template written at (1000, 1000) and clamped to the
       bottom-right corner of a 256 x 160 frame, whose window finds its peak
       on both edges of the range and sets STATUS bit 7, which is then
       cleared, and a bright disc that drives the filter output to 0 and 255
   * - overlap
     - capture writes of template 0 into the macro from which a job reads
       template 1, a frame that finds both context slots taken and is
       untracked, and a later job on the template captured during the other
       job
   * - warp
     - an overlay frame 120 pixels wide, read address ready low half the
       time, and a miss that cancels the fill of the tile after next, whose
       error response marks no tile, then that tile requested again and sent
       as zeros
   * - warp_steep
     - a live frame mirrored about a column, fitted to a = -1
   * - resets
     - frames cut short by the next start of frame, one before its first
       filtered row, one with its window incomplete, and one right behind
       a frame whose flush goes on and completes its window

Coverage
--------

Sign-off's coverage check runs the twelve runs on the RTL with line and branch
coverage, counting each module once over its instances. Both figures must be
at least 90%. On commit a7d0b18 the command::

  signoff run signoff/mcr.toml --only design,bench,coverage -j 4

gave the figures below. The bench runs took 490 s in all on a shared machine,
against 397 s for the runs of commit eb0324c in an earlier run of the same
bench check. They simulate 17.7 million core cycles, 11% more than before.
The whole sign-off of the frozen RTL (973a021, ``runs/signoff_whole.rst``)
gave the same figures, with the bench runs at 520 s of one core in all.

.. list-table::
   :header-rows: 1

   * - Commit
     - Lines
     - Branches
   * - eb0324c
     - 98.80% (2,543 of 2,574)
     - 97.94% (1,141 of 1,165)
   * - a7d0b18
     - 99.73% (2,549 of 2,556)
     - 99.31% (1,150 of 1,158)
   * - 973a021
     - 99.73% (2,549 of 2,556)
     - 99.31% (1,150 of 1,158)

The exclusions in ``signoff/coverage.toml`` take out seven points that no
input can reach.

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - Reason
   * - ``mcr_corr_feed``
     - the step of the request and response counters to a second shadow row
     - At L = 16 the lanes form one row, so both row counters are loaded
       with 0, which is already the last row, and only this step could
       change them.
   * - ``mcr_corr_control``
     - the default item of the sequencer's state case
     - The state is an enum of six values in three bits, reset to IDLE and
       only assigned named values.
   * - ``mcr_fit_solver``
     - the zero arm of ``narrow_index``
     - Its only caller passes a select inside the narrow registers' range.

Eight points are not reached and not excluded, the same on a7d0b18 and 973a021:

.. list-table::
   :header-rows: 1

   * - Location
     - Code not reached
     - Why no run reaches it
   * - ``mcr_corr_control.sv`` 79
     - the gap counter held at 127
     - A gap between passes ends at 64 cycles once the shadow fill is
       ready, and every peak search of the runs ended before 127.
   * - ``mcr_corr_control.sv`` 215
     - a row change that waits for the shadow fill
     - The ten reads of a row's fill and their latency take about half of
       the row's 32 cycles, and capture writes delay them by a few cycles.
   * - ``mcr_fit.sv`` 129
     - the count of pending last lines held at 3
     - Every frame ends a few lines after its last line, before the next
       frame's last line, so the count is never above 1.
   * - ``mcr_fit.sv`` 159 and 160
     - a tracked frame end in the same cycle as the end of a fit
     - The two events are seldom one cycle apart and no run aims at it.
   * - ``mcr_search_store.sv`` 431
     - an abort that ends the frame in capture while a later frame waits
       for its first row
     - A later frame starts only after the input of the frame before has
       ended, and an abort then ends only the later frame, because the flush
       of the one before goes on.
   * - ``mcr_store_memory.sv`` 64
     - a second read queued behind a read that waits for a capture write
     - The overlap run stalls reads on template 0's writes, but none of the
       stalls falls before another request of the same fill.
