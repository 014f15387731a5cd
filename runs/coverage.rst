=====================================
Coverage of the top-level testbench
=====================================

Sign-off's coverage check was run on the RTL with the twelve runs of the
top-level testbench, first as the bench stood and then with its new cases::

  signoff run signoff/mcr.toml --only coverage -j 4
  signoff run signoff/mcr.toml --only design,bench,coverage -j 4

The limit is 90% of lines and 90% of branches, each module counted once over
its instances.

Results
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Lines
     - Branches
     - Bench runs, all together
     - Core cycles simulated
     - Exclusions
   * - eb0324c
     - 98.80% (2,543 of 2,574)
     - 97.94% (1,141 of 1,165)
     - 397 s
     - 15.9 million
     - none
   * - a7d0b18
     - 99.73% (2,549 of 2,556)
     - 99.31% (1,150 of 1,158)
     - 490 s
     - 17.7 million
     - 3, covering 7 points

Both commits pass the check. The run times are the bench check's own sum at
-j 4 on a machine shared with other jobs, and the runs that did not change
took about 7% longer in the second measurement than in the first, so the
cycle count is the steadier figure. Every run passed in both. The longest run
is still the workload, at 106 s.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 437 s
           note: the runs took 490 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 447 s
           note: 4 of 1477 points left out, in mcr_corr_feed: ...
           note: 1 of 1477 points left out, in mcr_corr_control: ...
           note: 2 of 1477 points left out, in mcr_fit_solver: ...

Diagnosis
=========

The first run already passed, but its list of points not reached showed whole
functions of the specification that no run exercised: the respiratory shift
(no diaphragm window was ever usable), a correlation peak on the edge of the
range in y, a template clamped at the right edge, the saturation of the
pre-filter output, a read of the search store waiting for a capture write, a
frame start with both context slots taken, a tile miss that cancels a fill,
an ARREADY held low, a roadmap row ending in the middle of a beat, and a
transform with a negative a.

Each was added to an existing run as a case of the specification, compared
with the reference model: track, overlap, warp, warp_steep and resets. The
testbench's memory model gained a read address stall, and its pixel driver
can cut a frame short so that the next start of frame falls inside it. The
resets run was seen to fail when the cut frames were sent whole. The cases
are listed under Verification in the interface description.

Three exclusions in ``signoff/coverage.toml`` take out code that no input
reaches: the second shadow row of the window feed, which exists only for
L = 32 and 64, the default item of the correlation sequencer's state case,
and an arm of the solver's register index that its only caller never takes.

Not reached
===========

Eight points in six places are still not reached, and the interface
description gives the reason for each. Two places are saturations that the
frame order and the pass timing keep away from (the fit's pending last-line
count and the correlation gap counter). Three depend on two events falling in
one cycle (a frame end with the end of a fit, an abort with the end of a frame
in capture, and a second read queued behind a stalled one). The last is a row
change that would wait for a shadow fill delayed by most of a row.

Mutants
=======

The mutant check was run again on the new bench (commit 59fe6e3, whose RTL
and bench are those of a7d0b18)::

  signoff run signoff/mcr.toml --only mutants -j 4

It caught 29 of 30 mutants over all modules, against 28 before, and 18 of 20
in control logic, as before. The bars are 26 of 30 and 14 of 20. The run took
4,437 s on the shared machine. The survivors are:

.. code-block:: text

   survivor 9 (all): rtl/mcr_store_jobs.sv:71: the value after 'older[i][j] <= 1'b0;' inverted
   survivor 100 (control): rtl/mcr_warp.sv:387: '~pending & have_last' stuck at 1
   survivor 108 (control): rtl/mcr_search_store.sv:381: u_search_store.start_take stuck at 1
