==========================================
Testbench of release 1.2: blank_untracked
==========================================

The release 1.2 bench is the 1.1 bench with ``eco/blank_untracked/tb.patch``,
its reference model and case generator with ``eco/blank_untracked/model.patch``,
and the two regenerated scripts in ``tests/cases/blank_untracked/bench``, which
replace those of the same name. Both patches apply with ``patch -p1`` after
``rtl.patch`` to a copy holding ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/``. The new cases were written from the interface chapter (Blank
of untracked overlays, the CTRL fields, the reset table and the latching
rules), the fit and warp unit chapters, and the design review's faults E1 and
E2. The regs run expects a CTRL read-back of 0x1171. No run was added.

Model
=====

The engine keeps the untracked flag beside ``overlay_phase``, sets both at the
end of a frame whose last row arrived, clears the flag in a core reset, and
clears the valid bit of the latched entry when the first tile sees the field
and the flag both at 1. A frame discarded with CTRL.enable low no longer moves
``overlay_phase``. The 1.1 model moved it, which no 1.1 script exercised. The
patched ``model/make_cases.py`` writes the nine untouched scripts byte for byte
as committed in ``tests/cases/bench``.

New cases
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checked
   * - regs
     - all ones written to CTRL
     - read-back 0x1171
   * - untracked
     - six 64 x 64 frames in phase 15 (empty entry), each with a first-tile
       request offered at a searched offset after the last row's first beat
     - the last offset still accepted at once (11 cycles) and the first held
       (12) are found, which is the cycle in which the overlay hold rises
   * - untracked
     - three zero tiles of an empty entry
     - cycles from offer to acceptance, to the first beat and to the last
       beat, recorded
   * - untracked
     - the untracked frame of phase 10, field at 0
     - the 1.1 overlay, against the model
   * - untracked
     - the same frame, field at 1
     - every beat zero (bench assertion), no ``m_axi_arvalid`` (bench
       assertion), no read beat, tlast and 256 beats a tile, the three timing
       figures equal to those of the empty entry, STATUS with no event
   * - untracked
     - CTRL written with ``s_axil_bvalid`` rising at the first edge of the
       acceptance cycle, and one cycle later
     - the first applies to the overlay frame and the second does not; the
       bench fails if the measured cycle differs from the one asked for
   * - untracked
     - the field written during an overlay frame, both ways
     - later tiles of that frame unchanged, the next first tile takes it
   * - untracked
     - lite reset alone in beat 100 of a blanked tile, then an ID read and a
       register write in the first lite cycle after it
     - the frame stays blank, CTRL reads 0, the next overlay frame is drawn
   * - untracked
     - pixel reset alone in beat 100 of a blanked tile, then the same accesses
     - the frame stays blank, the next first tile is blank too, counters
       unchanged
   * - untracked
     - (E1) a first-tile request accepted in the cycle of the last row of the
       next frame, after the untracked frame of phase 10
     - accepted at once at the searched offset, and a zero tile; the tile is
       zero whether the request latches the frame before or waits for the new
       one, so only a flag that is wrong in that cycle draws entry 10
   * - untracked
     - the tracked frames of the 1.1 case at 1.25 times the interval, field 1
     - the 1.1 overlay
   * - untracked
     - (E2) after the untracked frame of phase 12, CTRL.enable cleared with the
       field at 1, a frame in phase 11 (valid entry) sent while disabled, then
       the engine enabled and the 1.1 frames of phase 13 and 14
     - blank before and after the discarded frame, FRAME_COUNT and
       UNTRACKED_COUNT unchanged, the tracked frame drawn
   * - resets
     - (E1) a frame cut in its third line by a pixel reset after the fitted
       frame of phase 1, field at 1
     - counted as untracked, overlay of phase 1 drawn
   * - resets
     - core reset alone in beat 40 of a tile with the field at 1, then the
       1.1 first tile and first access
     - zero tile, CTRL still reads 0x1001, the next tracked frame drawn

Every run executed
==================

The bench was built by Verilator 5.046 (``--binary --timing -j 3``) from the
file lists of ``design.json``, with the unit benches' behavioural clock gate
and the kit's SRAM model corrected as in the store unit bench. Each run was
``bench +verilator+seed+1 +verilator+rand+reset+0 +test=RUN +period_ns=0.714``,
three runs side by side under ``nice -n 10`` on a shared machine. With
``+verilator+rand+reset+1`` every run, 1.1 included, stops at 1 ns on the
assertion in ``mcr_store_bank``, before the first reset edge, so that option
was not used here.

.. list-table:: Wall seconds, 1.1 bench on the 1.1 RTL, and 1.2 bench on the patched RTL
   :header-rows: 1

   * - Run
     - 1.1
     - 1.2
   * - regs
     - 0.0, pass
     - 0.0, pass
   * - track
     - 43.5, pass
     - 42.8, pass
   * - size
     - 20.7, pass
     - 19.3, pass
   * - untracked
     - 26.7, pass (1,923,487 core cycles)
     - 33.0, pass (2,028,059 core cycles)
   * - warp
     - 15.3, pass
     - 15.9, pass
   * - warp_steep
     - 23.3, pass
     - 25.0, pass
   * - resets
     - 21.3, pass (1,366,221 core cycles)
     - 24.1, pass (1,401,935 core cycles)
   * - reset_min, seed 2
     - 20.3, pass
     - 20.8, pass
   * - midframe
     - 14.6, pass
     - 12.4, pass
   * - scale
     - 17.9, pass
     - 13.5, pass
   * - overlap
     - 24.0, pass
     - 19.1, pass
   * - workload
     - 57.0, pass
     - 57.9, pass

The unchanged runs vary by up to 5 s between the two columns from the load of
the machine. The new cases add 104,572 core cycles to untracked and 35,714 to
resets, whose runs took 6.3 s and 2.8 s longer, part of it from that load. The 1.2 resets time is from a run of the final
script, after the cut frame below was added.

Mutants
=======

Each mutant is a hand edit of the new lines of the patched RTL, selected by a
plusarg in one build, run on regs, untracked and resets.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - First failure
   * - untracked flag not inverted (``fe_tracked``)
     - killed
     - untracked: read address during a blanked overlay frame; resets: tile
       (0, 0) zero
   * - flag loaded on every frame end, ``had_last`` ignored
     - killed
     - resets: tile (0, 0) zero after the frame cut in its third line
   * - blank register loaded in every cycle, not at acceptance
     - survived
     - none, see below
   * - blank taken live from CTRL and the flag when the entry is taken
     - killed
     - untracked: tile (0, 0) zero, CTRL response one cycle after acceptance
   * - blank ignoring the field (flag alone)
     - killed
     - untracked: tile (0, 0) zero with the field at 0
   * - flag not cleared by the core reset
     - survived
     - none, see below
   * - field not reset by the lite reset
     - killed
     - untracked and resets: CTRL read 0x1000 after a lite reset
   * - read-back bit 12 missing
     - killed
     - regs: CTRL mask read 0x171; resets: CTRL read 0x1
   * - latched blank not cleared by the core reset
     - survived
     - none, see below
   * - flag set by any untracked end and cleared at the last row (E1)
     - killed
     - untracked: entry 10 drawn by the request in the last-row cycle
   * - flag loaded correctly but also cleared at the last row
     - killed
     - untracked: entry 10 drawn by the request in the last-row cycle

The flag-on-every-end mutant first survived. The 1.1 resets case cuts its frame
at row 20, after its first filtered row, and such a frame is fitted, not
untracked. The resets run now also cuts a frame in its third line, as the
review's E1 case does, and the mutant is killed.

The three survivors change nothing at the ports. The entry is taken in the
cycle after acceptance from the blank register's value at that edge, which is
the acceptance cycle's value in both designs. After a core reset the phase
table is empty, ``ovl_phase`` is 0 and no entry is latched, so tiles are zeros
whatever the flag or the blank register holds, and the next frame end loads
the flag and the next first tile loads the blank register before either can
meet a valid entry.

Under sign-off
==============

The bench opens its scripts by a path relative to the working folder. Sign-off
runs the bench from the project's root, so its first runs of the ECO
configuration (``signoff run signoff/mcr_eco.toml --only
lock,design,bench,coverage,mutants``) read the 1.1 scripts of
``tests/cases/bench`` for untracked and resets, not the new ones. Those runs
passed, on cases that set the field to 0 throughout. The planted fault
``blank_flag_every_end`` showed it: the fault check reported no bench item
going from pass to fail, while the same fault failed the resets run of this
build. The bench patch now takes the folder from a ``+cases`` plusarg, which
the ECO's ``design.json`` sets to the patched copies. With it, sign-off's bench
check (``--only design,bench``) ran resets with 16 frames and 10 tiles and
untracked with 23 frames and 35 tiles, against 15 and 8 before, and all twelve
runs passed.

The sign-off mutant check of the ECO configuration drew 51 mutants over the
whole design, none of them in the new logic, and passed with the survivors 9
and 108 of release 1.1. That run read the 1.1 scripts as above. It ran again,
on the patched cases, in the CI rehearsal of 72e144d (``ci_time.rst``, Release
1.2): bench 17 of 17, coverage 7 of 7 with 1,481 points, mutants 2 of 2 with
the same survivors 9 and 108 and again no mutant in the new logic. The new
logic is covered by the hand mutants of the previous section only.

Not checked
===========

* The last-row case relies on the search finding the same cycle in the frames
  of the search and in the test frame. Without the search the bench cannot
  tell that cycle from the ports. The flag-cleared-at-last-row mutant shows
  that the test frame met it on the patched RTL.
* Only the patched RTL's new lines were mutated by hand. Sign-off's draw has
  no mutant in them.
* The times above are from this build, not from sign-off's.
* A core reset during a blanked overlay frame was not run; the core reset
  case meets a drawn overlay frame with the field at 1.
