Pre-filter
==========

The pre-filter band-passes each frame with a fixed, symmetric, separable
9-tap filter, vertical and then horizontal, and sends the result to the search
store as 8-bit offset-binary pixels, four a beat. The band-pass removes the
slowly varying background of the X-ray image and the pixel noise, so that the
correlation sees the edges of the catheter, the guidewire markers and the
diaphragm. Its coefficients are canonic signed-digit (CSD) constants and the
filter is built from shifts and adders only.

Eight line buffers hold the eight input lines above the current one. Each
input beat reads all eight at its column, so the vertical filter has its nine
taps for four pixels at once, and the beat is written over the oldest line in
the next cycle. The horizontal filter takes the vertical results of three
consecutive beats. Rows beyond the frame's edges repeat its first or last row,
columns beyond them its first or last column.

The unit is ``mcr_prefilter`` with the submodules ``mcr_prefilter_taps`` (tap
selection and edge padding), ``mcr_prefilter_fir`` (one 9-tap filter, used
four times vertically and four times horizontally) and
``mcr_prefilter_horizontal`` (horizontal window, filters and output). The
reference model is ``model/prefilter.py`` and the coefficient design is
``model/csd_design.py``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``cfg_enable``, ``cfg_width``, ``cfg_height``
     - in
     - CTRL.enable and FRAME_SIZE, taken at a start of frame.
   * - ``px_valid``, ``px_ready``, ``px_data``, ``px_sof``, ``px_phase``,
       ``px_eol``
     - in, out, in, in, in, in
     - Beats from the pixel input. ``px_ready`` is combinational from
       ``px_valid``, the beat's flags and the unit's state.
   * - ``px_abort``
     - in
     - Pixel reset in the core domain, a level.
   * - ``frame_start``, ``frame_phase``
     - out
     - A frame is announced, one pulse, with its phase bin.
   * - ``frame_last_line``
     - out
     - Pulse when the first input beat of the last row (row H - 1) of an
       announced frame is taken.
   * - ``flt_valid``, ``flt_data``, ``flt_col``, ``flt_row``
     - out
     - One filtered beat: pixel 4 ``flt_col`` + i of row ``flt_row`` in bits
       8i + 7 to 8i.
   * - ``flt_sof``, ``flt_eof``
     - out
     - With the first beat of row 0 and the last beat of row H - 1.
   * - ``flt_width``, ``flt_height``
     - out
     - The delivered frame's size, valid from ``flt_sof`` to ``flt_eof``.
   * - ``flt_abort``
     - out
     - Pulse, the announced frame that has not had ``flt_eof`` is aborted.
       No further beat of it follows.

Filter design
-------------

The prototype is a 9-tap band-pass with a pass band from 0.08 to 0.30 cycles
a pixel, the difference of two windowed-sinc low-pass filters with cut-offs at
those frequencies and a Hamming window. Its mean is subtracted so that its DC
gain is zero, and it is scaled so that the centre tap is 1. The pass band
keeps structures from about 2 to 12 pixels wide, which covers the guidewire,
the markers and the catheter tip at the detector's resolution, and it rejects
the background, which varies over tens of pixels.

.. list-table:: Prototype, normalized to the centre tap
   :header-rows: 1

   * - h(0)
     - h(1)
     - h(2)
     - h(3)
     - h(4)
   * - 1.000000
     - 0.259390
     - -0.451962
     - -0.236080
     - -0.071348

The coefficients are chosen by the scale search of "Computer Simulation
Results and Analysis for a Root-Raised Cosine Filter Design Using Canonical
Signed Digits" (section II, The Design Method). For each scale s from 1 down to
1/2 in steps of 1/1024, every outer tap s h(k) is replaced by the nearest
number with 8 fraction bits and at most two non-zero CSD digits, or three where
s h(k) is 1/2 or more. The centre tap is then set to minus the sum of the
outer taps, so that the quantized filter also has zero DC gain, and the scale
counts only if that centre tap needs at most three digits. The scale with the
least mean square error between s h and the quantized taps, over all nine
taps, is taken: s = 0.545898, with a mean square error of 4.1e-7.

.. list-table:: Coefficients
   :header-rows: 1

   * - Tap
     - Value
     - CSD digits
   * - c(0)
     - 140 / 256
     - 2^-1 + 2^-4 - 2^-6
   * - c(1), c(-1)
     - 36 / 256
     - 2^-3 + 2^-6
   * - c(2), c(-2)
     - -63 / 256
     - -(2^-2 - 2^-8)
   * - c(3), c(-3)
     - -33 / 256
     - -(2^-3 + 2^-8)
   * - c(4), c(-4)
     - -10 / 256
     - -(2^-5 + 2^-7)

The taps sum to zero. The gain of one pass is 0 at DC, 0.55 at 0.08, a peak
of 1.245 at 0.18, 0.63 at 0.30 and -0.05 at 0.5 cycles a pixel.
``python3 model/csd_design.py`` prints the prototype, the search and these
figures.

The realisation follows "Efficient implementation of 90° phase shifter in
FPGA" (section Hardware architecture). The symmetric taps are added in pairs
before the coefficients, so five products are made instead of nine. Each
product is built for the coefficient's magnitude, whose leading CSD digit is
positive. The three negative taps are summed apart and enter the tap adder
complemented with its carry set, so no adder is spent on negation. A filter
has 14 adders: four pre-adds, six in the products, and four in the tap sums
and rounding.

Arithmetic
----------

For an output pixel at row y and column x of a frame of W x H pixels, with
p(r, c) the 16-bit input, the clamped indices r' = min(max(r, 0), H - 1) and
c' = min(max(c, 0), W - 1), and the integer taps C(k) = 256 c(k):

* vertical: v(y, c) = floor((sum over k of C(k) p((y + k)', c) + 128) / 256),
  signed 17 bits, within -54,271 to +54,272;
* horizontal: t(y, x) = floor((sum over k of C(k) v(y, (x + k)') + 2048) /
  4096), signed 14 bits;
* output: min(max(t + 128, 0), 255).

Both roundings are half up, as an arithmetic shift after adding half. The
overall gain is 1 / 16 of the input counts times the two passes' gains, so a
structure at the peak frequency with an amplitude of 1,300 counts reaches the
limits of the 8-bit output, and larger ones saturate. Inside the filter the
pairs are 18 bits, the products 25 bits and the sums 26 bits, all signed,
which no input can overflow.

Line buffers
------------

The eight buffers are ``mcr_sram`` macros of 256 words. Word c of a buffer
holds pixels 4c to 4c + 3 of one input line, pixel 4c + i in bits 16i + 15 to
16i. Input lines go to the buffers in rotation: a row pointer names the buffer
of the current input line and advances at every line end, across frames, so
line r of a frame that starts with the pointer at b is in buffer
(b + r) mod 8.

An input beat of row r, column c reads word c of all eight buffers in the
cycle it is taken and writes itself into buffer (b + r) mod 8, which holds
row r - 8, in the next cycle. Beats of rows 0 to 3 only write. The read data
arrives three cycles later, and the beat itself is delayed to meet it as the
ninth tap. The read gives the taps of output row r - 4. A rotation by
(b + r - 4) mod 8 puts the eight buffers in tap order, and the edge padding
then replaces each tap above row 0 by the row-0 tap and each tap below row
H - 1 by the row H - 1 tap.

Flush and the next frame
------------------------

The last input line of a frame gives output row H - 5, so rows H - 4 to H - 1
are made after it, from the buffers alone, with their lower taps padded.
These flush beats are issued in every cycle that input leaves free, row by row,
with an empty cycle after each row for the horizontal padding. The flush keeps
the settings of its own frame (width, height, buffer rotation), which are
copied when its last beat is taken.

The next start of frame can follow that last beat by one ``pix_clk`` cycle,
so the flush runs beside the first lines of the next frame, and every line
buffer column must be read by the flush before the next frame overwrites it.
Line k of the next frame is written into the buffer of line H - 8 + k of the
frame before, which flush rows 0 to k still read. A beat of the next frame at
row k, column c is therefore taken only when the flush has issued row k,
column c, that is when the flush position is past (k, c) in raster order, or
the flush has ended. Rows 4 and later of the next frame read the buffers and
produce output, so they wait for the end of the flush, and the output rows
stay in frame order. The flush never waits for input, so the two cannot block
each other.

A frame is announced with ``frame_start`` once its start of frame has been
taken and the frame before has given its ``flt_eof``. Without a flush this is
two cycles after the start of frame is taken. During a flush it is the cycle
after the flushed frame's ``flt_eof``. Beats of row 4 and later, which give
output, are not taken before the announcement, so ``frame_start`` leads the
frame's ``flt_sof`` by at least twelve cycles. At most one announced frame is
open at the output, and ``flt_abort`` always refers to it. Per-frame settings (``cfg_width``,
``cfg_height``, ``cfg_enable`` and the phase bin) are latched when the start
of frame is taken, and ``frame_phase`` is valid with ``frame_start``.

The flush of a frame that is W pixels wide takes about 8 / 7 (W + 4) cycles,
because each beat of the next frame takes one cycle of it for its write. If
the next frame is much narrower, its row 4 arrives before the flush ends and
its beats wait in the pixel FIFO. They do not overflow the 16 words when the
next frame's width W' is at least (W + 4) / 7 - 16, for example W' >= 136
after a frame 1,024 wide. A narrower next frame loses beats, which
``evt_fifo_overrun`` reports and which ends that frame.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - beat taken from the pixel input, or flush beat issued; read of eight
       buffers requested
   * - 1
     - buffer write of an input beat
   * - 3
     - buffer data registered; rotation, edge padding and pre-add
   * - 4
     - CSD products
   * - 5
     - positive and negative tap sums
   * - 6
     - tap adder and rounding, vertical result registered
   * - 7
     - horizontal window (beats c - 1, c, c + 1) and pre-add
   * - 8 to 10
     - products, tap sums, tap adder and rounding
   * - 11
     - offset and saturation
   * - 12
     - ``flt_valid`` high

The horizontal result for beat c is made when the vertical result of beat
c + 1 arrives, or in the empty cycle after the last beat of a row, so a beat
leaves twelve cycles after the beat that completes its window is taken. An
output row follows the input line four lines below it.

Disabled frames
---------------

A start of frame taken while ``cfg_enable`` is 0 starts no frame. The frame's
beats are taken from the pixel input at full rate and discarded, the line
buffers are not written, and no ``frame_start``, ``frame_last_line`` or
filtered beat is given. A flush of the frame before goes on. The next start of
frame is examined again.

Aborts and framing errors
-------------------------

A frame in capture is aborted by ``px_abort`` and by a framing error: a start
of frame inside the frame, an end of line at another column than W / 4 - 1,
or a beat at that column without end of line. An abort ends only the frame in
capture.

* If the frame has been announced, ``flt_abort`` is given in the next cycle,
  its beats in the pipeline are dropped, and none of its rows follows.
* If it has not been announced, because the frame before is still being
  flushed, it is dropped without any output. The flush goes on and the frame
  before is delivered completely.
* The row pointer returns to the aborted frame's first buffer, so the next
  frame meets the flush as the aborted one did.

After an abort, beats are discarded until a start of frame. A start of frame
that caused the abort is taken in a later cycle as the start of a new frame. A
frame whose stream stops before its last line stays in capture until the next
start of frame aborts it.

Resets
------

``rst`` (the core reset) clears every state of the unit: capture, flush,
pipeline, row pointer and output. No ``flt_abort`` is given. The line buffers
keep their contents, which no later frame reads before writing them, because
the first four rows of a frame are padded from row 0. ``px_ready`` is low in
reset.

Verification
------------

``model/prefilter.py`` filters a whole frame bit-exactly by the formulas above.
``tests/cases/prefilter/generate.py`` writes the stimulus, a line for every
``pix_clk`` cycle, and the expected filtered beats from the model.
``tests/unit/prefilter/run.sh`` builds the pixel input and the pre-filter with
the reset synchronizers in Verilator, runs each case from three random start
states, and compares every beat, its row, column, flags and frame size. Its
cases are:

* back_to_back: four frames of 64 x 64 and 128 x 72 with no gap, each start
  of frame one ``pix_clk`` cycle after the last beat of the frame before;
* narrowing: 512 x 64 frames each followed at once by a 64 x 64 frame, whose
  rows wait for the flush, and a 1,024 x 64 frame followed at once by one
  136 wide, the narrowing limit;
* resets: a pixel reset in mid-frame with the stream going on, the next frame
  at once, a disabled frame between two enabled ones, a core reset in
  mid-frame with the next start of frame in the first cycle taken, a pixel
  reset followed by a start of frame one cycle too early, a pixel reset during
  the flush of a 1,024-wide frame with the next frame in its first lines, and
  both resets together during a flush;
* reset_phases: sixteen resets of exactly 13.56 ns, pixel and core in turn,
  eight beats after a start of frame with the stream going on, each at
  another phase of ``pix_clk`` (steps of 373 ps), each followed by a frame
  that must be exact;
* overrun: a 128 x 64 frame right after a 1,024 x 64 frame, just past the
  narrowing limit, which must give one ``evt_fifo_overrun``, abort the narrow
  frame and leave the next frame exact.

Each case also checks the counts of ``frame_start``, ``frame_last_line`` and
``evt_fifo_overrun``, that ``frame_start`` never comes while a frame is open
and leads ``flt_sof`` by twelve cycles, that neither unit gives a beat in
reset, and that no control output is unknown from the first cycle of reset
on. The five cases also pass in a four-state simulation, where a control
output left without reset was seen to fail that check. Three
changes to the RTL were seen to fail the bench: a wrong CSD digit in c(4),
the flush gate removed (narrowing fails), and the row pointer not returned
after an abort (resets fails). With resets of 1.5 ns reset_phases fails,
because the read side leaves reset before the write side has cleared and
reads the old start of frame again. Pulses of 4, 6.5, 9 and 12 ns passed at
the same sixteen phases, so the stated minimum has margin.
