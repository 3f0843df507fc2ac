First clock tree and global route (netlist of commit 0020ddb)
=============================================================

The first run past placement took the depth-8 netlist of commit 0020ddb (59,139 cells, synthesis estimate -162 ps)
through the clock tree, both-corner repair and global route, with the flow of commit a433ee2. It decided that the
floorplan must change before detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - overflow
   * - detailed placement, ideal clocks
     - -186.8 ps
     - -12.6 ns
     - 
     - 
   * - clock tree, before repair
     - -249 ps
     - 
     - -68 ps
     - 
   * - clock tree and both-corner repair
     - -94.3 ps
     - -3.3 ns
     - +1.7 ps (5,550 hold buffers)
     - 
   * - global route and its repair
     - +3.6 ps
     - 0
     - at the 5 ps margin (3,153 more hold buffers)
     - 1,467 at the first routes, 1,036 at the end

The router's usage by layer at the end of the stage:

.. code-block:: text

   M2   958800  148417  15.48%   2 /  0 /  177
   M4   991481  289548  29.20%   2 /  0 /  177
   M6   888700  376710  42.39%   2 /  0 / 1087
   M7   625688  126464  20.21%   0 /  1 /    6

The overflow is 98% horizontal and almost all on M6. It is worst just above the pin edge of tag macro 1, at about
(159.6, 51.3) um, and along the tag band from x = 120 to 200 um. The cause is the floorplan: about 2,240 flops of
the two tag pipelines, with the arbiter and compare logic, do not fit the gap between the tag macros. They spill out,
and some of each half's flops land beyond the other half's macro, so their nets cross the tag band twice on M6.
Fences around units made it worse, because only flops and clock gates keep their unit names and the rest of each
unit's logic was pushed out of the fences.

Two smaller findings went into the next runs. A hold margin of 15 ps put about 13,900 hold buffers on the scan
inputs, because consecutive chain flops on different clock leaves met hold by only about 17 ps at the fast corner. A
margin of 5 ps cut that to 8,703. And the request ports drove clock-gate enables directly, which cost -100 ps once
the gates' early clock was real.

The clock tree of ``core_clk`` had 315 to 340 ps of latency and 24.8 ps of skew, ``reg_clk`` 86 to 90 ps and
3.8 ps. Of 740 clock buffers, 431 sit in the south band below y = 60 um and 115 in the four bank channels, which is
no denser than the rest of the die. No congestion map was saved for this run.

Not run: detailed routing, fill, GDS and sign-off timing.
