==========================
Atikokan-MCR specification
==========================

Atikokan-MCR is the motion-compensated roadmap engine of a cardiac angiography
processor. It receives each live X-ray frame from the detector, band-pass
filters it, finds the catheter tip, the guidewire markers and the diaphragm
edge by normalized template correlation, fits an affine motion model from the
cardiac points, and warps the stored contrast roadmap of the matching cardiac
phase onto the live frame for the display compositor. There is one engine per
chip.

The block is implemented flat in ASAP7 on a seven-metal stack (M1 to M7) at
1.40 GHz. It holds 45 single-port 256 x 64 SRAM macros (fakeram_256x64) and
112,976 standard cells at synthesis (``runs/signoff_whole.rst``) and 137,007
in the release layout with its clock trees, hold buffers and port buffers
(``runs/release.rst``). Its ports, registers and the outcome of
colliding requests are given in the interface description. This document
gives the function, the arithmetic and the implementation plan from which the
RTL, the reference model and the testbench are written.

Data flow
=========

A frame enters on ``pix_clk`` as a 64-bit AXI4-Stream of four 16-bit pixels a
beat, with the ECG phase bin on its start-of-frame beat. It crosses into
``core_clk`` through an asynchronous FIFO, is filtered by the pre-filter, and
the search store writes its search windows and templates. When the last row
of a window has been stored, the correlation array scores that window against
its template. When every enabled window of the frame is scored, the fit unit
solves the affine transform and updates the frame's entry of the 16-bin phase
table. The warp engine serves the compositor's tile requests from the phase
table entry of the most recent frame, fetching roadmap pixels over a 128-bit
AXI4 read port and answering with four bilinear overlay pixels a cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
     - Clock
     - Macros
   * - Pixel input
     - AXI4-Stream sink, 16-entry asynchronous FIFO of 70-bit words
     - ``pix_clk``, ``core_clk``
     -
   * - Pre-filter
     - separable 9-tap CSD band-pass, vertical then horizontal
     - ``core_clk``
     - 8 line buffers
   * - Search store
     - window and template capture, arbiter, row fetch
     - ``core_clk``
     - 25 window, 4 template
   * - Correlation array
     - ``LANES`` lanes of multiply-accumulate, normalizer, peak and
       quarter-pixel refinement
     - ``core_clk``
     -
   * - Fit unit
     - weighted least-squares affine, respiratory shift, phase table
     - ``core_clk``
     -
   * - Warp engine
     - tile prefetch, tile buffers, affine address step, bilinear
       interpolation, overlay stream
     - ``core_clk``
     - 8 tile buffers
   * - Registers
     - AXI4-Lite slave and register file, core-side status and counters
     - ``lite_clk``, ``core_clk``
     -

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 714 ps
     - port, the detector pixel clock times eight
   * - ``pix_clk``
     - 5.71 ns
     - port, recovered from the detector link, asynchronous to ``core_clk``
   * - ``lite_clk``
     - 1,428 ps
     - port, ``core_clk`` divided by two outside the block, its rising
       edges on every other ``core_clk`` rising edge

``lite_clk`` and ``core_clk`` are timed together, so signals between the
register file and the core are ordinary synchronous paths. The only
asynchronous crossings are the pixel FIFO pointers and the resets. In scan
shift all three clock ports run at 200 MHz from the tester, ``scan_en`` is 1
and the resets are held inactive.

Resets
======

Each of ``core_rst_n``, ``pix_rst_n`` and ``lite_rst_n`` is active low,
asserts asynchronously and releases through a two-flop synchronizer in its
own domain. Every other flip-flop resets synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. The pixel and core resets also reach
the other domain of the pixel FIFO through a synchronizer of their own, so
both ends of the FIFO clear together, and the core reset reaches the register
port through one on ``lite_clk``.

The first stage of each synchronizer clears as soon as its reset input falls.
The logic of the domain takes the reset from a register on the domain's clock
behind the synchronizer, so it is in reset from the first rising edge after
the input falls until the third after it rises, and state that a reset keeps
never sees the asynchronous edge. Only the pixel FIFO, whose every flip-flop the pixel and core resets
clear, and the port handshakes that a reset stops at once see the input
directly (Reset seen at the ports, in the interface description).

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each reset does when it is applied alone, and its minimum
low time. The pixel and core lengths are derived in the pixel input chapter
(Minimum reset length), where both ends of the FIFO must clear before either
leaves reset. The lite length covers the register file's own synchronizer.
What each port shows during and after a reset is given in the interface
description (Clocks and resets).

.. list-table:: Resets applied alone
   :header-rows: 1
   :widths: 14 16 46 24

   * - Reset
     - Minimum low time
     - Effect
     - Kept
   * - ``pix_rst_n``
     - two ``pix_clk`` plus three ``core_clk`` cycles, 13.56 ns
     - Both pixel FIFO pointers are cleared and its contents dropped. The
       frame in capture is aborted: the pre-filter takes the abort at the
       second ``core_clk`` rising edge after ``pix_rst_n`` falls. Windows
       that it completed before the
       abort are still scored and fitted, and a frame aborted before its
       first filtered row is untracked. A flush of the frame before goes on.
       Beats are then discarded until a start of frame.
     - registers, phase table, scoring and fits of earlier frames, overlay
   * - ``core_rst_n``
     - two ``pix_clk`` plus three ``core_clk`` cycles, 13.56 ns
     - Every engine state is cleared: both FIFO pointers, the pre-filter,
       the context slots, held windows, pending template commands and
       template sums, the correlation job, the fit and the phase table, the
       warp engine's latched entry, buffers and reads in flight, STATUS, the
       counters, FIT_STATUS and RESULT_k. Commands on their way to the core
       are lost. The register port accepts no transfer from the second
       ``lite_clk`` rising edge after ``core_rst_n`` falls to the third
       after it rises. The memory system's read channel must be reset with
       it.
     - read-write registers, SRAM contents (templates must be captured
       again before they are used)
   * - ``lite_rst_n``
     - one ``lite_clk`` cycle, 1.428 ns
     - Every register of the register file returns to its default, so
       CTRL.enable is 0 and the engine ignores frames from the next start of
       frame. A register transfer in progress ends without a response. The
       next first-tile request latches the default frame size and roadmap
       addresses unless software has written them again.
     - all core state, including STATUS, the counters, the phase table and
       the overlay frame in progress

Sizing parameter
================

``LANES`` (L) sets the number of correlation lanes. The lanes form a block of
Lx by Ly search offsets.

.. list-table::
   :header-rows: 1

   * - L
     - Lx x Ly
   * - 16
     - 16 x 1
   * - 24
     - 24 x 1
   * - 32
     - 16 x 2
   * - 48
     - 48 x 1
   * - 64
     - 16 x 4

Any other value is rejected at elaboration. The value used for the block is
stated in the README with the synthesis run that set it.

Loop time
=========

The loop time runs from the end of a frame's last input line (its last beat
at the pixel port) to the last pixel of that frame's overlay, with the
display taking a beat in every cycle. It must stay below 2 ms at every
allowed L. The figures below are derived, not measured, for the slowest
case: eight enabled windows whose last row is the last
row of a 1024 x 1024 frame, so that every job starts after the last line,
and a compositor that requests the first tile of the overlay one cycle after
the last beat and then all 1,024 tiles in raster order. The memory system is
taken to return the first beat of a burst 140 cycles after its address and
then one beat a cycle.

.. list-table:: Loop time, derived, in ``core_clk`` cycles of 714 ps
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - L = 16
     - L = 48
   * - crossing, flush of the last four rows (4 x 257 cycles) and the
       filter and store pipelines, about
     - 1,060
     - 1,060
   * - eight jobs of 1,088 (P + R) + 2L + 58 cycles each (correlation
       chapter, Pass schedule)
     - 8 x 160,026 = 1,280,208
     - 8 x 55,642 = 445,136
   * - fit of eight points, at most about (fit chapter, Implementation)
     - 4,400
     - 4,400
   * - hold released, first-tile request seen and accepted
     - 2
     - 2
   * - first tile: latch, plan, 140 cycles of memory latency, fill and read
       pipeline, about (warp chapter, Read pipeline and latency)
     - 350
     - 350
   * - second tile, from the first tile's first beat to its own, near the
       identity (warp chapter, Sustained rate)
     - 318
     - 318
   * - 1,023 tiles from the second on at 256 cycles each
     - 261,888
     - 261,888
   * - total
     - 1,548,226
     - 713,154
   * - loop time
     - 1.105 ms
     - 0.509 ms

The job cycles assume that the store answers every read in time, which it does
while capture writes leave its macros enough free cycles (correlation chapter,
Window feed). The fit figure was measured in the fit unit bench
(``tests/unit/fit/run.sh``). The first-tile figure is the warp chapter's
estimate for a tile of 34 rows of three beats. The job cycles dominate, and
they fall as L grows, so L = 16 gives the longest loop of the allowed values.
It leaves 0.89 ms of the 2 ms. Counted from the first beat of the last line
instead, the loop is one line time (2,048 cycles, 1.46 us) longer.

The top-level testbench's workload run (``+test=workload``) streams a 1024 x
1024 frame whose eight windows end 56 and 8 rows above the last row, so four
jobs start before the last line. On the frozen RTL (973a021) at the block's
L = 16 it prints ``loop_ns`` 1,027,620 (1.028 ms) in the whole sign-off
(``runs/signoff_whole.rst``) and in the release run (``runs/release.rst``), against 1.029 ms from the same derivation for
its windows. The same run at L = 48, built from a copy of the top level with
the parameter changed, was last made on revision fde790d and printed no loop
figure. Its first job ended before the frame did, the search store's end
report (``fe_complete``) then left that window out, and the fit used seven of
the eight points, so the overlay differed from the model. That fault of the
RTL was fixed in revision 698a395, and the L = 48 run has not been made on
the frozen RTL.

Frame interval for tracking
===========================

A frame is tracked when, at its first filtered row, a context slot is free
and none of its enabled windows is still held by an earlier frame, that is,
captured and not yet scored. The shortest frame interval at which every frame is tracked is derived for each
L in the search store chapter (`Frame rate for tracking`_), for the same
worst case of windows that end on the last row. Frames that come faster are
counted as untracked, and their overlay is drawn from the phase table as it
stands.

Overlay rate
============

With tile requests in raster order, the display never stalling and the
memory latency above, the warp engine sends the tiles of 32 x 32 pixels of an
overlay frame from the second on back to back, one every 256 ``core_clk``
cycles, four pixels a cycle or 5.6 Gpixel/s. The second tile's first beat
follows the first tile's by 164 cycles plus the fill of its region, 318
cycles near the identity and at most 404 for the regions that keep the rate
(warp chapter, Sustained rate). A full overlay of a 1024 x 1024 frame
therefore takes 1,023 x 256 = 261,888 cycles from the second tile's first
beat, and 262,206 cycles (187 us) from the first tile's first beat near the
identity.
The rate was measured at 256.0 cycles a tile from the second tile on, with no
idle display cycle, by the warp unit bench (``tests/unit/warp/run.sh``, cases
identity_row and the rotations up to 10 degrees), and with no idle display
cycle from the end of the second tile to the last of the 1,024 tiles of the
workload run in the whole sign-off. It holds while a tile's region needs at
most 52 rows of three beats or 40 rows of four beats, because its fill must
end within the 256 cycles of the tile before. A larger region, a tile requested
out of raster order, a stalled display or a slower memory lowers the rate.
Derived from the tile region, a tile near the identity reads 33 or 34
bursts of three 16-byte beats, about 1.6 KB, so the read port carries about
6.3 bytes a cycle (about 9 GB/s) at this rate. The workload run in the whole
sign-off read 34,671 bursts for its 1,024 tiles, 33.9 a tile, and at least
101 beats (about 1.6 KB) a tile.

.. include:: units/pixel_input.rst
.. include:: units/prefilter.rst
.. include:: units/search_store.rst
.. include:: units/correlation.rst
.. include:: units/fit.rst
.. include:: units/warp.rst
.. include:: physical.rst
