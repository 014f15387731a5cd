=====================================
Survivors of the mutant check
=====================================

The mutant check on commit 59fe6e3 (``signoff run signoff/mcr.toml --only
mutants -j 4``, recorded in the coverage run record) left three survivors.
Each was traced to the behaviour at the ports that its logic serves, and the
bench gained a check from the specification wherever the mutant can change
such behaviour. The checks are in commit e3ae0f9.

Results
=======

Each mutant was run on the mutated design that the mutant check builds
(every mutant in one netlist, selected by a plusarg), built again with the
new bench by the mutant check's own build command with another ``--Mdir``.
A run is repeated with::

  obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=0.714 +signoff_mutant=N

from the repository root, and without ``+signoff_mutant`` for the design as
written.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - Without the mutant
     - With the mutant
     - Verdict
   * - 100, warp prefetch decision
     - warp
     - BENCH PASS, 312 read beats of 312
     - BENCH FAIL, 414 read beats of 312
     - caught
   * - 9, order of waiting jobs
     - track
     - BENCH PASS
     - BENCH PASS
     - no port behaviour of the specification changes
   * - whole ordering term of 9 inverted (index order), by hand
     - track
     - BENCH PASS
     - BENCH FAIL, RESULT_2 still 0 while RESULT_1 is valid
     - caught
   * - 108, phase latched at start of frame
     - none
     - not run
     - not run
     - no port behaviour changes

Survivor 100
============

The mutant takes the prefetch rules of the warp engine while a request is
waiting and while no tile has been sent since the last first-tile request.
The warp chapter creates a job from those rules only with no request waiting
and with a last tile sent. After a first-tile request the mutant can then fetch
the raster successor of the previous overlay frame's last tile while the new
first tile is still being filled, a tile that no request and no rule names.

The warp run now ends with an overlay frame of tile (0, 0) alone, then, with
the read port idle, a first-tile request for tile (2, 1). By the warp
chapter's rules the read port then carries tile (2, 1) itself and its two
prefetches, (3, 1) and (0, 2), and nothing else. The bench counts the read
beats from idle to idle (300 idle cycles each side) and compares them with the
model's beats of those three tiles. The mutant reads tile (1, 0) as well, 102
beats more. The check adds about 1,500 core cycles to the run.

Survivor 9
==========

The specification orders the jobs by the arrival of each window's last row,
and windows completed with the same beat by window index. The quoted
mutation is a single bit, ``older[0][5]``, which says that window 0 waits
ahead of window 5. With the mutant that bit is set at the arrival of window 0
instead of cleared, and it inverts in every cycle in which neither window
arrives.

Window 0 is never offered ahead of window 5 that way, because window 0's own
bit ``older[5][0]`` still blocks it while window 5 waits. Window 5 may become a
head while window 0 waits ahead of it, but window 0 is then a head too and
the lower index is offered. The only change is that, with window 5 waiting
ahead of window 0, the offer of window 5 is withdrawn in every other cycle, so
the array can take it one cycle later. The specification fixes the order of
the jobs and the cycles of each job, but not the cycle in which a job is
offered once the array is idle, so no check from it can tell the mutant.

A harness of the job unit alone, outside the repository, ran the unit as
written and with this mutation side by side on 20,000 random rounds of up to
eight windows arriving in 60 cycles and jobs of 20 cycles. The order of the
jobs was the same in every round, and in 2,008 rounds some job was taken in
another cycle. The same harness with the whole new ordering term inverted,
which offers waiting windows in index order, gave another order in 14,981
rounds.

The track run was still changed so that its job order check can tell an
arrival order from an index order. Window 2 completes in the last row of
window 0 and waits while window 0 is scored, and window 1 completes 48 rows
later. The order read back in the middle of each job must be 0, 2, 1. Before,
the later window had the higher index, so an index order passed too. The
change adds no cycles.

The index-order fault was applied by hand to a copy of the RTL outside the
repository and built by the bench check's own build command with the RTL
paths of that copy. Its track run, started from the repository root with
``obj/bench +verilator+seed+1 +test=track +period_ns=0.714``, fails in the
middle of the second job, where RESULT_1 already holds its result and
RESULT_2 still reads zero. The same build passes the track run of the commit
before, whose windows complete in index order.

Survivor 108
============

The mutant loads the latched phase bin in every cycle, so it follows
``frame_phase`` instead of holding its value from ``frame_start``. The phase
enters a frame's record at its first filtered beat, or at an abort before
that beat. ``frame_phase`` changes only when the pre-filter takes a start of
frame of an enabled frame. Between a frame's ``frame_start`` and its first
filtered beat, which follows input row 4, the pre-filter takes no other start
of frame unless the frame is aborted first (a start of frame inside the frame
is a framing error). A frame aborted before its first filtered row is
untracked, and its frame end has no last line, so its phase reaches neither
``ovl_phase``, the phase table nor FIT_STATUS. Every frame whose phase can be
seen at the ports therefore gets the same value with and without the mutant.

No check was added, because none can tell the mutant at the ports. The
mutant check could not prove this within its minute, because the proof needs
the pre-filter's framing rules across two units.

Bench and coverage
==================

Sign-off's design, bench and coverage checks were run on commit e3ae0f9::

  signoff run signoff/mcr.toml --only design,bench,coverage -j 4

All three pass. Every one of the twelve runs passes, and coverage is
unchanged at 99.73% of lines and 99.31% of branches. The track run ends at
the same simulated time as before, 1,815,182 ns. The warp run ends at
764,140 ns against 762,567 ns, which is 2,200 core cycles more. The runs took
666 s together against 490 s in the coverage run record, on a machine shared
with other jobs. The runs that did not change took 20% to 60% longer as
well, so the difference is load and not simulated work.

.. code-block:: text

   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        17 of 17 items passed, 564 s
   PASS  coverage     7 of 7 items passed, 605 s

Mutant check on the new bench
=============================

Sign-off's lock, design, bench, coverage and mutant checks were run as CI runs them, in a clean checkout
of commit 22a38ba, with 8 jobs (``make ci-signoff CI_THREADS=8``, 50.6 minutes). All five pass. The
mutant check caught 29 of 30 over all modules and 19 of 20 in control logic: mutant 100 is caught by the
warp run's read-beat count, and 9 and 108 survive as the sections above reason.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3035 s
           note: survivor 9 (all): rtl/mcr_store_jobs.sv:71
           note: survivor 108 (control): rtl/mcr_search_store.sv:381
