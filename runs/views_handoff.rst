=========================
Hand-off views of final-4
=========================

The hand-off views were written from the final layout of f864016 (RTL of 973a021) with the scripts of 1d871b0,
without rebuilding the layout::

  make views THREADS=2 -o build/mcr/final/mcr.def -o build/mcr/checks/mcr.spef

It took 3 min 4 s. The LEF abstract and the three Liberty models were not made again, and
``cmp`` found each equal to its copy in ``views/``. The SDCs with written-out port delays took about a
minute a corner. The same command with the scripts of a3b0be1 wrote the same SDCs.

The whole target was also run from a clean clone of b1892bf into an empty views folder, with the final
layout and its SPEF linked in and ``THREADS=1``. It took 6 min 38 s and made the abstract and the models
again, equal to ``views/``, and every other file equal to those above.

Port delays
===========

Each figure is the budget plus the clock's arrival at the reference register for an input, and the
budget less that arrival for an output. The arrivals carry the SDC's derates, so the early and late
figures differ. Figures are in ps, for the functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Arrival, early and late
     - Input, max and min
     - Output, max and min
   * - ``core_clk``, read port (290)
     - SS
     - 252.838, 293.821
     - 583.821, 252.838
     - 37.162, -293.821
   * - 
     - TT
     - 189.002, 218.674
     - 508.674, 189.002
     - 100.998, -218.674
   * - 
     - FF
     - 153.066, 176.693
     - 466.693, 153.066
     - 136.934, -176.693
   * - ``lite_clk`` (720)
     - SS
     - 133.769, 153.669
     - 873.669, 133.769
     - 586.231, -153.669
   * - 
     - FF
     - 76.951, 88.314
     - 808.314, 76.951
     - 643.049, -88.314
   * - ``pix_clk`` (2,600)
     - SS
     - 133.580, 162.366
     - 2,762.366, 133.580
     - no outputs
   * - 
     - FF
     - 76.510, 89.894
     - 2,689.894, 76.510
     - no outputs

The display ports take the read port's arrivals with their own budget of 320 ps. The figures differ
between the corners by up to 117 ps (``core_clk`` input, SS against FF), so each corner has its own
files. The shift mode uses the same arrivals with its budget of 1,000 ps.

Slack of the written SDCs
=========================

Each written SDC, read alone, gives the same worst setup and hold slack as its source with the sign-off
procedure, to 0.001 ps, and a total negative slack of 0 in both. The table is in the tool notes. The
paths from the inputs agree as well. The paths to the outputs lose 7.8 ps at SS, 5.5 ps at TT and
4.2 ps at FF, because a plain output delay gets no credit for the clock path that the launching register
shares with the reference register.

.. code-block:: text

   func slow: max_worst    source     10.185 written     10.185 difference   0.000 ok
   func slow: max_outputs  source     88.874 written     81.101 difference  -7.774 ok
   func slow: min_worst    source     18.125 written     18.125 difference   0.000 ok
   func fast: max_worst    source    188.290 written    188.290 difference  -0.000 ok
   func fast: min_worst    source      9.460 written      9.460 difference   0.000 ok

Pin order
=========

The pin order lists 450 signal pins, 35 south, 48 east, 180 north and 187 west, as the integration notes
give them. The supply pins are vertical M7 straps over the core height (2.151 to 231.129 um).

.. list-table::
   :header-rows: 1

   * - Net
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Count
   * - VDD
     - 0.544
     - 17.280 (270 tracks)
     - 6.480
     - 19
   * - VSS
     - 0.544
     - 17.280 (270 tracks)
     - 15.120
     - 18

Checks seen to fail
===================

The pin order stops on a DEF without pins, on an unplaced pin, on a pin without a shape and on a pin
that lies on no edge (``tests/cases/checks/pin_order_*.def``). The SDC comparison fails by 50 ps at FF on an SDC whose core
clock has a source latency of 50 ps (``tests/cases/checks/mcr_port_sdc_bad.sdc``), which the written
delay counts twice.

The layer-trimming script was run before and after its command line was changed, on the installed
platform into scratch folders. ``diff -r`` found both copies equal to each other and to the project's
trimmed platform.

Not checked
===========

* The written SDCs were not run through the sign-off command. The sign-off procedure picks its reference
  register in the timer of the sign-off command by its own measure, and on the whole sign-off of final-4
  it picked other registers than the layout tool does. On the project's extraction their arrivals differ
  from those used here by at most 1.4 ps (``core_clk`` early arrival at SS).
* The figures rest on the project's one extraction for every corner, not on the sign-off's extraction
  per corner.
* The written SDCs were not tried at the chip level, with the Liberty models or with the abstract.
* A clock with a source latency, and ``-clock_fall`` with a reference pin, are not handled.
