Scan chains
-----------

Every scan flop of the block belongs to one of 16 chains, which run from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by ``flow/scan_stitch.tcl`` once global placement has fixed
where the flops lie, and before the placement repair, which then buffers the chain nets and builds the
``scan_en`` tree like any other net. The ten flops of the five reset synchronizers have an asynchronous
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
On the placed block of the first full synthesis (31,559 scan flops, 16 lanes):

.. list-table:: Chains after global placement
   :header-rows: 1

   * - Chains
     - Length
     - Domains in order
     - Lockup latches
   * - 0
     - 1,973
     - ``pix_clk`` 721, ``core_clk`` 1,252
     - 1
   * - 1
     - 1,973
     - ``pix_clk`` 486, ``lite_clk`` 3, ``core_clk`` 1,484
     - 2
   * - 2
     - 1,973
     - ``pix_clk`` 6, ``lite_clk`` 77, ``core_clk`` 1,890
     - 2
   * - 3 to 6
     - 1,973
     - ``lite_clk`` 18 to 276, then ``core_clk``
     - 1 each
   * - 7
     - 1,972
     - ``lite_clk`` 49, ``core_clk`` 1,923
     - 1
   * - 8 to 15
     - 1,972
     - ``core_clk``
     - none

That is ten lockup latches. The flop-to-flop wire, measured as Manhattan distance between flop centres at
global placement, is 59.3 mm in all, 2.9 to 4.6 mm a chain, or about 1.9 um a step. The register file's
configuration registers lie beside the logic that reads them, across the western half of the block, which
is why chains 3 to 7 start with a few ``lite_clk`` flops.

Shift check
~~~~~~~~~~~

``scripts/scan_shift_sim.py`` simulates the stitched netlist with the kit's cell models and the SRAM
model, copied and adapted outside the repository at run time. ``scan_en`` is held at 1, the resets are
held inactive, and all three clocks run together at the 5 ns shift period. A random pattern of L + 128
bits enters each chain, and from the L-th edge on, every bit at ``scan_out[i]`` must equal the bit
shifted in L - 1 cycles earlier, inverted when L is odd. An unknown value counts as a mismatch. The check
fails when any chain mismatches, when the simulator does not report every chain, or when it can't run.

The copies of the cell models drop their specify blocks and drive the delayed inputs of the timing
checks straight from the pins, because the simulator can't read the kit's edge-sensitive conditional
paths. Flop and latch outputs get a 20 ps delay. Without it a flop behind a clock gate, whose clock
arrives a few simulation steps late, takes the value that its neighbour launched on the same edge.

``tests/cases/scan/break_chain.py`` writes a copy of a stitched netlist with the SI pin of one flop left
open (by default the middle flop of chain 5). The check must fail on that copy for chain 5 alone.
