Correlation array
=================

The correlation array scores one search window against its template at every
offset (dx, dy) from -24 to +23 pixels, picks the offset of the highest
zero-mean normalized cross-correlation and refines it to a quarter pixel. It
takes one job at a time from the search store, reads the window and template
through the store's read port and returns one result a job. Window pixel
(row 24 + dy + i, column 24 + dx + j) pairs with template pixel (i, j), and
every pixel is the 8-bit offset-binary value as stored.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``job_valid``, ``job_ready``, ``job_window``, ``job_slot``
     - in, out, in, in
     - A job for window k of context slot s. ``job_ready`` is high only while
       the array is idle, so one job runs at a time.
   * - ``rd_valid``, ``rd_ready``, ``rd_template``, ``rd_index``, ``rd_addr``
     - out, in, out, out, out
     - Store read request. ``rd_valid`` and the request fields come from
       registers and are held until ``rd_ready``. ``rd_index`` is the job's
       window, for the window and for its template.
   * - ``rd_data_valid``, ``rd_data``
     - in
     - Responses in request order, at any latency of one cycle or more.
       Every response is taken.
   * - ``tpl_sum``, ``tpl_sumsq``
     - in
     - Template sums of the job's window, read once, in the cycle after the job
       is accepted.
   * - ``res_valid`` and ``res_*``
     - out
     - One-cycle result of the job (see Results).
   * - ``evt_peak_edge``
     - out
     - High with ``res_valid`` when the point is found and either edge flag is
       set.

Lanes and block shapes
----------------------

The array has L lanes, arranged as Lx offsets a row by Ly rows. A pass scores
one block of Lx x Ly offsets over all 1,024 template pixels, one template
pixel a cycle. LANES is a parameter, and any other value stops elaboration.

.. list-table::
   :header-rows: 1

   * - L
     - Lx x Ly
     - Search passes
     - Refinement passes
     - Cycles a job
   * - 16
     - 16 x 1
     - 144
     - 3
     - 160,026
   * - 24
     - 24 x 1
     - 96
     - 3
     - 107,818
   * - 32
     - 16 x 2
     - 72
     - 2
     - 80,634
   * - 48
     - 48 x 1
     - 48
     - 3
     - 55,642
   * - 64
     - 16 x 4
     - 36
     - 1
     - 40,442

Search pass (px, py) covers dx from -24 + px·Lx and dy from -24 + py·Ly, with
py the outer loop. The block's first window column c0 = px·Lx is a multiple of
8, so every row segment starts on a store word.

Lane n sits in lane row b = n / Lx at position a = n mod Lx and scores offset
(c0 + a - 24, r0 + b - 24), where r0 is the block's first window row. Each
lane has three accumulators:

.. list-table::
   :header-rows: 1

   * - Sum
     - Width
     - Largest value
   * - Stw, the sum of template times window
     - 26
     - 1024 x 255 x 255 = 66,585,600
   * - Sw, the sum of window pixels
     - 18
     - 261,120
   * - Sw2, the sum of squared window pixels
     - 26
     - 66,585,600

The products t·w and w·w are registered before the one-cycle accumulate.

Window feed
-----------

Each lane row has a working shift register of Lx + 31 pixels. At the start of
template row i it holds window row r0 + b + i from column c0, lane a reads
position a, and the register moves one position towards lane 0 for each
template pixel, so no window pixel fans out to more than one lane.

Each working register has a shadow register of the same length. At the start
of a template row every working register is loaded from its shadow in one
cycle and the shadow rows move up by one lane row. During the template row the
new bottom shadow row (window row r0 + i + Ly) and the four template words of
the next template row are read from the store. A row segment is Lx / 8 + 4
words (the last pixel of the last word is not used), so a template row needs
at most 14 reads, which leaves time for the store's latency and for the cycles
in which capture writes hold ``rd_ready`` low. At the start of a pass all Ly
shadow rows are read, at most 28 words, during the last template row of the
previous pass and the gap. If the shadow is not complete at a row change, the
array waits, and the job takes longer than the table above.

Template pixels leave a 32-pixel working register at the root of a two-level
registered broadcast, one register at the root and one per group of four
lanes. The window registers are loaded one cycle after the template register,
so pixel and template meet at the lane's multiplier in the same cycle.

Pass schedule
-------------

A pass period is 1,088 cycles, a gap of 64 cycles and 1,024 cycles that feed
template pixels in raster order. In the gap after a pass its sums are shifted
one lane a cycle towards lane 0, whose sums enter the normalizer, so the drain
takes L cycles. Zeros enter at the far end of the chain, so the drain also
clears the accumulators for the next pass. At the start of a job the lanes are
cleared the same way in the first gap.

Taking cycle 0 as the cycle in which the job is accepted:

1. Search pass k feeds in cycles 65 + 1,088k to 1,088(k + 1).
2. The peak of the search is final in cycle T1 = 1,088P + L + 25, where P is
   the number of search passes. The 25 cycles are 3 for the broadcast and
   accumulate, 20 for the normalizer and 2 for the peak comparison and its
   flag.
3. Refinement pass k feeds in cycles T1 + 65 + 1,088k to T1 + 1,088(k + 1).
4. The neighbour scores are final in cycle T2 = T1 + 1,088R + L + 25, where R
   is the number of refinement passes.
5. ``res_valid`` is high in cycle T2 + 8.

A job therefore takes 1,088(P + R) + 2L + 58 cycles when the store keeps up,
that is 2,304 x 1,024 / L cycles of feed plus 64 cycles a pass, the refinement,
and 2L + 58 cycles of drain and arithmetic. The lanes, the broadcast and the
window registers are clocked through a clock gate that is enabled only while a
job runs.

Normalizer
----------

One normalizer serves all lanes. It is pipelined over 20 stages and accepts
one set of sums a cycle, so it keeps up with the drain. For each offset it
forms, exactly,

* cov = 1024·Stw - St·Sw, in 37-bit two's complement,
* var_w = 1024·Sw2 - Sw², in 36 bits,

where St is ``tpl_sum`` of the job's template. St·Sw and Sw² are built from
9 x 9 partial products. For sums that come from 1,024 pixels of 0 to 255,
abs(cov) and var_w are both below 2^34, and only their low 34 bits are used
further.

The score is cov·abs(cov) / var_w. It is not divided out. The normalizer gives
each offset a signed ranking key that orders the scores. The key is formed as
follows, with every division and shift rounding down.

1. An offset with var_w = 0 is not eligible. It can never be the peak.
2. If cov = 0, the key is 0.
3. ec and ev are the positions of the leading ones of abs(cov) and var_w (0
   to 33). The mantissas are mc = abs(cov)·2^15 / 2^ec and mv = var_w·2^15 /
   2^ev, both from 2^15 to 2^16 - 1.
4. q = mc² / mv, computed by restoring division, two quotient bits a stage.
   q lies from 2^14 to 2^17 - 1. eq is the position of its leading one (14,
   15 or 16), and the key mantissa is Q = q / 2^(eq - 14), 15 bits.
5. The exponent is E = 2·ec - ev + eq + 19, from 0 to 101, 7 bits.
6. The key magnitude is K = E·2^15 + Q, 22 bits. The key is K when cov > 0
   and -K when cov < 0, 23 bits signed.

The score is then close to (Q / 2^14)·2^(E - 34) times the sign of cov, with a
mantissa of 15 bits, and a higher key means a higher score.

Peak
----

The peak is the eligible offset with the highest key. Among equal keys the
first offset in raster order wins, that is the lowest dy and then the lowest
dx, whatever the order of the passes. The comparison is a single compare of
{key, ~(dy + 24), ~(dx + 24)}.

The template is flat when 1024·St2 - St² = 0, with St2 from ``tpl_sumsq``
(every template pixel then has the same value). The template sums pass once a
job through the normalizer's var_w path for this test. The point is not found
(``res_found`` 0) when the template is flat or no offset is eligible. The
passes still run, so the job takes the same number of cycles.

Refinement
----------

With the peak at x = dx + 24 and y = dy + 24, the refinement passes score the
four neighbours (x ± 1, y) and (x, y ± 1) again. Their block starts at window
column 8·floor((x - 1) / 8), limited to 0 to 48 - Lx (0 when x = 0), and
refinement pass k starts at window row y - 1 + k·Ly, limited to 0 to 48 - Ly.
Ly = 1 needs three passes, Ly = 2 two and Ly = 4 one. The rescored keys equal
those of the search.

On each axis the parabola through the neighbour below (s-), the peak (s0) and
the neighbour above (s+) gives the fraction. The three keys are first brought
to a common exponent. With Em the largest exponent of the three, each key
becomes L = sign·(Q / 2^min(Em - E, 15)), where a zero key gives 0. Then
a = L0 - L- and b = L0 - L+, both at least 0, and the fraction in quarter
pixels is the first of these that holds:

.. list-table::
   :header-rows: 1

   * - Condition
     - Fraction
   * - a > 7b
     - +2
   * - 3a > 5b
     - +1
   * - b > 7a
     - -2
   * - 3b > 5a
     - -1
   * - otherwise
     - 0

These are the parabola vertex (a - b) / (2(a + b)) rounded to the nearest
quarter, with a vertex exactly halfway between two quarters taken towards the
peak. The two axes pass one after the other through the same five-stage
pipeline.

A peak on the edge of the range (x or y equal to 0 or 47) takes no fraction on
that axis and sets that axis' edge flag. A neighbour that is not eligible also
leaves the fraction at 0, without a flag.

Results
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``res_window``, ``res_slot``
     - The job's window and slot.
   * - ``res_found``
     - 1 when the point is found.
   * - ``res_dx``, ``res_dy``
     - 4·dx + fraction and 4·dy + fraction, signed 8-bit quarter pixels from
       -96 to +92. Both are 0 when the point is not found.
   * - ``res_edge_x``, ``res_edge_y``
     - Edge flags, 0 when the point is not found.

Reset
-----

The core reset returns the array to idle with ``job_ready`` high and no read
in progress. A job that was running is lost without a result. The store is
cleared by the same reset, so no response to a read of the lost job arrives
afterwards. The clock gate is enabled during reset, so the flags of the lanes
and the broadcast are cleared. The sums themselves have no reset, because
every job clears them before its first pass.

Size and timing
---------------

Synthesis of ``mcr_corr_array`` alone at SS with LVT cells, registers kept as
written, a 714 ps clock with 20 ps of uncertainty and 150 ps of input and
output delay on its ports gives the figures below (revision 04f80b2, whose
array RTL is unchanged in the frozen RTL). Slack is the synthesis
estimate of the placed design, with the buffers of high fan-out nets built.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Registers
     - Slack at 714 ps
   * - 16
     - 25,612
     - 5,296
     - 7 ps
   * - 32
     - 39,114
     - 7,849
     - 2 ps
   * - 48
     - 50,727
     - 9,408
     - 11 ps

A lane takes about 790 cells, 112 of them registers. The rest, about 13,000
cells, is the normalizer (about 6,800), the window and template registers of
the feed, the refinement (about 1,900), the control and the peak. The latest
paths are the lanes' 8 x 8 products, from the window register or the group
register of the broadcast. Synthesis trades area for slack down to a few
picoseconds at any period, so the small slack does not measure the stages:
the same RTL at L = 48 meets 600 ps in the estimate with 53,115 cells, 5% more.
Before layout buffering the netlist's worst path runs from the ``rst`` input
to the read address registers, because the reset net is not yet buffered.
The block's synthesis of the frozen RTL (973a021, ``make synth``) holds the
same 5,296 registers in the array at L = 16. Its flat netlist does not divide
the other cells by unit.

Verification
------------

The reference model (model/correlation.py) gives the result and the cycles of
one job. The unit testbench (tests/unit/corr) runs ten windows from
tests/cases/corr through the RTL with a stand-in for the store, at L = 48 and
L = 16, once with a store that answers every request after four cycles, where
the cycles of every job must equal the table above, and once with random
latency from two to nine cycles and ``rd_ready`` low in about one cycle in
four, where only the results are compared. The windows are a displacement of
(+3.25, -5.75) pixels, a flat 32 x 32 patch at the top-left of the window,
peaks on the left edge and on the bottom-right corner, a flat template, a flat
window, noise, a window whose columns repeat every 16 pixels (equal keys), a
flat window with one varied column, where the peak's left neighbour is not
eligible, and an unrelated window. A core reset is applied in the middle of a job, after
which the array must be idle and the next job must run in the cycles of the
table. Run in a four-state simulator, the bench also checks that no output of
the array is unknown once reset has ended. It was seen to fail on a version
whose result registers had no reset.
