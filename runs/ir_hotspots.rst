IR hot-spot work
================

The hot-spot work of the specification adds local straps and vias to the grid fixed at floorplan and
spreads the clock buffers that gather at the banks. Both are scripted stages that find their objects by
query. Since commit 534814b they run right after the clock tree, in ``flow/cts_post.tcl``, and they are
on by default (``IR_HOTSPOTS = 1``). ``make finish IR_HOTSPOTS=0`` builds the same flow without them.

- ``flow/ir_hotspots.tcl`` copies every M5 strap pair half a pitch over (2.7 um) inside the four bank
  channels and in the band of cells beside and between the tag macros, with the via stacks down to the
  rails and up to the M6 straps. The M7 landings, M6, M8 and M9 stay as they are. That is 42 straps and
  about 12,900 vias on each net in 7 regions. M5 runs vertically, so no strap takes a track of the
  horizontal crossing bus. A horizontal M4 run that crosses one strap already meets the via pads at every
  rail, so the copies block no further M4 track along it. They take about 5% of M5 in those regions.
- ``flow/clock_spread.tcl`` gives each of the 109 clock buffers in a bank channel 4 sites of padding on
  each side and legalizes again.

Layouts and runs
----------------

All layouts are built by make with 8 threads. IR is sign-off's static drop with the bumps' M9 pins as
sources, at the power-virus power measured on each layout's own final netlist. The 1.25 times figures are
scaled, since the drop is linear in the power.

- Before: the release 1.0 layout (commit 701af93, without the hot-spot stages), whole sign-off run
  (runs/release_1.0.rst, runs/closure.rst).
- Same flow without the work: commit 534814b with ``IR_HOTSPOTS=0``, ``signoff run --only
  slack,electrical,power,ir,routing``. DRC was not run on it.
- After: commit 534814b as committed, whole sign-off run (runs/release_1.1.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - before (701af93)
     - same flow, no work
     - after (534814b)
   * - worst VDD drop at the power-virus power
     - 1.075% (7.53 mV), clock buffer of bank 0's west macro
     - 1.09% (7.62 mV)
     - 1.02% (7.17 mV), clock buffer of tag macro 1
   * - worst VSS drop at the power-virus power
     - 1.443% (10.10 mV), clock buffer of tag macro 0
     - 1.49% (10.4 mV)
     - 0.98% (6.86 mV), cells beside tag macro 1
   * - worst drop at 1.25 times, VDD and VSS (limit 3%)
     - 1.34% and 1.80%
     - 1.36% and 1.86%
     - 1.28% and 1.22%
   * - power-virus power
     - 62.6 mW
     - 62.75 mW
     - 62.87 mW
   * - setup WNS, func, SS / TT / FF
     - +65.2 / +193.6 / +234.3 ps
     - +113.5 / +197.0 / +237.0 ps
     - +106.4 / +190.8 / +235.2 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +22.2 / +10.9 / +5.2 ps
     - +27.4 / +13.2 / +7.5 ps
     - +18.9 / +15.4 / +10.3 ps
   * - worst slew, SS (limit 0.32 ns)
     - 0.296 ns
     - 0.281 ns
     - 0.277 ns
   * - router violations; sign-off routing check
     - 0; pass
     - 0; pass
     - 0; pass
   * - DRC
     - pass
     - not run
     - pass
   * - signal nets
     - 66,965
     - 67,158
     - 67,126
   * - clock buffers in all; in channels 0 to 3
     - 17, 39, 20, 25 in the channels
     - 619; 19, 41, 22, 27
     - 619; 19, 41, 22, 27
   * - M7 reservation, M6 and M7 of the bank row
     - pass
     - pass
     - pass; the work adds no M6 or M7 shape

.. list-table:: Maps (``scripts/render_ir_map.py`` from each run's voltage files)
   :header-rows: 1

   * - rail
     - before
     - after
   * - VDD
     - ``pictures/ir_before_VDD_hotspots.png``
     - ``pictures/ir_after_VDD_hotspots.png``
   * - VSS
     - ``pictures/ir_before_VSS_hotspots.png``
     - ``pictures/ir_after_VSS_hotspots.png``

The ten worst regions before the work are the ends of the four bank channels where they meet the tag
band and the south strip (the macros' own clock buffers and the banks' output registers), the north edge
beside each tag macro (the tag macros' clock buffers and the tag pipelines), and the south strip under
channels 1 and 2. After the work the worst VSS drop falls by a third, where the tag band's rails met the
fewest straps, and the worst VDD point moves from bank 0's macro clock buffer to tag macro 1's.

Against the release 1.0 layout every setup figure and the hold figures at TT and FF are better. Hold at
SS is 3.3 ps lower (+18.9 against +22.2 ps), on the L2 fill inputs into the fill slots. Hold binds at FF,
where it rose from +5.2 to +10.3 ps.

The first attempt and its cost
------------------------------

The first attempt (commit 988a624) put the straps in at the end of the grid step, before placement, and
the setup repair worked only to zero slack. It took the worst VSS drop to 1.19% but left setup at
+33.1 ps at SS, 32 ps under the release, so the release left it out. Three causes were found on that
layout and its stages' logs.

1. The tree builder, run over the new straps, switched to its deep-tree mode (``The tree is deep ...``
   in the tree step's log) and built 815 buffers on ``core_clk`` instead of 594, and 44 on ``reg_clk``
   instead of 15, and gave its latency at SS as 326 to 339 ps instead of 294 to 315 ps. The placed cells
   were nearly the same (the fill slots and the request queues spread over the same area to within
   1 um). With the later tree, the hold repair after it added
   4,478 hold buffers instead of 2,836, 519 of them on the D pins of the fill slots instead of 32. The
   straps are a local addition to the grid, so they now go in once the tree stands. The tree is then the
   same as without them (594 buffers), and the repair adds 2,777 hold buffers.

2. The hold delay landed on port nets whose other loads are setup-critical. The worst path of the first
   attempt ran from ``core2_req_wave[1]`` through three hold buffers between the port and its input
   buffer, which also feeds a wave counter of return path 2, and the next from ``l2_fill_data[248]``
   through eight hold buffers into fill slot 0. Sign-off gave that fill path +97 ps of hold at FF,
   while its setup was +33 ps: the repair's order had left far more delay there than the slot needed.
   The repair had worked setup to zero slack only, so nothing kept such paths apart from the worst.
   ``SETUP_SLACK_MARGIN = 80`` now makes every repair work setup up to 80 ps. With that alone, the
   first attempt's layout rose from +33 to +92 ps at SS (the ECO stage's reading, within 2 ps of
   sign-off's on these layouts).

3. The ECO stage ran a round only on hold below zero, so a routed hold of +1.3 ps at FF went out as it
   was. A round now runs on hold under the ECO's own margin of 5 ps, which took it to +10.3 ps.

.. list-table:: Layouts with the hot-spot stages on, sign-off timing in func mode
   :header-rows: 1

   * - layout
     - setup SS
     - hold SS
     - hold FF
   * - 988a624, straps before placement, setup repaired to 0
     - +33.1 ps
     - +29.6 ps
     - +9.7 ps
   * - straps before placement, setup repaired to 80 ps (flow's own reading)
     - +91.6 ps
     - +29.7 ps
     - +9.4 ps
   * - 534814b, straps after the tree, setup to 80 ps, ECO hold trigger at its margin
     - +106.4 ps
     - +18.9 ps
     - +10.3 ps

What remains
------------

Against the same flow without the work, the straps still cost 7.1 ps of setup at SS (+113.5 against
+106.4 ps) and 8.5 ps of hold at SS, while hold at TT and FF is better. The tree is the same in both, so
this comes from routing around the new straps and vias, whose paths we have not traced one by one. The
padding of the channels' clock buffers moved them by less than 0.5 um, since the legalizer had already
left room there, so the spreading brings little and the drop comes down through the straps. The worst VDD
point is now a macro clock buffer, a copy of the register leaf's BUFx12f driving one macro pin; a smaller
copy there was not tried.
