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

No check at the ports can tell the mutant. The search store's unit bench has one that does, in the
section on the store bench below. The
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

Survivors 9 and 108 in the search store bench
=============================================

Survivors 9 and 108 of the mutant check change no port behaviour of the
block, as the sections above reason, so both got their test in the search
store's unit bench (``tests/unit/store``), where the store's inputs are driven
directly. The bench gained a check of the job offer, which runs in every case,
and two cases, order and phase, made by the case generator
(``tests/cases/store/generate.py``) into the build directory at each run. No
other file was changed. The RTL, the top-level bench and the sign-off
configuration are as they were.

Checks
------

The search store chapter (Jobs) says that ready windows are offered on
``job_*`` oldest first, that windows which become ready with the same beat
are offered in window order, and that a job is offered only while no held
write is pending. A window stays ready until its result, so a job that has
been offered and not taken can only be offered again, and no window that
becomes ready later can go ahead of it. The new check asserts that a job
offered and not taken in one cycle is offered in the next cycle with the same
window and slot, unless a held write is pending in that cycle. A held write
shows at no port, so the check reads the store's own flag for it
(``write_pending``). A withdrawn offer is reported once, and a changed window
once. The order of the jobs is still checked against the model's job list, as
before.

The order case has three frames. In the first, window 5 ends on row 79 and
window 0 on row 95 of a 96-row frame, so the offer of window 5 waits for 16
rows, and then for 100 cycles more with window 0 waiting behind it. In the
second, windows 2 and 5 end with the same beat and window 0 on the last row,
so the order must be 2, 5, 0. In the third, window 0 is offered while windows
3 and 4 complete words of macro 12 with the same beats in frame rows 87 to 89,
so held writes take the offer away for 100 cycles and the same offer must come
back. Two new operations guard the case against losing its point: one fails
when no offer of a named window waited to be taken since the last such check,
the other when no waiting offer met a held write.

The same chapter (Frames and context slots) latches the frame's phase with
``frame_start`` itself, and its End of frame section gives ``fe_phase`` as
the frame's phase bin for tracked and untracked frames alike. A new operation
drives ``frame_phase`` without ``frame_start``. The phase case changes it
after the start and before the first filtered row of a tracked frame (5, then
9), of a frame aborted before its first row (6, then 11), and of a frame with
two changes and a change before its start (15, then 1 and 2). Every frame end
must report the phase at its start.

Results
-------

Each mutation was applied by hand to a copy of ``rtl/`` outside the
repository, and the bench was built from that copy by a copy of ``run.sh``
outside the repository that differs only in its RTL paths. The design as
written was run with the bench's own script::

  FLOW_HOME=/opt/orfs/flow STORE_BUILD=$WORK/clean nice -n 19 tests/unit/store/run.sh
  FLOW_HOME=/opt/orfs/flow STORE_RTL=$WORK/mut9/rtl STORE_BUILD=$WORK/mut9/build nice -n 19 $WORK/run_mut.sh
  FLOW_HOME=/opt/orfs/flow STORE_RTL=$WORK/mut108/rtl STORE_BUILD=$WORK/mut108/build nice -n 19 $WORK/run_mut.sh

Here ``WORK`` is a build directory outside the repository. The bench is at commit 3b19e0d.

.. list-table::
   :header-rows: 1

   * - Design
     - Cases that pass
     - Cases that fail
     - Time, build included
   * - as written
     - all nine
     - none
     - 14.1 s
   * - mutant 9
     - capture, abort, overlap, edges, reset, early, phase
     - order (118 errors), untracked (11 errors)
     - 14.5 s
   * - mutant 108
     - the other eight
     - phase (3 errors)
     - 16.5 s
   * - offers in index order
     - abort, overlap, edges, reset, early, phase
     - order, untracked, capture
     - 31.2 s

Before the change, both mutants passed all seven cases of the bench, in 11.7 s
for the design as written. The new cases simulate in 0.080 s (order, 18 us)
and 0.033 s (phase, 8 us), so the bench takes about the same time. The first
lines of each failing new case:

.. code-block:: text

   mutant 9, order
   FAIL 3317601: job offer of window 5 withdrawn before it was taken
   FAIL 3319029: job offer of window 5 withdrawn before it was taken
   BENCH FAIL .../cases/order: 118 errors

   mutant 108, phase
   FAIL 3324384: frame end phase 9 complete 01 tracked 1 slot 0, expected 5 01 1 0
   FAIL 3363654: frame end phase 11 complete 00 tracked 0 slot 0, expected 6 00 0 0
   FAIL 6855114: frame end phase 2 complete 01 tracked 1 slot 0, expected 15 01 1 0
   BENCH FAIL .../cases/phase: 3 errors

   offers in index order, order
   FAIL 3317601: job offer of window 5 slot 0 changed to window 0 slot 0 before it was taken
   FAIL 3396498: no offer of window 5 waited to be taken
   FAIL 3397212: job window 0 slot 0, expected 5 slot 0

Under mutant 9 the offer of window 5 drops in every other cycle, 1,428 ps
apart, as the section on survivor 9 predicts, and the job order stays 5, 0,
so only the new check fails. It also fails the untracked case, in which a
window waits ahead of window 0 in the same way. The mutations applied were
these:

.. code-block:: diff

   --- a/rtl/mcr_store_jobs.sv
   +++ b/rtl/mcr_store_jobs.sv
   @@ -74,6 +74,9 @@
            end
          end
        end
   +    if (!arrive[5]) begin
   +      older[0][5] <= arrive[0] ? 1'b1 : ~older[0][5];
   +    end
      end

   --- a/rtl/mcr_search_store.sv
   +++ b/rtl/mcr_search_store.sv
   @@ -378,11 +378,11 @@
          // latched frame
   +      latched_phase <= frame_phase;
          if (start_take) begin
            latched_valid    <= 1'b1;
            latched_has_slot <= start_has_slot;
            latched_slot     <= start_slot;
   -        latched_phase    <= frame_phase;
            latched_request  <= start_has_slot ? (pending | cmd_capture_template) : 8'b0;

The index-order fault replaces both right-hand sides of the ordering update
with ``(i < j)``. It was run only to see the window-change branch of the
check fail once. Each guard operation was seen to fail once on a bad case
made from the generator's own cases: the order case with a check of window 7,
which is never offered, gave ``no offer of window 7 waited to be taken``, and
the phase case with a held-write check gave ``no job offer met a held
write``.

Weaknesses and what was not run
-------------------------------

The Jobs section gives the offer as "ready windows are offered ... only while
no held write is pending" and states no handshake rule in so many words. The
check takes those sentences as the whole condition under which a waiting offer
may lapse. The section on survivor 9 read them as leaving the cycle of an
offer free. Its conclusion holds at the block's ports, because the
correlation array keeps ``job_ready`` high while idle, but not at the store's
own interface.

The held-write exemption rests on a signal inside the store, so a fault that
raised that flag without a held write would hide a withdrawal in the same
cycle. Before the third frame of the order case was added, a probe found no
cycle in any case in which a waiting offer met a held write. Held writes took
8 to 300 cycles in the capture, abort, edges, reset and untracked cases, none
with an offer waiting. The third frame now gives 100 such cycles. The delay
from a window's last word to its first offer is not checked, because the
chapter fixes none.

The sign-off mutant check runs the top-level bench alone, so it will still
list 9 and 108 as survivors. Neither it nor the top-level bench was run for
this change. The mutation for 9 was written from the description in the
section on survivor 9, not taken from the mutant check's own mutant, and is
not shown to be the same. The search store chapter lists the nine cases.
