===========================
Reset reach of release 1.3
===========================

Two faults of the released RTL were races between a reset's asynchronous edge and a clock edge:
``core_rst_n`` reached the register port's handshakes, held transfers and read-write registers through
``port_blocked``, and ``pix_rst_n`` reached the pre-filter's row, buffer and flush state through
``px_abort``. A zero-delay simulation orders the two edges and cannot show either, so the test is
``scripts/check_reset_reach.py`` on the synthesized netlist (``make check-reset-reach``; the own checks
chapter, Reset reach).

Before the mend
===============

The check ran on a synthesis of the RTL of commit 1026a42, which is the RTL that release 1.2 signed off
(1.1's RTL with the 1.2 patch), by the project's synthesis script on four threads::

   reset reach: FAIL (core_rst_n: 6 synchronizer flops, 4258 sequential cells reached, 946 not cleared,
   0 in other domains; pix_rst_n: 4 synchronizer flops, 354 sequential cells reached, 299 not cleared,
   0 in other domains; lite_rst_n: 2 synchronizer flops, 666 sequential cells reached, 56 not cleared,
   1411 in other domains)

   core_rst_n  u_regs.aw_held$_DFFE_PP_                 DFFHQNx1_ASAP7_75t_L  data pin D not forced by the reset
   core_rst_n  u_regs.bvalid$_DFFE_PP_                  DFFHQNx1_ASAP7_75t_L  data pin D not forced by the reset
   core_rst_n  u_regs.w_held$_DFFE_PP_                  DFFHQNx1_ASAP7_75t_L  data pin D not forced by the reset
   pix_rst_n   u_prefilter.flush_active$_SDFFE_PP0P_    DFFHQNx1_ASAP7_75t_L  data pin D not forced by the reset
   pix_rst_n   u_prefilter.in_base[0]$_DFFE_PP_         DFFHQNx1_ASAP7_75t_L  data pin D not forced by the reset
   pix_rst_n   u_prefilter.row_buffer[0]$_SDFFE_PP0P_   DFFHQNx1_ASAP7_75t_L  data pin D not forced by the reset

.. list-table:: Registers listed, by reset and unit
   :header-rows: 1

   * - Reset
     - Unit
     - In the reset's own domain
     - One register further, in another domain
   * - ``core_rst_n``
     - register file (handshakes, held address and data, read-write registers, read data)
     - 649
     -
   * - ``core_rst_n``
     - correlation array (control and peak search)
     - 190
     -
   * - ``core_rst_n``
     - warp engine (output queue, pending request)
     - 46
     -
   * - ``core_rst_n``
     - search store (latched request, frame records)
     - 45
     -
   * - ``core_rst_n``
     - fit unit (phase table clock gates)
     - 16
     -
   * - ``pix_rst_n``
     - pre-filter
     - 229
     -
   * - ``pix_rst_n``
     - pixel input (FIFO read data, through the pre-filter's ready)
     - 70
     -
   * - ``lite_rst_n``
     - register file (held address and data, read address)
     - 56
     - 16 (the command pulses that the core takes)
   * - ``lite_rst_n``
     - settings that the core reads (search store, fit, pre-filter, warp, pixel input)
     -
     - 1,395

Most of the core's entries are data registers whose enables held the reset, so that they kept their value
in reset. The lite reset's second column is the configuration and command registers, which the reset
clears, followed into the core domain, which the lite reset does not clear.

The mend
========

``mcr_reset_sync`` gives the logic a register of its own clock behind the two-flop synchronizer, so every
domain takes a reset at the first edge after its input falls and is released at the third after it rises,
and gives the port handshakes a copy that asserts at once and releases with the logic. The pixel FIFO, all
of whose flops the resets clear, keeps the synchronizer's second stage. The register port reads the core
reset only from its own synchronizer's register on ``lite_clk``, and the lite reset's copy clears only its
held flags, which take the handshakes as the port shows them.

A first version sampled the synchronizer's first stage (commit cef8dfe). Sign-off's crossing check, run
on its layout, failed it: the first stage of a reset synchronizer must feed the second alone. The
register now samples the second stage (commit fb27092). On the RTL of that commit and of the release the
check passes, here on the synthesis of the layout run that sign-off's checks then passed (crossings 6 of
6, slack 39 of 39)::

   reset reach: PASS (core_rst_n: 6 synchronizer flops, 54 sequential cells reached, 0 not cleared,
   0 in other domains; pix_rst_n: 4 synchronizer flops, 51 sequential cells reached, 0 not cleared,
   0 in other domains; lite_rst_n: 2 synchronizer flops, 6 sequential cells reached, 0 not cleared,
   0 in other domains)

The cells reached are the synchronizers' own registers, the pixel FIFO's pointers, synchronizers and valid
flags, and the register port's three held flags.

Planted faults
==============

Each patch below puts one of the two faults back into a copy of the RTL of commit fb27092. Synthesized by
the project's script and checked as above, each fails:

.. list-table::
   :header-rows: 1

   * - Patch
     - Verdict
   * - ``regs_async_core_reset``, the port's readies and registers on the core reset's asynchronous copy
     - FAIL, ``core_rst_n`` 649 not cleared and 16 in other domains, the register file's handshakes and
       read-write registers
   * - ``prefilter_async_abort``, the pre-filter's abort on the pixel reset's asynchronous copy
     - FAIL, ``pix_rst_n`` 376 not cleared, the pre-filter's state

What the check does not cover
=============================

The check follows combinational paths from the asynchronously cleared registers, and one register
further only into other clock domains. A register that a reset clears, whose input the walk reached, can
hold a wrong value for one cycle, and a register of the same domain that takes it then is not followed.
After the mend the registers reached are the synchronizers', the FIFO's and the register port's held
flags, whose outputs stay in their own domain, so nothing is left unfollowed on this RTL. Metastability of the new registers is not modelled: each has a
full cycle of its clock, less the reset tree, to settle.
