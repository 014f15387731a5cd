=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show, each with its failing case. The
plan was changed for every finding. A second reading of the changed plan
found six more cases (S1 to S6). Each row names the test or run that must
show the fix, and its state.

Severity is high where the block gives wrong results or misses a
requirement in normal operation, medium where it does so in a mode change,
a reset or an uncommon load, and low where only a figure or an estimate is
affected.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - Refilling the lanes' window shift register at every template row
       costs 31 + Lx cycles a row. At L = 48 a pass takes 32 x 79 = 2,528
       cycles and a template 121,344 cycles, 2.47 times the 49,152 that the
       requirement allows. L = 16 misses by 1.47 times.
     - high
     - Each lane row has a shadow register of Lx + 31 pixels, filled from
       the store during the current template row and copied into the shift
       register in one cycle at the row change. Fill and drain add at most
       64 cycles a pass.
     - Top-level bench, cycles per template against 2,304 x 1,024 / L plus
       64 a pass, at the chosen L and in a run at L = 16.
     - not run yet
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
     - Top-level bench at +2, -2 and 5 degrees and with shear, every pixel
       against the model, with an assertion that ``m_ovl_tvalid`` stays
       high within a tile while the display is ready.
     - not run yet
   * - R3
     - A pixel reset alone clears the FIFO write pointer but not the core
       side. The read side then sees stale words (13 of them with pointers
       21 and 19) and goes on capturing the aborted frame.
     - high
     - The pixel reset reaches the core domain through its own
       synchronizer and clears the read pointer and the frame in progress.
       Its minimum length covers both synchronizers (two ``pix_clk`` plus
       three ``core_clk`` cycles).
     - Pixel reset alone at every FIFO fill level and in each ``pix_clk``
       cycle of a transfer. No word reaches the filter before the next
       start of frame, and the next frame tracks bit-exactly.
     - not run yet
   * - R4
     - A window that never completes is never scored, so the fit never
       runs and every later frame is untracked. This happens for windows in
       rows 944 to 1023 with a centred vertical filter, for a window partly
       outside the frame and after a height change.
     - high
     - The vertical filter flushes the last four lines with padded taps.
       Windows are clamped inside the frame. A window not complete at the
       end of the frame is invalid and the fit uses the others. Frame size
       changes take effect at the next start of frame.
     - Top-level bench with windows ending on the last row, a window
       clamped at the bottom edge and a height change between frames. Every
       frame is fitted and the next one is tracked.
     - not run yet
   * - R5
     - Commands sent as level toggles fire by themselves when the lite or
       the core reset is applied alone, and writes accepted during a core
       reset are carried out late.
     - medium
     - Commands are pulses of one ``lite_clk`` cycle, turned into pulses of
       one ``core_clk`` cycle in the core, which no reset can create. The
       register port accepts nothing while the lite or the core reset is
       asserted.
     - Register unit testbench (tests/unit/regs): an odd number of
       commands, then each reset alone and both together at minimum length
       and at random times in mid-traffic, with assertions that no
       handshake completes and no response starts in reset. The same in the
       top-level bench.
     - unit testbench passes, top-level bench not run yet
   * - R6
     - A tile held from the previous overlay frame is served under the new
       transform when the new frame starts on that tile, after the raster
       prefetch wraps, or while a prefetch is in flight at the first tile.
     - medium
     - Accepting a first-tile request empties both tile buffers and drops
       any prefetch in flight, so the first tile of a frame is always
       fetched.
     - Top-level bench with two overlay frames of different transforms, the
       second starting on a tile held from the first, and a first tile
       during a prefetch. Every beat against the model.
     - not run yet
   * - R7
     - A first-tile request one cycle after the last line latches the
       previous frame's transform, since scoring and the fit take 0.3 to
       0.9 ms. The overlay shows the wrong frame while the loop time reads
       0.19 ms.
     - medium
     - A first-tile request is held until the frame whose last line arrived
       most recently is fitted or marked untracked, and then latches that
       frame's entry.
     - Workload run with the first-tile request one cycle after the last
       beat, the overlay checked against the model for that frame and
       ``loop_ns`` printed from it.
     - not run yet
   * - R8
     - Short frames back to back outrun the single window store. 512 x 512
       frames at L = 16 are tracked one in three, and 256 x 256 frames never
       at any L.
     - medium
     - The specification states the shortest frame interval at which every
       frame is tracked, for each L. Faster frames are untracked and
       counted, and their overlay uses the phase table.
     - Top-level bench with 512 x 512 frames back to back at the chosen L,
       UNTRACKED_COUNT against the stated interval.
     - not run yet
   * - R9
     - With one lane row (L = 16, 24, 48) a single refinement pass cannot
       reach the peak's vertical neighbours, so the y fraction is wrong.
     - low
     - Three refinement passes for Ly = 1, two for Ly = 2 and one for
       Ly = 4, all counted in the loop budget.
     - Top-level bench with a displacement of (+3.25, -5.75) pixels at the
       chosen L and at L = 16, both quarter-pixel fractions checked.
     - not run yet
   * - R10
     - The workload, a full frame and its loop of about 2.8 million core
       cycles, runs far longer than the bench's 40 s guide, and the gate
       simulations and mutants repeat it.
     - medium
     - Its run time is measured on RTL and on the first netlist, short runs
       are ordered first, and the sign-off patience is set from the
       measurements.
     - Run times of the workload on RTL and on the netlist recorded in
       runs/, and CI within its time limit.
     - not run yet
   * - R11
     - With a few bursts outstanding the prefetch cannot keep up. 34 row
       bursts at 140 cycles of latency with 4 outstanding take about 1,190
       cycles for a tile that is served in 256, and the loop at L = 16
       exceeds 2 ms.
     - medium
     - The memory latency is stated as 140 cycles, and the fetcher keeps up
       to 32 bursts outstanding.
     - Workload with the memory model at 140 cycles of latency, at the
       chosen L and at L = 16, printing fetch cycles per tile and
       ``loop_ns``.
     - not run yet
   * - R12
     - The cell estimate did not support the claim that L = 16 takes about a
       third off the size. A lane is about 800 cells, the store's wrappers
       alone hold about 1,900 flip-flops, and L = 48 totals about 92,000
       cells.
     - low
     - Estimates corrected. The first synthesis sets L, likely 32 or 48.
     - Cells per unit at the first synthesis, recorded in runs/ with the
       choice of L.
     - not run yet
   * - S1
     - The tile read window of four rows by eight pixels starts on a
       four-pixel boundary, so four output pixels need a span of 3 abs(a) + 2
       pixels from an offset of up to 3. For abs(a) > 1 the last neighbour can
       fall outside. At a = 1.25 and u = 3.5 the pixels needed run from 3 to
       8, and the window holds 0 to 7.
     - high
     - Each tile buffer holds the region twice, the second copy shifted by
       two pixels, and the read takes the copy that aligns the window to an
       even column. The window then covers abs(a) <= 27306 / 16384 (just
       under 5/3), and the range check uses that limit.
     - Warp unit bench case scale_wide (a = 1.25, -1.25, 1.5 and 1.6 at
       eight start fractions) and top-level bench, every pixel against the
       model.
     - not run yet
   * - S2
     - The first update of an empty phase-table entry computes
       0 + ((fit - 0) >> k), so the entry holds the fit divided by 2^k and
       the first overlays of each phase are scaled towards the origin.
     - medium
     - An invalid entry takes the fit whole, whatever k is, and becomes
       valid.
     - Fit unit bench case first_update, with k = 3 on an empty entry.
     - not run yet
   * - S3
     - Scoring and the fit run for up to 0.9 ms after a frame's last line.
       If software moves windows or templates, or a capture replaces a
       template, when the next frame starts, the earlier frame is scored or
       fitted with the new settings.
     - medium
     - Window and template settings are latched at each start of frame into
       one of two context slots, held until that frame's fit is done. A
       frame that finds no free slot is untracked. A capture command for a
       template whose window an earlier frame still holds stays pending for
       a later frame.
     - Top-level bench that changes every window, template and setting at
       the start of the next frame while the earlier one is being scored,
       both frames against the model.
     - not run yet
   * - S4
     - The flush of a frame's last four lines takes about four lines of
       filter cycles. When the next start of frame follows the last line by
       one ``pix_clk`` cycle and the flush holds off the input, the 16-word
       pixel FIFO overruns and beats of the new frame are lost.
     - high
     - Flushed beats are issued in the core cycles that the input leaves
       free (seven of every eight at full pixel rate), beside the next
       frame's first lines. A new beat waits only while it would overwrite a
       line-buffer column that a flushed line still reads. This holds while
       the next frame is at least (W + 4) / 7 - 16 pixels wide (136 after a
       frame 1,024 wide). A narrower frame loses beats, which sets the FIFO
       overrun bit and ends that frame.
     - Pre-filter unit bench and top-level bench with the next start of
       frame one ``pix_clk`` cycle after the last line, at full width. No
       FIFO overrun, and both frames filtered bit-exactly.
     - not run yet
   * - S5
     - On a flat image patch var_w is zero, and at a flat offset cov is zero
       too, so the score cov abs(cov) / var_w is 0/0. A divider that returns
       its largest value there ranks the flat offset above the true peak.
     - medium
     - An offset with var_w = 0 takes no part in the ranking. A flat
       template gives found = 0. The model and the RTL share this rule.
     - Correlation unit bench with flat regions in the window and with a
       flat template, checked against the model.
     - not run yet
   * - S6
     - A tile buffer is free for prefetch only when it has finished serving
       its tile. Its 34 or more bursts then take 140 cycles of latency plus
       about 149 beats, about 289 cycles, against the 256 cycles in which
       the other buffer serves the next tile. The display waits about 33
       cycles at each missed tile.
     - low
     - The addresses of the tile after next are sent about 130 cycles before
       its buffer becomes free, so the latency is spent while the buffer is
       still in use and the fill starts on waiting data. The fill of 34 rows
       of three beats then takes 154 cycles of the 256, and the rate holds up
       to 54 rows of three beats or 40 of four.
     - Warp unit bench rate cases (identity_row, rotations to 10 degrees)
       with no idle display cycle, and the workload at 140 cycles of memory
       latency printing ``loop_ns`` at the chosen L and at L = 16.
     - not run yet
