=====================
Time of one whole CI
=====================

``.ci/run`` ran once in a clean clone of commit 3ed5ed7, with an empty ``HOME`` and a fresh build
folder linked as ``build``::

  HOME=EMPTY_FOLDER nice -n 10 bash .ci/run

It passed in 4,488 s (74.8 minutes) against the limit of 180 minutes. ``make ci`` ran the sign-off
group (lock, design, bench, coverage and mutants) on 9 threads beside the layout group (the flow to the
GDS with its checks, the early constraint checks, the views and the equivalence proof) on 6, then the
unit benches and the check self-tests.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Minutes
   * - layout through the final stage
     - 19:44
     - 20:13
     - 29
   * - early constraint checks, own checks, views and equivalence
     - 20:13
     - 20:44
     - 31
   * - sign-off group, beside the layout group (mutants 3,810 s)
     - 19:44
     - 20:48
     - 64
   * - unit benches
     - 20:48
     - 20:51
     - 3
   * - check self-tests, including the equivalence proof's bad case
     - 20:51
     - 20:59
     - 8

The sign-off group sets the length. The run was made at nice 10 beside a whole sign-off on 13 threads
and, for its first half hour, a layout trial on 6, so the machine had about 28 runnable threads for 15
cores for most of it; 74.8 minutes is therefore an upper bound for the same machine unloaded. The parts
rehearsed one after another in series took about 110 minutes. Commit 3ed5ed7 differs from the head only
in the hold repair settings and the records after it, which change the layout's content, not the steps
that CI runs.

Release documents
=================

``.ci/run`` ran again in a clean clone of fab385b, the release documents on top of 1bd7234, with an
empty ``HOME`` and a fresh build folder, on a machine that ran nothing else::

  HOME=EMPTY_FOLDER bash .ci/run

It passed in 1,501 s (25.0 minutes). The sign-off group passed lock, design, bench (100 s), coverage
and mutants (1,098 s), the layout group passed the early checks and the equivalence proof, every unit
bench passed with the search store's nine cases, and every own check failed on its bad input.

Release 1.2
===========

``.ci/run`` ran in a clean clone of 2b5ab96 with an empty ``HOME`` and a fresh build folder, from 17:59
to 19:19 (80 minutes), at nice 10 beside a partial sign-off of the ECO configuration on 8 threads and a
record run. Both sign-off groups passed lock, design, bench, coverage and mutants (mutants 2,208 s for
the block and 2,286 s for the ECO on 6 threads each), the layout group, the ECO stage, its own checks,
the abstract comparison, the unit benches and every self-test passed, and the run failed at the ECO's
route gate, whose parser did not know the ECO report's rows of both modes. After that fix (the next
commit), ``make ci-layout-eco eco-equiv`` passed in the same clone. A whole CI of the head was not
run again then.

``.ci/run`` then ran in a clean clone of 72e144d, the commit of the 1.2 release run, with an empty
``HOME`` and a fresh build folder, at nice 10 beside that release run (the flow on 6 threads, then the
sign-off on 13 and the own checks on 6). It passed in 2,194 s (36.6 minutes, 20:50:50 to 21:27:24 UTC).
Both sign-off groups passed lock, design, bench, coverage and mutants (mutants 1,434 s for the block and
1,479 s for the ECO on 6 threads each), the layout group, the ECO stage, the ECO's own checks, the
abstract comparison, both equivalence proofs, the unit benches and every self-test passed. The target
of about 30 minutes was met only in the unloaded run of 1.0's documents; this run shared the machine
with the release run.

Two more whole runs of ``.ci/run`` were made in clean clones of e62d307 (the 1.2 notes on top of
72e144d, with the same CI), each with an empty ``HOME`` and a fresh build folder. The first, from 23:21:52
to 00:08:58 UTC, shared the machine with the 1.1 layout's sign-off on 6 threads and passed in 47.1
minutes. The second, from 00:09:38 to 00:46:16 UTC, ran on a machine that ran nothing else and passed in
36.6 minutes (2,198 s). Both sign-off groups passed lock, design, bench, coverage and mutants (mutants
1,488 s for the block and 1,460 s for the ECO), and every other part passed. The times of its build
files give the path that sets the length:

.. list-table::
   :header-rows: 1

   * - Part, unloaded run
     - From
     - To
     - Minutes
   * - synthesis to the final layout of 1.1
     - 00:09:38
     - 00:22:54
     - 13.3
   * - own checks of that layout (port skew 8.4 of it, beside the mutant checks), views, equivalence
     - 00:22:54
     - 00:33:22
     - 10.5
   * - the ECO, its final stage, views, own checks and equivalence
     - 00:33:22
     - 00:46:16
     - 12.9
   * - both sign-off groups, beside the parts above
     - 00:09:38
     - 00:34:28
     - 24.8

The layout path was serial and set the length: 36.6 minutes against the target of about 30. The ECO
needs only the final layout of 1.1, so CI now starts it beside that layout's own checks, views and
proof, and runs the self-tests after those (386eca4). The stamp script now writes through a temporary
file named by its process, since the two makes check the same stage stamps at once.

``.ci/run`` of 386eca4 in a clean clone with an empty ``HOME`` and a fresh build folder, on a machine
that ran nothing else, passed in 32.2 minutes (00:53:10 to 01:25:20 UTC): both sign-off groups (mutants
1,765 s and 1,667 s, longer than before, as the layout now runs two makes beside them), both layouts,
their own checks, views and equivalence proofs, the unit benches and every self-test. The target of
about 30 minutes is nearly met; the mutant checks now set the length.

The new CI recipe was also run with stand-in targets, each made to fail in turn (the final layout, its
checks, the self-tests, the ECO): each failure failed ``make ci`` with exit 2 and named the part, and
with none failing it passed.

Release 1.3
===========

Release 1.3 is a new layout, so CI no longer builds an ECO: one sign-off group on 8 threads, the unit
benches, and the layout with its own checks, views and equivalence proof, then the self-tests.

``.ci/run`` of fe5859a, in a clean clone with an empty ``HOME``, failed in 24.3 minutes on two faults that
the next commits mended: sign-off's design check allowed twelve top-level runs and the bench had thirteen,
and the early run's exception check found two exceptions of the functional SDC that matched no path of the
new layout. Its layout, built on 6 threads, gave a final DEF equal byte for byte to the 8-thread build of
the same RTL.

``.ci/run`` of 716949a, the cut of release 1.3, in a clean clone with an empty ``HOME`` and a fresh build
folder, passed in 72.1 minutes (16:27:38 to 17:39:46 UTC). It ran at nice 10 beside the release run of the
same commit, whose sign-off used 13 threads, so the figure is an upper bound; the mutant check alone took
3,181 s of it. Its sign-off group passed lock, design (14 of 14), bench (17 of 17), coverage and mutants;
the layout, its own checks (the reset reach check among them), the views and the equivalence proof
(verdict EQUIVALENT) passed, every unit bench passed, and every own check failed on its bad input as
expected, the reset reach check's included. CI on an idle machine was not measured for 1.3.
