=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show, each with its failing case
(R1 to R12). The plan was changed for every finding. A second reading of the
changed plan found six more cases (S1 to S6).

Severity is high where the block gives wrong results or misses a
requirement in normal operation, medium where it does so in a mode change,
a reset or an uncommon load, and low where only a figure or an estimate is
affected.

Each row names the unit bench that covers it (``tests/unit/NAME``) and the
runs of the top-level testbench that cover it (``+test=NAME``, listed in
``design.json``). The unit bench states are those of revision fde790d, on
which every unit bench script passes. The store bench was run on revision
2b51872. The twelve top-level runs pass on the frozen RTL (973a021) with
``LANES`` at 16, on the RTL and on the synthesized and final netlists, in the
whole sign-off of final-4 (``runs/signoff_whole.rst``) and in the release run
of 1bd7234 (``runs/release.rst``). No top-level run is listed as a known
failure.

.. list-table::
   :header-rows: 1
   :widths: 4 21 6 21 18 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Unit bench
     - Top-level bench
     - State
   * - R1
     - Refilling the lanes' window shift register at every template row
       costs 31 + Lx cycles a row. At L = 48 a pass takes 32 x 79 = 2,528
       cycles and a template 121,344 cycles, 2.47 times the 49,152 that the
       requirement allows. L = 16 misses by 1.47 times.
     - high
     - Each lane row has a shadow register of Lx + 31 pixels, filled from
       the store during the current template row and copied into the shift
       register in one cycle at the row change. A job takes
       1,088 (P + R) + 2L + 58 cycles.
     - corr: the cycles of every job equal that formula at L = 48 and
       L = 16, with a store that answers in four cycles.
     - untracked, whose frame intervals follow from the job cycles, and
       workload, the loop time at L = 16.
     - passes
   * - R2
     - With any rotation, four neighbouring output pixels can need three
       source rows in one cycle (at 2 degrees, v = 20.95 needs rows 20 to
       22), which a window of two rows cannot give. A large horizontal
       scale spans three words as well.
     - high
     - Words of two rows by four pixels in four banks interleaved by
       row-pair and column-quad parity, so one read gives four rows by
       eight pixels. Transforms outside the window's range give zero tiles
       and a status bit. Fetched rows are staged in pairs so that every
       word is written whole.
     - warp: rotate_plus2, rotate_minus2, rotate_5, rotate_10 and shear,
       every beat against the model, no idle display cycle in the rate
       cases.
     - warp (+2 and -2 degrees) and warp_steep (5 degrees, a shear,
       display stalls), every tile against the model, ``m_ovl_tvalid``
       asserted high within a tile.
     - passes
   * - R3
     - A pixel reset alone clears the FIFO write pointer but not the core
       side. The read side then sees stale words (13 of them with pointers
       21 and 19) and goes on capturing the aborted frame.
     - high
     - The pixel reset reaches the core domain through its own
       synchronizer and clears the read side and the frame in capture. Its
       minimum length, two ``pix_clk`` plus three ``core_clk`` cycles
       (13.56 ns), clears both ends before either leaves reset.
     - prefilter: resets (pixel reset in mid-frame and during a flush with
       the next frame waiting) and reset_phases (13.56 ns at sixteen
       phases of ``pix_clk``), every later frame bit-exact.
     - resets (pixel reset in mid-frame) and reset_min (minimum length in
       each core cycle of a beat's crossing, and at each beat of a frame
       that follows another by one cycle). Fill levels above a few words
       are reached only in the flush case.
     - passes
   * - R4
     - A window that never completes is never scored, so the fit never
       runs and every later frame is untracked. This happens for windows in
       rows 944 to 1023 with a centred vertical filter, for a window partly
       outside the frame and after a height change.
     - high
     - The vertical filter flushes the last four lines with padded taps.
       Windows are clamped inside the frame. A window not complete at the
       end of the frame is left out and the fit uses the others. Frame size
       changes take effect at the next start of frame.
     - store: edges (windows on the last row and column at every shift),
       capture (clamped windows), abort (incomplete windows) and early (a
       window answered near row 85 of 160 is still in ``fe_complete``).
       prefilter: every case checks the flushed rows.
     - size: windows ending on the last row of a 128 x 160 frame, one
       clamped at the bottom edge, then a height change. Every frame is
       fitted and the next one tracked. midframe: a 128 x 320 frame with
       rows of 0.75 us, in which window 0 is scored about 80 rows before
       the frame ends and window 1 is still being scored at its end.
       FIT_STATUS (three points, affine) and the phase-table entry against
       the model.
     - passes. A window whose job ended before its frame did was left out
       of the frame's end report, so the fit lost its point. midframe read
       FIT_STATUS 0x291 (two points, translation) instead of 0x390, and the
       store's early case reported ``fe_complete`` 02 instead of 03, on the
       RTL before revision 698a395. Both pass since.
   * - R5
     - Commands sent as level toggles fire by themselves when the lite or
       the core reset is applied alone, and writes accepted during a core
       reset are carried out late.
     - medium
     - Commands are pulses of one ``lite_clk`` cycle, turned into pulses of
       one ``core_clk`` cycle in the core, which no reset can create. The
       register port accepts nothing while the lite or the core reset is
       asserted.
     - regs: an odd number of commands, each reset alone and together at
       minimum length, in each core cycle after a command and at random in
       mid-traffic, no handshake in reset.
     - resets (lite reset in register traffic) and reset_min (all resets
       together, a lite reset in each cycle of the last of an odd number of
       status clears). Every run asserts that no handshake completes in
       reset.
     - passes
   * - R6
     - A tile held from the previous overlay frame is served under the new
       transform when the new frame starts on that tile, after the raster
       prefetch wraps, or while a prefetch is in flight at the first tile.
     - medium
     - Accepting a first-tile request empties both tile buffers and
       cancels every fetch in flight, so the first tile of a frame is always
       fetched.
     - warp: first_during_prefetch (first tiles with jobs in flight and on
       a tile held from the previous frame).
     - warp: a second overlay frame that starts on the tile held from the
       first one's wrapped prefetch, and a first tile during a prefetch
       with a 600-cycle memory.
     - passes
   * - R7
     - A first-tile request one cycle after the last line latches the
       previous frame's transform, since scoring and the fit take 0.3 to
       0.9 ms. The overlay shows the wrong frame while the loop time reads
       0.19 ms.
     - medium
     - A first-tile request is held from the first beat of the frame's last
       row until that frame is fitted or marked untracked, and then latches
       that frame's entry. The hold starts a line time before the last
       beat, so it is in place before any request that follows that beat.
     - fit: ``ovl_hold`` and ``ovl_phase`` at every frame. warp:
       first_during_prefetch (a first tile held by ``ovl_hold``).
     - track (a first-tile request one cycle after the last beat, overlay
       against the model for that frame) and workload.
     - passes. Both runs failed while the hold started at the last beat,
       after the pixel FIFO's crossing.
   * - R8
     - Short frames back to back outrun the single window store. 512 x 512
       frames at L = 16 are tracked one in three, and 256 x 256 frames never
       at any L.
     - medium
     - The specification states the shortest frame interval at which every
       frame is tracked, for each L (search store chapter). Faster frames
       are untracked and counted, and their overlay uses the phase table.
     - store: untracked (unscored windows, both slots taken).
     - untracked: 128 x 128 frames with the window on the last row, back to
       back, at 1.25 times and at half the stated interval,
       UNTRACKED_COUNT against the model. The plan's 512 x 512 frames are
       not run, to keep the bench short.
     - passes
   * - R9
     - With one lane row (L = 16, 24, 48) a single refinement pass cannot
       reach the peak's vertical neighbours, so the y fraction is wrong.
     - low
     - Three refinement passes for Ly = 1, two for Ly = 2 and one for
       Ly = 4, all counted in the job cycles.
     - corr: a displacement of (+3.25, -5.75) pixels at L = 48 and L = 16.
     - track: the same displacement, RESULT_k read as (13, -23) quarter
       pixels at L = 16.
     - passes
   * - R10
     - The workload, a full frame and its loop of about 2.8 million core
       cycles, runs far longer than the bench's 40 s guide, and the gate
       simulations and mutants repeat it.
     - medium
     - Its run time is measured on RTL and on the first netlist, short runs
       are ordered first, and the sign-off patience is set from the
       measurements.
     - none
     - workload: 3.8 million core cycles. In the whole sign-off of the
       frozen RTL (``runs/signoff_whole.rst``) the twelve runs took 520 s of
       one core together (workload 115 s, midframe 26 s, scale 23 s,
       overlap 35 s), and ``design.json`` gives the bench 600 s.
       In the same run the track run took 1,134 to 1,248 s on the
       synthesized netlist and 3,848 to 4,345 s on the final one, 15 to 16
       and 49 to 56 times its 78 s on the RTL, and the whole gate
       simulation took about 37 processor hours.
     - Gate simulation of every run on both netlists passed in the whole
       sign-off of the f864016 layout, which took 4.6 hours on 13 cores;
       the final netlist's workload runs took 6,251 to 6,511 s each
       (runs/signoff_whole.rst). It does not fit CI.
   * - R11
     - With a few bursts outstanding the prefetch cannot keep up. 34 row
       bursts at 140 cycles of latency with 4 outstanding take about 1,190
       cycles for a tile that is served in 256, and the loop at L = 16
       exceeds 2 ms.
     - medium
     - The memory latency is stated as 140 cycles, and the fetcher keeps up
       to 32 bursts outstanding.
     - warp: memory at 140 cycles of latency, at most 32 bursts outstanding
       asserted, 256.0 cycles a tile in the rate cases.
     - workload at 140 cycles: 256 fetch cycles and 33 bursts a tile,
       ``loop_ns`` 1,027,620 at L = 16, in the whole sign-off of the frozen
       RTL. The L = 48 loop is derived in the specification (Loop time).
     - passes
   * - R12
     - The cell estimate did not support the claim that L = 16 takes about a
       third off the size. A lane is about 800 cells, the store's wrappers
       alone hold about 1,900 flip-flops, and L = 48 totals about 92,000
       cells.
     - low
     - Estimates corrected. The first full synthesis set L = 16.
     - none. The correlation chapter gives 25,612, 39,114 and 50,727 cells
       for the array at L = 16, 32 and 48.
     - none. The block's synthesis at the frozen RTL (973a021) has 112,976
       cells and 27,515 registers (``runs/signoff_whole.rst``).
     - done, L = 16
   * - S1
     - The tile read window of four rows by eight pixels starts on a
       four-pixel boundary, so four output pixels need a span of
       3 abs(a) + 2 pixels from an offset of up to 3. For abs(a) > 1 the
       last neighbour can fall outside. At a = 1.25 and u = 3.5 the pixels
       needed run from 3 to 8, and the window holds 0 to 7.
     - high
     - Each tile buffer stores every row pair twice, the second copy
       shifted by two pixels with its bank row parity inverted, and a read
       takes the copy that starts the window on an even column. The window
       then covers abs(a) up to 27306 / 16384 (just under 5/3) and abs(d)
       up to 5461 / 16384 (1/3), and the range check uses those limits.
       Above abs(a) + abs(b) = 47/31 (about 1.52) the region of a tile
       exceeds the buffer at some alignments, and such a tile is sent as
       zeros with the region status bit.
     - warp: scale_1p1 (a = 1.1 and -1.1 at 16 start fractions),
       scale_wide (a = 1.25, -1.25, 1.5 and 1.6 at 8 start fractions) and
       range, every beat against the model.
     - scale: a fit of three points gives a = 1.0972, and the whole
       overlay of 16 tiles is compared with the model. The tiles of a row
       start at u mod 4 of 2.19, 1.30, 0.41 and 3.52 pixels. Negative a and
       abs(a) of 1.25 and above are run only in the unit bench.
     - passes
   * - S2
     - The first update of an empty phase-table entry computes
       0 + ((fit - 0) >> k), so the entry holds the fit divided by 2^k and
       the first overlays of each phase are scaled towards the origin.
     - medium
     - An empty entry takes the fit whole, whatever k is, and becomes
       valid.
     - fit: first_update, an empty entry with k = 3, and repeated_update.
     - track: the first fit into the empty entry of phase 5 with k = 2,
       then a second update of it.
     - passes
   * - S3
     - Scoring and the fit run for up to 0.9 ms after a frame's last line.
       If software moves windows or templates, or a capture replaces a
       template, when the next frame starts, the earlier frame is scored or
       fitted with the new settings.
     - medium
     - Window and template settings are latched at each start of frame into
       one of two context slots, held until that frame's fit is done. A
       frame that finds no free slot is untracked. A capture command for a
       template whose window an earlier frame still holds stays pending.
     - store: overlap (a frame starting inside the previous one), untracked
       (both slots taken, a deferred template). fit: bookkeeping and
       overlap (two frames waiting in either slot order).
     - overlap: while frame A's two windows are scored, their positions,
       weights and templates are changed and both templates are commanded to
       be captured again. Frame B starts during the scoring and is tracked
       in the other slot with window 3 alone. A's entry and results, B's
       fit, and a third frame that takes the deferred templates are compared
       with the model.
     - passes
   * - S4
     - The flush of a frame's last four lines takes about four lines of
       filter cycles. When the next start of frame follows the last line by
       one ``pix_clk`` cycle and the flush holds off the input, the 16-word
       pixel FIFO overruns and beats of the new frame are lost.
     - high
     - Flushed beats are issued in the core cycles that the input leaves
       free, beside the next frame's first lines, and a new beat waits only
       while it would overwrite a line-buffer column that the flush still
       reads. This is fixed while the next frame is at least
       (W + 4) / 7 - 16 pixels wide, a limit stated in the interface (136
       after a frame 1,024 wide). A narrower frame loses beats, which sets
       the FIFO overrun bit and ends that frame.
     - prefilter: back_to_back, narrowing (1,024 then 136 wide, no loss) and
       overrun (1,024 then 128 wide, one overrun, the next frame exact).
     - untracked and reset_min: frames 128 and 64 pixels wide one
       ``pix_clk`` cycle apart. The narrowing limit is run only in the unit
       bench.
     - passes
   * - S5
     - On a flat image patch var_w is zero, and at a flat offset cov is zero
       too, so the score cov abs(cov) / var_w is 0/0. A divider that returns
       its largest value there ranks the flat offset above the true peak.
     - medium
     - An offset with var_w = 0 takes no part in the ranking. A flat
       template gives found = 0. The model and the RTL share this rule.
     - corr: a flat patch in the window, a flat template, a flat window,
       and a flat window with one varied column.
     - midframe: the top-left search patch of window 0 (offset -24, -24)
       lies in a region that is flat in the filtered frame, and template 3
       is flat. Window 0 is found within a pixel of its displacement and
       window 3 gives found = 0, so the fit has three points. A wholly flat
       window is run only in the unit bench.
     - passes
   * - S6
     - A tile buffer is free for prefetch only when it has finished serving
       its tile. Its 34 or more bursts then take 140 cycles of latency plus
       about 149 beats, about 289 cycles, against the 256 cycles in which
       the other buffer serves the next tile. The display waits about 33
       cycles at each missed tile.
     - low
     - The read addresses of the tile after next are sent once the tile
       being read has 150 beats left, and ``m_axi_rready`` is held low
       until its buffer is free, so the latency passes while the buffer is
       in use. The fill of 34 rows of three beats then takes 154 of the 256
       cycles, and the rate holds up to 54 rows of three beats or 40 of
       four.
     - warp: identity_row and the rotations to 10 degrees, 256.0 cycles a
       tile with no idle display cycle.
     - workload: 256 fetch cycles a tile over 1,024 tiles at 140 cycles of
       latency.
     - passes

Review of the release 1.2 change
================================

The plan of release 1.2 (the blank of untracked overlays, made as an ECO on
the 1.1 layout) was read with the requirements and the released specification
and RTL, and the reader worked its cases at resets, aborts and mode changes.
Four faults were shown (E1 to E4), and the plan was changed for each. The
reader found no fault in the claim that the field at 0 keeps the behaviour of
1.1, nor in the new ``lite_clk`` to ``core_clk`` path. The top-level runs
named below are those of the bench with its 1.2 patch
(``tests/bench/blank_untracked.patch``), and the runs that show each row
passing on the ECO of 1.2 are listed in ``runs/eco_bench.rst`` and
``runs/eco_blank.rst``. Since release 1.3 the change is part of ``rtl/``. The release run of 1.2 (``runs/release_1_2.rst``) ran
all of them again under sign-off: bench 17 of 17, gate simulation 24 of 24,
faults 4 of 4, and the chain trace and shift simulation of the ECO netlist
passed.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - E1
     - ``ovl_phase`` moves only at a frame end with its last row pending. A
       flag set by any untracked report and cleared at the last row blanks
       a fitted frame's overlay after a frame cut in its third line by a
       pixel reset, and draws a stale entry for a first-tile request
       accepted in the cycle in which the next last row arrives. A flag
       taken from UNTRACKED_COUNT stops at 65,535.
     - high
     - The flag is one register loaded on the enable of ``ovl_phase`` with
       the inverse of ``fe_tracked``, and cleared by the core reset.
     - untracked: a first-tile request offered in the cycle in which the
       overlay hold rises after the next last row. resets: a frame cut by a
       pixel reset in its third line after a fitted frame, whose overlay is
       drawn. The planted fault ``blank_flag_every_end``.
     - passes
   * - E2
     - With the field at 1, an untracked frame and then CTRL.enable cleared,
       no frame end reaches the fit, so every overlay stays blank while
       tracking is off, against the plan's sentence that such frames are
       never blanked.
     - medium
     - The rule is restated: the blank follows the frame whose phase the
       overlay uses, whatever CTRL.enable is.
     - untracked: enable cleared after an untracked frame, a frame sent
       while disabled, then enable set again and a tracked frame drawn.
     - passes
   * - E3
     - The locked bench reads CTRL back as 0x171 after writing all ones, so
       the patched RTL (0x1171) fails it. The expected tiles come from the
       model and the case generator, which the first plan left unpatched.
       The bench already has twelve runs.
     - medium
     - The bench is patched in a copy in the build folder, ``tb/``
       unchanged, and the model and the case generator with the RTL. The
       bench patch is written from the specification, apart from the RTL
       patch, and the new cases go into the untracked and resets runs.
     - regs with the mask 0x1171, and the ECO configuration's bench,
       coverage and mutant checks on the patched copies.
     - passes
   * - E4
     - Chains hold 1,719 flip-flops but chain 15 (1,718), and only chains 0
       to 6 carry ``lite_clk`` segments. One new register on any of chains
       0 to 14 gives 1,720 against 1,718, two on one chain give 1,721, and a
       ``lite_clk`` register among ``core_clk`` ones adds two domain changes
       without a lockup latch.
     - low
     - The ``lite_clk`` register goes inside a ``lite_clk`` segment of
       chains 0 to 6, no chain takes more than one new register, and the
       lengths stay within one. Hold in the shift mode is repaired too.
     - The chain trace and the shift simulation on the ECO netlist.
     - passes

Faults found in release 1.2
===========================

Three faults of the released RTL were shown with concrete cases after
release 1.2 (F1 to F3). Each is mended in the RTL of release 1.3, which is a
new layout, and has a test that fails on the RTL of 1.2. F2 and F3 are races
between a reset's asynchronous edge and a clock edge, which a zero-delay
simulation orders and cannot show, so their test is the reset reach check on
the synthesized netlist (Own checks, Reset reach), which lists the register
port's state and the pre-filter's on the netlist of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - F1
     - A start of frame inside a tracked frame cuts its template capture. The
       templates that the cut frame did not finish return to pending only
       when its end passes the store's pipeline, after the next frame has
       latched its commands, so they skip that frame and window 7's job runs
       against the half-written template (RESULT_7 0x0009CCEE, not
       0x0009C8EC, with the template at (73, 60) and the cut in row 70).
     - high
     - Work handed back at a frame's end, or by a dropped or untracked
       latched frame, joins the request of the frame that is already
       latched, or that latches in the same cycle, and stays pending only
       when there is none.
     - midframe, whose second part is the failing case with the cut in
       seven rows, and the store unit bench. The planted fault
       ``cut_capture_pending``.
     - passes
   * - F2
     - ``core_rst_n`` reached the register port's handshakes, held address
       and data, response and read-write registers through logic, so a fall
       close to a ``lite_clk`` edge could lose a write, pair one write's
       address with another's data, carry a write out twice or write part of
       a register. The lite reset reached the command pulse that the core
       takes in the same way.
     - high
     - Every reset reaches the logic through a register on its domain's
       clock. The register port takes the core reset from its own
       synchronizer's register, and gates its outputs with the lite reset at
       once but keeps it out of its handshake logic.
     - Reset reach check (register file state listed on 1.2), regs unit
       bench. The planted fault ``regs_async_core_reset``.
     - passes
   * - F3
     - ``pix_rst_n`` reached the pre-filter's row, buffer and flush state
       through ``px_abort`` as logic, so a fall close to a ``core_clk`` edge
       could leave the row buffer pointer unreturned and let a frame's lines
       overwrite the buffers that the previous frame's flush still reads.
     - high
     - The pre-filter takes the abort from the pixel reset's register on
       ``core_clk``. The pixel FIFO, all of whose flops the resets clear,
       keeps the asynchronous copies.
     - Reset reach check (pre-filter state listed on 1.2), pre-filter unit
       bench. The planted fault ``prefilter_async_abort``.
     - passes

Planted faults
==============

Seven of the findings are also planted as faults for the sign-off's fault
check (``[[fault]]`` in ``signoff/mcr.toml``, patches in ``tests/faults/``).
Each patch puts the fault back into a copy of the RTL, and the check requires
that a run which passes on the clean copy fails on it: the top-level bench,
or for F2 and F3 the reset reach check on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Run that fails
   * - ``flat_patch_eligible``
     - a flat template patch, whose variance is zero, is scored as eligible
     - size, a register read of the fit's status
   * - ``first_tile_unheld``
     - a first-tile request is accepted while the frame's fit is pending (R7)
     - track, the CRC of tile (0, 0)
   * - ``first_tile_stale``
     - a first-tile request keeps the previous frame's tile buffers and
       fetches (R6)
     - warp, the CRC of tile (0, 0)
   * - ``blank_flag_every_end``
     - the overlay's untracked flag follows every frame end, cut frames
       too (E1)
     - resets, the CRC of tile (0, 0) after a frame cut in its third line
   * - ``cut_capture_pending``
     - work that a cut or dropped frame hands back goes to pending after
       the next frame has latched its request (F1)
     - midframe, RESULT_7 after the first cut
   * - ``regs_async_core_reset``
     - the register port's handshakes and registers read the core reset's
       asynchronous copy (F2)
     - ``make check-reset-reach``, the register file's state not cleared
   * - ``prefilter_async_abort``
     - the pre-filter and the pixel FIFO's read side read the pixel reset's
       asynchronous copy (F3)
     - ``make check-reset-reach``, the pre-filter's state not cleared

The fault check alone caught all three in 561 s at commit ef42eeb, and the
release run's fault check caught them again in 206 s (``runs/release.rst``). In the release run of 1.2, the ECO configuration's fault check caught all
four in 248 s: ``first_tile_unheld`` by track, ``blank_flag_every_end`` by
resets, ``flat_patch_eligible`` by size and ``first_tile_stale`` by untracked
(``runs/release_1_2.rst``).
