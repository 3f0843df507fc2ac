Queue depth and cell count
==========================

The first synthesis of the full RTL (commit 0020ddb, RTL unchanged since) was run at each of four request queue depths,
with scan-twin flops only, the kit clock gates kept, registers kept under their names, and the slow-corner LVT and
SLVT libraries. Scan flops are swapped in later one for one, so the count does not change at the scan swap. The
synthesis script is the project's own (tools/), with ``REQ_QUEUE_DEPTH`` passed as a parameter.

.. list-table::
   :header-rows: 1

   * - ``REQ_QUEUE_DEPTH``
     - cells
     - registers
     - area (um2, macros included)
     - estimated WNS (ps)
   * - 4
     - 55,588
     - 11,592
     - 21,872
     - -136
   * - 6
     - 56,896
     - 12,240
     - 22,191
     - -144
   * - 8
     - 59,139
     - 12,920
     - 22,554
     - -162
   * - 12
     - 63,150
     - 14,376
     - 23,280
     - -183

Each step of two entries costs about 650 to 1,000 cells over the four queues. The planned size was 50,000 cells, and
the smallest legal depth still gives 55,588, which is 11% over. The rest of the design holds no padding that could go
without losing function, so we keep every unit at full size and take depth 4, the depth nearest the plan. Peak
throughput does not depend on the depth, because a hit leaves its queue at the compare, and the peak test still reaches
32 dwords a cycle at depth 4.

The WNS figures are synthesis estimates with ideal clocks and fan-out wire loads, before any repair. Their worst paths
run from ``l2_req_ready`` into the miss counter and the next L2 request, from ``l2_fill_id`` into the fill slot
decode, and from the arbiter's fairness counters into the credit counters and ``req_ready``. Those paths are the
subject of the next RTL change.
