Scan chains
-----------

Every scan flop of the block belongs to one of 16 chains, which run from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by ``flow/scan_stitch.tcl`` once global placement has fixed
where the flops lie, and before the placement repair, which then buffers the chain nets and builds the
``scan_en`` tree like any other net. The twelve flops of the six reset synchronizers have an asynchronous
clear and no scan twin, so they stay out of the chains. The clock gates take ``scan_en`` on their SE pin
in the RTL, so every gated clock runs in shift.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``scan_en``
     - in
     - 1 in shift, 0 in the functional mode
   * - ``scan_in[15:0]``
     - in
     - serial data into chain i
   * - ``scan_out[15:0]``
     - out
     - serial data out of chain i, driven from its last flop through a buffer

Order
~~~~~

The flops are sorted from west to east and cut into 16 vertical strips of equal count, so the chains are
balanced to within one flop. Chain i takes the i-th strip from the west. Within a strip the flops of one
clock domain are walked together, ``pix_clk`` first, then ``lite_clk``, then ``core_clk``. Each domain's
flops are walked as a serpentine of an even number of narrow columns, up the first column and down the
next, so the walk starts and ends at the south edge. The column count is near the square root of
n w / 3h for n flops in a strip w wide and h tall, which makes the steps along and across a column about
equal. ``scan_in[i]`` and ``scan_out[i]`` are then placed on the south edge below the first and last flop
of their chain, clear of the other south pins by four M5 pitches.

Gated clocks belong to the clock that they gate. Where a chain passes from one domain to the next, a
lockup latch (DLLx1_ASAP7_75t_L) follows the last flop of the first domain. It is clocked by that flop's
clock and is transparent while the clock is low, so the data launched on a rising edge waits half a
period before it reaches the next domain, and clock skew between the domains can't cause a hold miss.

The two stages of each synchronizer (``mcr_sync``) are kept next to each other, the first stage ahead of
the second. The first stage's QN then feeds only the second stage, on both its D and its SI pin, and no
chain can end on a first stage. The script stops with an error if a chain would end on one, or if a
flop's SE pin or a clock gate's SE pin does not follow ``scan_en`` through buffers and an even number of
inverters.

Inversion
~~~~~~~~~

The SDFH flop has only a QN output, and SI of each flop is driven from QN of the one before it, so every
flop inverts the serial data once. A bit shifted in through ``scan_in[i]`` reaches ``scan_out[i]`` after
L rising edges for a chain of L flops, inverted when L is odd. To load value v into the flop at position
k (1 at ``scan_in``), the tester shifts in v inverted k - 1 times. That flop's value v appears at
``scan_out`` after L - k further edges, inverted L - k + 1 times. The lockup latches do not invert. The
order file lists every flop with its chain and position, for the pattern tool.

Chains of the placed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitching step writes ``scan_chains.rpt`` (lengths, domains, lockup latches and the flop-to-flop
wire length at global placement) and ``scan_order.txt`` (one line a flop) into the flow's report folder.
The table gives the chains of the final layout of f864016 (RTL of 973a021, 112,976 synthesized cells,
27,503 scan flops), as the stitching step reported them and as the chain trace
(``make check-scan-chains``) found them again in the final netlist (``runs/final_checks.rst``). The
release run's trace found the same lengths, domains and lockup latches in the release layout
(``runs/release.rst``).

.. list-table:: Chains of the final layout
   :header-rows: 1

   * - Chains
     - Length
     - Domains in order
     - Lockup latches
   * - 0
     - 1,719
     - ``pix_clk`` 692, ``lite_clk`` 5, ``core_clk`` 1,022
     - 2
   * - 1
     - 1,719
     - ``pix_clk`` 521, ``lite_clk`` 18, ``core_clk`` 1,180
     - 2
   * - 2 to 6
     - 1,719
     - ``lite_clk`` 20 to 264, then ``core_clk``
     - 1 each
   * - 7 to 14
     - 1,719
     - ``core_clk``
     - none
   * - 15
     - 1,718
     - ``core_clk``
     - none

That is nine lockup latches. The flop-to-flop wire, measured as Manhattan distance between flop centres,
is 49.3 mm in all at global placement, as the stitching step reports it, and 48.1 mm in the final
layout, 2.3 to 3.9 mm a chain. In the final layout the median step is 1.2 um, but 136 steps are longer
than 20 um and make up 8.5 mm, up to 182 um each. They are mostly vertical (7.8 mm of the 8.5), where
neighbouring columns of a serpentine end at different heights beside the SRAM columns, and 68 of them
join the south band to a channel. Starting each column at the end nearer to where the last one ended
would shorten some of them. The register file's configuration registers lie beside the logic that reads
them, across the western half of the block, which is why chains 2 to 6 start with a few ``lite_clk``
flops. In the final netlist the ``scan_en`` tree has 1,108 buffers and inverters in 18 levels, with at
most 65 loads a net, for 27,714 SE pins (the scan flops and the 211 clock gates).

Chains of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The figures above are those of the 1.1 layout. The layout of release 1.3 is built anew by the same steps:
its 27,524 scan flops are stitched into 12 chains of 1,720 and 4 of 1,721, with eleven lockup latches
(``make check-scan-chains`` and the flow's scan order file, ``scan_order.txt`` in the flow's reports).
Its chain wire lengths were not measured again.

Shift check
~~~~~~~~~~~

``scripts/scan_shift_sim.py`` simulates the stitched netlist with the kit's cell models and the SRAM
model, copied and adapted outside the repository at run time. ``scan_en`` is held at 1, the resets are
held inactive, and all three clocks run together at the 5 ns shift period. Each chain gets its own
random pattern, 128 bits longer than the longest chain, on its ``scan_in`` pin. From the L-th edge on,
every bit at ``scan_out[i]`` must equal the bit shifted in L - 1 cycles earlier, inverted when L is odd,
so at least 128 bits are compared on every chain. An unknown value counts as a mismatch. The check fails
when any chain mismatches, when the simulator does not report every chain, or when it can't run.

``scripts/check_scan_chains.py`` traces the same netlist without simulation, in seconds. From each
``scan_in[i]`` it follows the SI connections through buffers and lockup latches to ``scan_out[i]``, and
fails on a chain that breaks, branches or ends elsewhere, on a scan flop in no chain, on lengths more
than one flop apart, on a change of domain without a lockup latch or a latch inside one domain, on a
synchronizer's first stage followed by anything but its second stage or ending a chain, and on an SE
pin that does not follow ``scan_en``.

The copies of the cell models drop their specify blocks and drive the delayed inputs of the timing
checks straight from the pins, because the simulator can't read the kit's edge-sensitive conditional
paths. Flop and latch outputs get a 20 ps delay, so that a flop behind a clock gate, whose clock arrives
a few simulation steps late, can't take the value that its neighbour launched on the same edge, in
whatever order the simulator evaluates them. A run of an earlier netlist (below) without that delay
passed as well, so the delay is a margin and not a repair.

``tests/cases/scan/break_chain.py`` writes a copy of a stitched netlist with the SI pin of one flop left
open, by default the middle flop of chain 5. ``scripts/scan_shift_case.sh`` runs both checks on that copy
and passes only when the trace finds chain 5 broken and the simulation fails on chain 5 alone.

On the placed netlist of an earlier synthesis (158,121 cells, 31,559 scan flops in chains of 1,972 and
1,973), the chain trace passed in 6 s and the shift simulation passed on all 16 chains, comparing 129 or
130 bits on each, in 33 minutes of one core (2,101 shift cycles). On the copy
with chain 5 cut at its 987th flop, the trace reported chain 5 broken after 986 flops and 987 flops in no
chain, and the simulation failed chain 5 on every one of its 129 compared bits while the other 15 chains
passed.

On the final netlist of the release layout (RTL of 973a021, 137,007 cells with its clock trees, hold
buffers and port buffers, and the 45 macros), the chain trace passed and the shift simulation passed on
all 16 chains with no mismatch, 129 bits compared on chains 0 to 14 and 130 on chain 15, in 1,847 shift
cycles and 14 minutes (``make check-scan-chains check-scan-shift`` in the release run,
``runs/release.rst``). On final-4 the same check had passed in 29 minutes of one core.
