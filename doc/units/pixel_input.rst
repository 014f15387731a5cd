Pixel input
===========

The pixel input takes the detector's AXI4-Stream on ``pix_clk`` and hands the
beats to the pre-filter on ``core_clk``. The stream has no TREADY, so every
beat presented with ``s_pix_tvalid`` high is taken or lost. The port signals
are registered in the pixel domain and written into a 16-word asynchronous
FIFO, whose read side is registered again in the core domain. The core reads
a beat in at most two cycles and a beat arrives every eight, so the FIFO is
nearly empty in normal operation. Its depth covers the times when the
pre-filter holds the stream while it flushes the previous frame.

The unit is ``mcr_pixel_input`` with the FIFO ``mcr_async_fifo``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Clock
     - Function
   * - ``s_pix_tdata``, ``s_pix_tuser``, ``s_pix_tlast``, ``s_pix_tvalid``
     - in
     - ``pix_clk``
     - Pixel stream as in the interface description.
   * - ``pix_rst``, ``core_rst_pix``
     - in
     - ``pix_clk``
     - Pixel reset and core reset in the pixel domain.
   * - ``core_rst``, ``pix_rst_core``
     - in
     - ``core_clk``
     - Core reset and pixel reset in the core domain.
   * - ``px_valid``, ``px_ready``
     - out, in
     - ``core_clk``
     - Beat handshake to the pre-filter. ``px_valid`` comes from a register.
   * - ``px_data``, ``px_sof``, ``px_phase``, ``px_eol``
     - out
     - ``core_clk``
     - The beat's four pixels, start of frame, phase bin and end of line.
       They come from the FIFO's output register.
   * - ``px_abort``
     - out
     - ``core_clk``
     - High from the first ``core_clk`` rising edge after ``pix_rst_n``
       falls to the third after it rises, from the register of the pixel
       reset's synchronizer on ``core_clk``. The FIFO's own resets act at
       once and release at the second edge.
   * - ``evt_fifo_overrun``
     - out
     - ``core_clk``
     - One-cycle pulse for every beat lost because the FIFO was full.

FIFO word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 0
     - ``s_pix_tdata``
   * - 64
     - start of frame, ``s_pix_tuser[0]``
   * - 68 to 65
     - phase bin, ``s_pix_tuser[4:1]``
   * - 69
     - end of line, ``s_pix_tlast``

Capture
-------

A beat is written into the FIFO when the capture flag is set or the beat
itself has start of frame. The flag is set by a written start-of-frame beat
and cleared by either reset and by a lost beat. So after a reset or an
overrun, beats are discarded until the next start of frame, and the
pre-filter never sees the tail of a frame without its start.

A beat that finds the FIFO full is lost. It toggles a flag in the pixel
domain, which crosses through a two-flop synchronizer and gives one
``evt_fifo_overrun`` pulse in the core domain. Capture then stops until the
next start of frame, and the pre-filter ends the broken frame when its next
line or start of frame does not fit the frame size.

Crossing
--------

The FIFO holds 16 words of 70 bits in flip-flops. Each side keeps a five-bit
binary pointer (four address bits and a wrap bit) and its Gray code in a
register. The Gray write pointer reaches the read side, and the Gray read
pointer the write side, through ``mcr_sync`` two-flop synchronizers. The
FIFO is empty when the read pointer equals the synchronized write pointer and
full when the write pointer equals the synchronized read pointer with its two
upper bits inverted. A word is read only after the write pointer that covers
it has passed the synchronizer, so it has been stable for at least two core
cycles.

The read side loads its output register whenever the FIFO is not empty and
the register is empty or being read. From the write of a beat at a
``pix_clk`` edge to ``px_valid`` takes three or four ``core_clk`` edges.

Resets
------

Each end of the FIFO is reset by either reset: the write side by
``pix_rst | core_rst_pix`` and the read side by ``core_rst | pix_rst_core``.
Both pointers, both synchronizers, the port registers, the capture flag and
the overrun flag are cleared, so the FIFO is empty and its contents are
dropped. While the read side is in reset ``px_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in this unit
     - Effect in the pre-filter
   * - ``pix_rst_n`` alone
     - FIFO emptied, beats discarded, ``px_abort`` high from the first
       ``core_clk`` rising edge after ``pix_rst_n`` falls to the third after
       it rises
     - The frame being captured is aborted (see the pre-filter chapter). A
       flush of the frame before goes on.
   * - ``core_rst_n`` alone
     - FIFO emptied through ``core_rst_pix``, beats discarded
     - Reset with the rest of the core. No ``flt_abort`` is given.
   * - both
     - as for ``core_rst_n``
     - as for ``core_rst_n``

A reset port takes effect at once and its domain's flops clear at the next
clock edge. Each synchronized reset falls two rising edges of its own clock
after the port rises. The input register loads from the third ``pix_clk``
rising edge after the later of ``pix_rst_n`` and ``core_rst_n`` rises, so a
start-of-frame beat sampled at that edge or later starts a frame, and one
sampled earlier is discarded with the rest of its frame.

Minimum reset length
--------------------

Both ends must be cleared before either end leaves reset, or the read side
would take a stale write pointer for new data (with pointers 21 and 19 it
would read 13 old words). The read side leaves reset two ``core_clk`` edges
after the port rises, the write side two ``pix_clk`` edges after. So the
write side must have cleared its Gray pointer while the port was still low,
and the read side its pointer, its synchronizer and its output register.

* The write side needs one ``pix_clk`` edge in reset, and one more because the
  asserted reset can reach the flops too close to an edge to be taken.
* The read side needs one ``core_clk`` edge for the pointer and the output
  register, one for the second synchronizer stage, which then holds the
  cleared write pointer, and one more for an edge missed at assertion.

The minimum low time of ``pix_rst_n`` and of ``core_rst_n`` is therefore two
``pix_clk`` plus three ``core_clk`` cycles, 11.42 + 2.14 = 13.56 ns. The
pre-filter unit bench applies resets of exactly this length at sixteen phases
of ``pix_clk``, and resets of three ``pix_clk`` cycles elsewhere.
