=========================================================
Sign-off timing and electrical checks on the routed block
=========================================================

Sign-off's slack, electrical and clocks checks were run on the route-3
database (RTL 753637c, the routed DEF of ``runs/route_first.rst``) with the
committed constraints of commit 8337631::

  signoff run signoff/mcr.toml -D build=build/pnr --only slack,electrical,clocks -j 4

Parasitics were extracted afresh by the command. The SRAM has a typical view
only, so every path through it is an estimate.

Results
=======

Setup and hold in the functional mode pass at SS, TT and FF. In shift, hold
fails at every corner:

.. code-block:: text

   FAIL  slack        45 of 48 items passed, 1451 s
     fail hold/shift/SS: -0.072421 ns (at least 0), u_pixel_input.u_fifo.fifo_mem[15][20]$_DFF_P_/QN
          to u_pixel_input.u_fifo.rd_data[20]$_DFFE_PP_/D; 90 of 58460 endpoints miss, by 4.387 ns in all
   FAIL  electrical   12 of 13 items passed, 1447 s
     fail port_buffers: 13 ports meet logic with no buffer or pad between: s_axil_arvalid,
          s_axil_wvalid, scan_in[0], scan_in[10], scan_in[11] and 8 more

Diagnosis
=========

The shift constraints run all three clocks at 5 ns from one tester source, so
the pixel FIFO's words (written on ``pix_clk``) and its read register (on
``core_clk``) are timed as one synchronous path, with the hold check that
the functional mode cuts. The flow repairs hold in the functional mode with
``scan_en`` free, and never sees these paths. The fix is either the same
crossing treatment in the shift constraints, with a written reason, or hold
repair against the shift constraints.

The two register-port inputs and the eleven scan inputs drive logic directly.
The flow buffers ports after synthesis, but these lost their buffers in a
later repair, or never got one because of case analysis (scan inputs). An
explicit buffer at each port, inserted by script after placement, is the
next step.

Both misses stand in ``signoff/pending``. The clocks check was still running
when this record was written.
