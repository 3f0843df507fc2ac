Placed run with setup met (commit b892345)
==========================================

This placement took the RTL with the clock-gate enables moved off the input ports (commit 3a0998b) and the fix of
the fill's tag write (commit 2534c33) through the same committed flow as ``place_679b63c``: synthesis, floorplan, scan
swap, global placement, scan stitch, repair and detailed placement, with 6 threads. Timing is at SS with ideal
clocks, 5% derates, 10% on the macros and 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_679b63c``
     - this run
   * - synthesized cells (registers)
     - 53,966 (11,650)
     - 54,087 (11,650)
   * - synthesis estimate of WNS
     - -45.8 ps
     - -38.3 ps
   * - placed worst setup slack at SS
     - -45.0 ps
     - +18.8 ps
   * - placed TNS
     - -1.67 ns
     - 0
   * - shortest ``core_clk`` period met
     - 
     - 890 ps
   * - utilization
     - 46.7%
     - 46.6%

The worst setup path now runs from the compare register of tag half 0 into a miss-table waiter count, inside the
south band:

.. code-block:: text

   Startpoint: u_tag_pipe_0.compare_hit$_SDFF_PP0_
   Endpoint: u_miss_table.waiters[5]$_SDFF_PP0_
     859.17   data required time
    -840.40   data arrival time
      18.77   slack (MET)

   core_clk period_min = 890.23 fmax = 1123.30

The path from the east queue's pick register into the arbiter's line register, the worst of the last run, is no longer
among the worst. Its gain comes mostly from placement, since that logic did not change. The ideal-clock hold misses
of -9 ps (a scan input into a return-path flop) are left to the hold repair after the clock tree.

The checks that CI runs all passed on this placement:

.. code-block:: text

   equivalence of the placed netlist: EQUIVALENT, scan_en held at 0
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  constrained  19 of 19 items passed, 155 s
   PASS  sdc          21 of 21 items passed, 157 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  macros       11 of 11 items passed, 88 s
   die 290.304 x 180.900 um, utilization 46.6%
   floorplan check: passed

The gate simulation of sign-off also ran on the synthesized netlist and on this placed netlist standing in for the
final one (``-D layout=place``): ``PASS gatesim 18 of 18 items passed, 235 s``, every bench run from three random
starts and from all ones.

The lock check was not applicable, because the run was made in a scratch checkout without the locked files beside it.
Not run: clock tree, routing and sign-off timing on this netlist. The picture is
``runs/pictures/placed_b892345.png``.
