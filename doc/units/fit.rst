Fit unit
========

The fit unit turns the results of one frame's search windows into an affine
transform from live-frame coordinates (x, y) to roadmap coordinates (u, v),

   u = a·x + b·y + c,   v = d·x + e·y + f,

and blends it into the entry of the frame's ECG phase bin in a 16-entry phase
table. The warp engine reads the table to draw the overlay, and the register
file reads it for software. The solve is a weighted least-squares fit over the
cardiac points. Coordinates are first centred on the weighted centroid, so the
linear part is a 2 x 2 system and the translation follows from the centroids.
One sequential multiplier and one sequential divider run the solve as a short
microcoded sequence.

The unit is ``mcr_fit``, with the submodules ``mcr_fit_solver`` (sequencer,
register file and single-cycle operations), ``mcr_fit_multiplier``,
``mcr_fit_divider`` and ``mcr_fit_phase_table``. The reference model is
``model/fit.py``, and it defines every rounding given below.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``cfg_update_shift``
     - in
     - CTRL[6:4], the update shift k.
   * - ``cfg_resp_enable``
     - in
     - CTRL[8], adds the respiratory shift.
   * - ``cfg_resp_scale_x``, ``cfg_resp_scale_y``
     - in
     - RESP_SCALE, signed with 8 fraction bits.
   * - ``cfg_det_threshold``
     - in
     - DET_THRESHOLD, unsigned, in units of 256 px⁴ (see Degenerate point sets).
   * - ``frame_last_line``
     - in
     - Pulse when the first input beat of a frame's last row is accepted.
   * - ``res_valid`` and ``res_*``
     - in
     - One result a job: window, slot, found, dx, dy and the two edge flags.
   * - ``fe_valid``, ``fe_slot``, ``fe_tracked``, ``fe_complete``, ``fe_phase``
     - in
     - End of a frame's capture. ``fe_complete`` marks the windows whose jobs
       were issued.
   * - ``ctx_*``
     - in
     - Each slot's latched window and template positions, weights and
       diaphragm flags, held until the slot is freed.
   * - ``fit_done_valid``, ``fit_done_slot``
     - out
     - One-cycle pulse that frees a slot.
   * - ``ovl_hold``, ``ovl_phase``, ``ovl_untracked``
     - out
     - Overlay hold, the phase bin of the most recent frame and whether that
       frame was untracked (see Overlay hold). ``ovl_untracked`` exists from
       release 1.2.
   * - ``pt_index``, ``pt_entry``
     - in, out
     - Warp read port. ``pt_entry`` is registered, one cycle after
       ``pt_index``.
   * - ``reg_phase_index``, ``reg_phase_entry``
     - in, out
     - Register-file read port, registered in the same way.
   * - ``result``
     - out
     - RESULT_k for the eight windows.
   * - ``evt_fit_done``, ``fit_status_next``
     - out
     - One-cycle pulse at the end of every fit, with the new FIT_STATUS word.
   * - ``evt_fallback``, ``evt_unchanged``
     - out
     - Pulses with ``evt_fit_done`` when the fit fell back to a translation
       or left the entry unchanged.

Points
------

A window's result is usable when its job was issued (its bit in
``fe_complete``), the peak was found, and neither edge flag is set. A peak on
the edge of the search range is not used, because the true displacement may
lie outside the range. A usable window is a cardiac point when it is not a
diaphragm window and its weight is not zero. The weight is the integer 1 to
255 from WINDOW_k_CFG.

All coordinates of the solve are integers in quarter pixels. With the window
corner (wx, wy), the template corner (tx, ty) and the result (dx, dy) in
quarter pixels, point k is at

   X = 4·wx + 160 + dx,   Y = 4·wy + 160 + dy   (live frame)

   U = 4·tx + 64,   V = 4·ty + 64   (roadmap)

which is the centre of the matched template in each frame. All four lie in 64
to 4,347 and are held in 14 bits. The window and template corners are the
clamped positions that the search store used for the frame.

Solve
-----

Let n be the number of cardiac points and w their weights. The steps below
run in this order, with exact integer arithmetic except where a rounding or a
saturation is named. Shifts to the right are arithmetic and round toward
minus infinity. div_round(p, q) with q > 0 is p / q rounded to the nearest
integer, halves away from zero.

1. Sums: S = Σw (at most 2,040), Sx = Σw·X, Sy = Σw·Y, Su = Σw·U and
   Sv = Σw·V (each below 2^24).
2. Integer centroids by floor division: rx = ⌊Sx / S⌋ with remainder
   qx = Sx − S·rx, and the same for y, u and v. The remainders lie in 0 to
   S − 1.
3. With n < 3 the fit is a translation (step 9). Otherwise the seven centred
   moments are

      M_pq = Σ w·(p − r_p)·(q − r_q) − div_round(q_p·q_q, S)

   for pq in xx, xy, yy, xu, yu, xv and yv. The second term moves the sums
   from the integer centroid to the true one, so M_pq is the weighted
   covariance sum to within one half. Each moment is below 2^39 in magnitude.
4. Normalisation: m is the bitwise OR of the seven magnitudes, and
   s = max(0, bitlength(m) − 25). Every moment is shifted right by s, so it
   fits 26 bits signed. The same s applies to all seven, so it cancels in a,
   b, d and e.
5. Determinant: D = Mxx·Myy − Mxy² of the shifted moments.
6. Degenerate test (see below). A degenerate set is fitted as a translation.
7. Numerators: Na = Mxu·Myy − Myu·Mxy, Nb = Myu·Mxx − Mxu·Mxy,
   Nd = Mxv·Myy − Myv·Mxy and Ne = Myv·Mxx − Mxv·Mxy, each below 2^51 in
   magnitude.
8. Linear coefficients: t = max(0, bitlength(D) − 26), so D >> t fits the
   divider's 27-bit divisor. For each numerator N, N' = N >> t is saturated to
   42 bits signed, and the coefficient is div_round(N'·2^14, D >> t)
   saturated to 18 bits signed (−8 to 8 − 2^-14). The 42-bit saturation only
   bounds the dividend, since any N' it clips gives a saturated coefficient
   anyway.
9. Translation fallback: a = e = 2^14 and b = d = 0.
10. Offsets through the centroid, in pixels with 14 fraction bits:

       c = div_round(Su·2^14 − a·Sx − b·Sy, 4·S)

       f = div_round(Sv·2^14 − d·Sx − e·Sy, 4·S)

    Sx to Sv are formed again as r·S + q. The factor 4 converts quarter
    pixels to pixels.
11. Respiratory shift, when CTRL[8] is set: 16·dy·RESP_SCALE_x is added to c
    and 16·dy·RESP_SCALE_y to f.
12. Saturation of every fit, with CTRL[8] set or clear: c and f are
    saturated to 26 bits signed. An offset can leave that range without the
    shift, for example with a = 8 and points near x = 440.

The fit is exact for points that an affine maps exactly: four points on
whole pixels mapped by a = 1, b = 0.25, c = 12, d = −0.125, e = 0.75 and
f = 30 give exactly those coefficients (test case exact_affine).

Degenerate point sets
---------------------

The fit falls back to a translation when fewer than three cardiac points are
valid, or when the shifted determinant D of step 5 is zero or negative, or
when

   D < 4·(Mxx + Myy) + 8   (shifted moments), or

   D < (DET_THRESHOLD · 2^16) >> (2·s).

The first bound removes the rounding noise of the moments. The corrections
of step 3 and the shift of step 4 leave each shifted moment within about 1.5
of its exact value, so points that lie exactly on a line can still give a
small positive D. Over 17,000 random collinear sets of three to eight points
the largest such D was 0.89·(Mxx + Myy + 2). The bound only rejects sets
whose smaller spread is below about 2^-23 of the larger one.

Before the shift of step 4 the determinant is in units of quarter pixels to
the fourth power times weight squared, and 2^16 of these units are 256 px⁴.
DET_THRESHOLD is therefore in units of 256 px⁴ with the weights as integers,
and the comparison is made at the scale of the shifted moments. A threshold
of 0 leaves only the first bound. Three equal points of weight w at the
corners of a right triangle with legs of h pixels have a determinant of
w²·h⁴/3 px⁴, which is a guide for setting the threshold.

With no cardiac point the entry is left unchanged. No shift is applied and
nothing is written to the table.

Respiratory shift
-----------------

The diaphragm window is the lowest-numbered usable window with the diaphragm
flag of WINDOW_k_CFG. Its dy, a signed quarter-pixel value, times
RESP_SCALE_x with 8 fraction bits is a shift in pixels. In the entry's 14
fraction bits that is exactly 16·dy·scale, so the shift needs no rounding.
The diaphragm window is never a cardiac point. Without a usable diaphragm
window, or with CTRL[8] clear, no shift is added. The shift applies to the
translation fallback as well as to an affine fit. CTRL[8] is sampled when the
fit starts.

Update rule
-----------

The new entry is formed coefficient by coefficient as

   entry + ((fit − entry) >> k)

with k = CTRL[6:4], so k = 0 replaces the entry and larger k gives a slower
average. The difference is at most 27 bits and the result always lies between
the old entry and the fit, so no saturation is needed. When the entry's valid
bit is clear, the fit is written unchanged whatever k is, and the valid bit is
then set. An entry that has never been written reads as zeros, and the warp
engine sends an overlay requested from an invalid entry as zeros. CTRL[6:4]
is read during the update, a few cycles before the fit ends.

Phase table
-----------

The table holds 16 entries of 125 bits, {valid, a, b, c, d, e, f} packed from
the most significant bit. a, b, d and e are signed 18-bit and c and f signed
26-bit, all with 14 fraction bits, so f is entry[25:0], e [43:26], d [61:44],
c [87:62], b [105:88], a [123:106] and valid bit 124. The entry index is the
phase bin from ``fe_phase``.

Each entry is a bank of flip-flops behind its own clock gate, which opens for
a write of that entry and during reset. Both read ports are registered, one
cycle from index to entry. A write in cycle t is seen by a read whose index is
presented in cycle t + 1. A read and a write of the same entry in one cycle
return the old entry. A core reset clears every entry, on the first clock edge
of the reset.

Frame bookkeeping
-----------------

Results arrive per job and frame ends arrive per slot, in either order. The
unit keeps, for each of the two slots and each window, the last result
(found, dx, dy and the edge flags) and whether it has arrived. A tracked frame
end records the slot's ``fe_complete`` and phase bin and joins a queue of at
most two slots in order of arrival. The fit of the slot at the head of the
queue starts once every window in ``fe_complete`` has its result. Fits run
one at a time in the order of the frame ends.

When a fit ends, in one cycle, the table entry is written (unless the case is
unchanged), the slot's arrival bits are cleared, and it leaves the queue. In
the next cycle ``fit_done_valid`` pulses with the slot, and ``evt_fit_done``
pulses with ``fit_status_next`` and, where they apply, ``evt_fallback`` or
``evt_unchanged``.

.. list-table:: ``fit_status_next`` (FIT_STATUS)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - 0 affine, 1 translation, 2 unchanged
   * - 7:4
     - phase bin of the frame
   * - 15:8
     - number of cardiac points used, 0 to 8

An untracked frame end (``fe_tracked`` 0) holds no slot and has no jobs, so
its ``fe_slot`` and ``fe_complete`` are ignored. It gives no fit, no
``fit_done_valid`` and no event from this unit.

RESULT_k holds window k's last result, whichever slot it came from, from the
cycle after its ``res_valid``: dx in bits 7:0, dy in 15:8, found in 16, the
edge flags in 17 and 18, and bit 19 set. Until the first result for window k
after a core reset, RESULT_k reads zero.

Overlay hold
------------

``ovl_hold`` is high while a frame whose last line has started to arrive is
neither fitted nor marked untracked. A ``frame_last_line`` pulse, given with
the first beat of the frame's last row, raises it from the next cycle. The
hold therefore starts about one line time before the frame's last beat
reaches the pixel port, which is longer than the pixel FIFO's crossing, so a
first-tile request that follows the last beat at the port by a single cycle
is already held. The frame's end then arrives with ``fe_valid``. An untracked end
settles the frame at once. A tracked end keeps the hold until that frame's
fit has written the table, and the hold falls in the cycle after the write,
together with ``evt_fit_done``. A read on ``pt_index`` in that cycle returns
the new entry. A frame end that is not preceded by a last line (a frame
aborted earlier) neither raises nor settles the hold.

``ovl_phase`` is set to ``fe_phase`` at each frame end that follows a last
line, so when ``ovl_hold`` falls it names the phase bin of the most recent
frame whose last line arrived. After a core reset, and until the first such
frame end, ``ovl_phase`` is 0 and ``ovl_hold`` is low, and the warp engine
reads entry 0, which is invalid and gives zero tiles.

From release 1.2, ``ovl_untracked`` is a register loaded on the same enable
as ``ovl_phase``, with the inverse of ``fe_tracked``, and cleared by the core
reset. It describes the frame that ``ovl_phase`` names in every cycle, also
in the cycle in which a last line arrives and the hold has not yet risen. A
frame end without a last line before it (a cut frame) changes neither.

Requirements on neighbouring units
----------------------------------

The unit relies on these rules of the pre-filter and the search store:

- ``frame_last_line`` is given only for frames that the engine captures,
  each followed by exactly one ``fe_valid``, and a frame's end arrives before
  the next frame's last line. A last line with no frame end would hold the
  overlay until a core reset.
- A frame with issued jobs is reported as tracked, with those jobs in
  ``fe_complete``.
- The ``ctx_*`` positions are the clamped positions used for the capture.
- A slot is reused only after ``fit_done_valid`` has freed it.

Implementation
--------------

``mcr_fit_solver`` is a small sequencer with a register file of eleven 56-bit
and fourteen 26-bit registers. Its microcode of 186 instructions holds the
steps above. Each instruction takes five cycles (fetch, decode, read,
execute, write) plus the wait for the multiplier or divider. The microcode is
read in two register stages, both halves of the program at the low seven
bits of the program counter and then the choice between them. The
single-cycle operations are add, subtract, shift by a register, saturate, the
OR of magnitudes, the bit length less a constant, and the degenerate test. A
point-loop instruction steps through the cardiac points in window order.

The multiplier is a radix-4 Booth multiplier of two 26-bit signed operands. It
adds one partial product a cycle into a 28-bit accumulator and takes 13
cycles. The divider is a restoring divider of a 56-bit signed dividend by a
27-bit unsigned divisor. It produces one quotient bit a cycle for 56 cycles,
then rounds and applies the sign in two 28-bit halves. Every stage is
registered and no stage holds more than one 28-bit carry chain or one 56-bit
add of registered operands. The point fields (X, Y, U, V and the weight) are
selected from the slot's context in one register stage and added in a second,
and are read three cycles after the loop instruction moves to a new point.

Every register of the solver's register file, the operand and result
registers, each phase-table entry and each slot's result store for a window
sits behind its own clock gate, which opens only for a write. That replaces a
hold multiplexer on each of about 3,500 flip-flops. The table's gates also
open during reset, when zeros are written.

A fit takes about 1,050 cycles after its last input for a translation and at
most about 4,400 cycles for eight points, measured in the unit testbench at
revision 3113440, whose unit RTL is unchanged in the frozen RTL. That
is 3 µs, against more than 36,000 cycles for one correlation job at any L.

Synthesis of the unit alone at SS (0.63 V, 100 °C) with LVT cells and a
714 ps clock, 20 ps of uncertainty and 100 ps of output delay gives 14,463
cells, of which 4,259 are flip-flops and 59 clock gates (revision 3113440,
whose unit RTL is unchanged in the frozen RTL). With the inputs at
100 ps and ``rst`` at 60 ps, as from the reset synchronizer's flip-flop, no
path has negative slack (worst slack +11 ps). With ``rst`` also at 100 ps,
the paths from ``rst`` into the sequencer's program counter miss by up to
42 ps, because synthesis leaves the reset's fan-out of about 130 loads
unbuffered, and every other path has positive slack. The reset net is
buffered in placement. With the submodule boundaries kept the cells divide as
follows.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``mcr_fit_phase_table`` (2,000 flip-flops and three 125-bit read ports)
     - 5,824
   * - ``mcr_fit_solver`` without the multiplier and divider
     - 5,303
   * - ``mcr_fit_divider``
     - 927
   * - ``mcr_fit_multiplier``
     - 458
   * - ``mcr_fit`` (result stores, bookkeeping, point selection)
     - 1,903

In the block's synthesis of the frozen RTL (973a021, ``make synth``) the unit
has 4,257 flip-flops and 59 clock gates.

Verification
------------

The unit testbench (``tests/unit/fit/run.sh``, Verilator) drives ``mcr_fit``
with the frames of ``tests/cases/fit``, which ``tests/cases/fit/generate.py``
writes from the model. Results arrive in a random order, some before and some
after the frame end. For each frame the bench checks the table entry through
both read ports, ``fit_status_next``, the events, the freed slot, RESULT_k,
``ovl_hold`` and ``ovl_phase``. It checks after reset and after a second core
reset that every entry reads zero. The cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - exact_affine
     - four points under an exact affine, coefficients checked exactly
   * - rotation
     - five points rotated by 2 degrees, the linear coefficients within
       0.002 and the offsets within 0.25 pixel of the rotation
   * - few_points
     - two points and one point, translation
   * - collinear
     - four collinear points, a small triangle under and over the threshold,
       and four collinear sets whose rounded moments give a small positive
       determinant
   * - no_point
     - results not found, on an edge or of weight zero, entry unchanged
   * - first_update
     - an empty entry with k = 3 stores the fit unchanged
   * - repeated_update
     - five fits into one entry with k = 3
   * - respiratory
     - the diaphragm shift on, off, and on a translation
   * - bookkeeping
     - both slots, a frame end without a last line, an untracked frame
   * - saturation
     - linear coefficients of +10 and -10, and offsets driven past 26 bits
       by the respiratory shift
   * - overlap
     - two frames waiting at once in either slot order, the first short of
       one result until the second has ended, and the second's last result
       in the cycle of its frame end. Then a one-cycle core reset 60 and
       2,000 cycles into a fit, each followed by a cleared table and a normal
       frame.
   * - random
     - 60 frames of random points, weights, registers and flags

All 91 frames and the two resets pass. The bench was seen to fail on a case
file with one entry bit changed and on RTL that served the second slot of the
queue first. The unit bench does not cover a core reset while results are
still arriving. The top-level testbench runs the unit inside the block, with
core resets during a frame and while a window is scored.
