=========================================
Own checks and counts of the final layout
=========================================

The project's own checks were run on the final layout of commit f864016 (RTL of 973a021), the build
whose whole sign-off is recorded in ``signoff_whole.rst``. Each script ran directly on the build's
files, on one core, from a checkout of e3e8cbf, whose design, constraints and layout scripts are those
of f864016. The commands are those of the make targets named below, with ``BUILD`` the build folder and
``PLATFORM`` its trimmed platform::

  scripts/check_layers.py --def $BUILD/final/mcr.def --gds $BUILD/final/mcr.gds \
      --tech-lef $PLATFORM/lef/asap7_tech_1x_201209.lef --layer-map $PLATFORM/KLayout/asap7.lyt
  scripts/check_grid_tracks.py --def $BUILD/final/mcr.def --tech-lef $PLATFORM/lef/asap7_tech_1x_201209.lef
  scripts/check_slvt.py --netlist $BUILD/final/mcr.v
  scripts/check_port_skew.py --layout $BUILD/final/mcr.def ... --threads 1 \
      --corner slow $BUILD/checks/mcr.spef ... --corner fast $BUILD/checks/mcr.spef ...
  scripts/check_reset_fourstate.py --threads 1 (the sources of design.json)
  scripts/check_reset_fourstate.py --threads 1 --kit-cells L $BUILD/final/mcr.v
  scripts/check_scan_chains.py --netlist $BUILD/final/mcr.v
  scripts/scan_shift_sim.py --netlist $BUILD/final/mcr.v --order $BUILD/orfs/reports/asap7/mcr/base/scan_order.txt
  scripts/check_floorplan.py --def $BUILD/place/mcr.def --outline $BUILD/floorplan/outline.json ...

Results
=======

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Input
     - Verdict and figures
   * - ``check-layers``
     - final GDS and DEF
     - PASS, 0 shapes or references on M8, M9, V7 and V8 in 169 GDS cells and in every DEF section
   * - ``check-grid-tracks``
     - final DEF
     - PASS, M3 0.17%, M4 0.00%, M5 8.82%, M6 8.23%, M7 7.07%
   * - ``check-slvt``
     - final netlist
     - PASS, 0 SLVT of 151,907 instances (151,862 LVT cells, 45 macros)
   * - ``check-port-skew``
     - final DEF, SPEF at SS and FF
     - PASS, worst port register +15.0 ps from the mean at SS and +12.8 ps at FF
       (``u_warp.u_fetch.ar_pending`` on ``core_clk``)
   * - ``check-fourstate``
     - RTL
     - PASS, 10 control outputs known for 400 core cycles after reset
   * - four-state, ``--kit-cells L``
     - final netlist
     - PASS, 10 control outputs known for 400 core cycles after reset
   * - ``check-scan-chains``
     - final netlist
     - PASS, 16 chains, 27,503 flops, 9 lockup latches, lengths 1,718 and 1,719
   * - ``check-scan-shift``
     - final netlist
     - PASS, 16 chains, 129 bits compared on chains 0 to 14 and 130 on chain 15, no mismatch, 1,847 shift
       cycles in 29 minutes
   * - ``check-floorplan``
     - placed DEF
     - PASS, utilization 66.03% at the floorplan, aspect 1.4075, 45 macros, 452 pins, 27,503 scan flops,
       placed WNS +6.0 ps and TNS 0 at SS

.. code-block:: text

   corner  clock     registers  insertion min/mean/max ps  skew ps  port regs  worst port reg - mean ps
   slow    core_clk  25675      203.9/273.3/292.8          88.9     395        +15.0
   slow    lite_clk  668        141.4/143.7/144.9          3.5      99         -2.4
   slow    pix_clk   1217       139.1/148.0/151.1          12.0     71         -7.5
   fast    core_clk  25675      126.9/164.9/179.6          52.8     395        +12.8
   fast    lite_clk  668        79.9/82.7/83.9             4.0      99         -2.7
   fast    pix_clk   1217       77.4/83.2/86.4             9.0      71         -5.6

The port skew figures equal those that the build's own ``make checks`` left in its log folder, and
sign-off's clocks check gives 16.6 ps for the same register at SS with its own mean.

Counts from the final DEF and netlist
=====================================

The documents also give figures that no check prints. They were counted from the COMPONENTS, PINS and
SPECIALNETS sections of the final DEF and from the final netlist with a short script that is not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - channels between macro edges
     - west strip 19.792, pre-filter 20.480, window pairs 19.616 each, templates 18.320, warp 20.912 um
   * - south band, core edge to the lowest column macro
     - 60.096 um
   * - signal pins by edge
     - west 187 (M4), north 180 (M5), east 48 (M4), south 35 (M5), ``core_clk`` at x = 163.308 um
   * - supply straps
     - M7 0.544 um wide at a 17.28 um pitch, 19 VDD and 18 VSS, the first VDD 4.32 um from the core's west
       edge. M6 0.288 um at 8.64 um and M5 0.120 um at 4.32 um.
   * - scan flop-to-flop wire (Manhattan, flop centres)
     - 48.1 mm, 2.3 to 3.9 mm a chain, median step 1.2 um, 136 steps over 20 um making 8.5 mm (7.8 mm of it
       vertical, 68 of them between the south band and a channel), longest 182 um
   * - ``scan_en`` tree
     - 1,108 buffers and inverters in 18 levels, at most 65 loads a net, 27,714 SE pins (27,503 scan flops
       and 211 clock gates)

The stitching step's report (``scan_chains.rpt``) gives 49.3 mm of flop-to-flop wire at global
placement. The ECO log of the build reports twelve trunk clock buffers sized up.

Not run
=======

The self-tests of the checks on their bad inputs (``tests/checks/run_selftest.sh``) were not run again,
so their figures in the own checks chapter are those of the runs that wrote them. The shift simulation
shared the machine with a sign-off run on 13 cores, so its 29 minutes are an upper figure.
