IR hot-spot work
================

The hot-spot work of the specification adds local straps and vias to the grid fixed at floorplan and
spreads the clock buffers that gather at the banks' wide registers. Both are scripted stages that find
their objects by query and run only with ``IR_HOTSPOTS = 1``:

- ``flow/ir_hotspots.tcl``, at the end of the grid step, copies every M5 strap pair half a pitch over
  (2.7 um) inside the four bank channels and in the band of cells beside and between the tag macros,
  with the via stacks down to the rails and up to the M6 straps. The M7 landings, M6, M8 and M9 stay
  as they are. On this layout that is 42 straps and about 12,900 vias on each net in 7 regions. M5 runs
  vertically, so no strap takes a track of the horizontal crossing bus. A horizontal M4 run that
  crosses one strap already meets the via pads at every rail, so more straps block no further M4
  track along it; they take about 5% of M5 in those regions.
- ``flow/clock_spread.tcl``, after the tree, gives every clock buffer in a bank channel 4 sites of
  padding on each side and legalizes again.

Both layouts are the committed flow of the commit that adds these two stages, with 8 threads: "before" with ``IR_HOTSPOTS = 0``
(the release layout) and "after" with ``make finish IR_HOTSPOTS=1``. IR is sign-off's static drop with
the bumps' M9 pins as sources, at the power-virus power measured on each layout's own final netlist;
the 1.25 times figures are scaled, since the drop is linear. Timing is sign-off's, routed and extracted.
Before is the whole sign-off run of the closure (runs/closure.rst); after is
``signoff run --only slack,electrical,power,ir,routing`` on the after layout. DRC was not run on the
after layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst VDD drop at the power-virus power
     - 1.075% (7.53 mV) at the clock buffer of bank 0's west macro, top of channel 0
     - 1.118% (7.83 mV), same place
   * - worst VSS drop at the power-virus power
     - 1.443% (10.10 mV) at the clock buffer of tag macro 0, north edge
     - 1.192% (8.35 mV) at a clock leaf buffer beside tag macro 1
   * - worst drop at 1.25 times, VDD and VSS (limit 3%)
     - 1.34% and 1.80%
     - 1.40% and 1.49%
   * - power-virus power
     - 62.6 mW
     - 64.5 mW
   * - setup WNS, func and shift, SS / TT / FF
     - +65.2 / +193.6 / +234.3 ps
     - +33.1 / +140.6 / +195.4 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +22.2 / +10.9 / +5.2 ps
     - +29.6 / +15.9 / +9.7 ps
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - DRC
     - pass
     - not run
   * - signal nets
     - 66,965
     - 70,509
   * - clock buffers in channels 0 to 3
     - 17, 39, 20, 25
     - 32, 48, 27, 27
   * - M7 reservation, M6 and M7 of the bank row
     - pass; unchanged by the work
     - pass; no M6 or M7 shape added

.. list-table:: Maps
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
band and the south strip (the macros' own clock buffers and the banks' output registers), the north
edge beside each tag macro (the tag macros' clock buffers and the tag pipelines), and the south strip
under channels 1 and 2.

What it gave, and why it is not in the release
----------------------------------------------

The straps took the worst VSS drop down by a sixth, where the rails of the tag band met fewer straps,
and left the worst VDD drop where it was: that point is the macro clock buffer at the top of channel 0,
at the edge of a region, fed by the existing pair. The padding did not spread the channels' clock
buffers: the tree and its repair put more of them there (32 against 17 in channel 0), at the same
spread in y.

The after layout met timing, but by 32 ps less at SS. Its worst path runs from ``core2_req_wave[1]``
into a wave counter of return path 2, and the next from ``l2_fill_data[248]`` into a fill-buffer slot,
which holds eight hold buffers on the port side. Those port registers sit behind clock gates and are
clocked about 30 ps after the mean arrival that the port budget counts from, so their hold repair eats
their setup, and the extra vias changed where that repair landed; 3,500 more repair and hold buffers
raised the power by 1.9 mW. A layout with the straps alone (no padding) reached +22 ps, so the straps,
not the padding, moved it. The specification asks for timing no worse than before the work, so the
release keeps ``IR_HOTSPOTS = 0``, and the work stands open in signoff/pending with these figures. Both
layouts are rebuilt by make from the committed files, the after one with ``IR_HOTSPOTS=1``. Not tried
for lack of time: a smaller copy of the macros' clock buffers, which sit on the two worst points, and a
tree that balances the gated port registers to the mean arrival.
