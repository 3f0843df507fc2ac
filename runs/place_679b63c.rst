Placed run at 909 ps (commit 679b63c)
=====================================

This is the first placement of the RTL after the long paths of the lookup loop were shortened and the queue depth
set to 4. It ran the committed flow from synthesis through floorplan, scan swap, global placement, scan stitch,
repair and detailed placement, with 6 threads, and then the early sign-off run, the layout checks and the equivalence
check on the placed netlist. Timing is at SS with ideal clocks, 5% derates, 10% on the macros and 27 ps of setup
uncertainty, as the functional SDC sets them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 53,966 (11,650 registers), area 21,739 um2 with macros
   * - synthesis estimate
     - WNS -45.8 ps, TNS -0.69 ns
   * - die
     - 290.304 by 180.900 um
   * - utilization after detailed placement
     - 46.7%
   * - placed WNS and TNS at SS
     - -45.0 ps, -1.67 ns
   * - scan chains
     - 15 of 771 or 772 flops on ``core_clk``, one of 84 on ``reg_clk``
   * - equivalence of the placed netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
   * - early sign-off on the placed DEF
     - PARTIAL, every check that it runs passed (below)

The worst path starts at a pick register of request queue 2 on the east edge and ends at the arbiter's line register
in the south middle. About 190 ps of it is wire and buffering across the die, and the rest is the grant's choice
logic.

.. code-block:: text

   Startpoint: u_request_queue_2.pick_long[1]$_DFF_P_
   Endpoint: u_arbiter.lookup_line[68]$_DFF_P_
     351.80   after the buffers from the east edge
     898.19   data arrival time
     853.15   data required time
     -45.04   slack (VIOLATED)

Before this change the same flow placed the depth-8 netlist with WNS -224 ps, worst from ``l2_req_ready`` (the
first floorplan trial, commit 70cf6b6). So the RTL change gained about 180 ps.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - placed WNS (ps)
     - placed TNS (ns)
     - utilization
   * - 70cf6b6, depth 8
     - 59,633
     - -224
     - -47.6
     - 48.8%
   * - 679b63c, depth 4
     - 53,966
     - -45.0
     - -1.67
     - 46.7%

Early sign-off on the placed DEF (``make early``), with the lines of its report:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 17 s
   PASS  exceptions   3 of 3 items passed, 180 s
   PASS  constrained  19 of 19 items passed, 180 s
   PASS  sdc          21 of 21 items passed, 182 s
   figures: timed_endpoints=52340 exceptions=15 excepted_endpoints=316 max_delays_ns=10.909

The lock check was not applicable in this run, because the run was made in a scratch checkout without the locked
files beside it. ``make check-layout`` passed (grid 7 of 7, macros 11 of 11), and the floorplan check passed.

Not run here: clock tree, routing, and a global-route congestion map for this netlist. The congestion of the older
netlist at global route is in ``runs/grt_first.rst``.

The picture is ``runs/pictures/placed_679b63c.png``.
