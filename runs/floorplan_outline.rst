Floorplan at the specification's outline
========================================

The outline joined the limits at RTL freeze: at most 47,200 um2 at 1.6:1. The first full pass had a
290.304 by 180.900 um die (52,516 um2), set by a macro stack with a 9.4 um gap and a 36.4 um north
strip. At 274.752 by 171.720 um (47,180 um2) the core is 167.4 um tall, and the tag macros and the
bank row take 130.8 um of it, so the gap and one strip of cells must share about 36 um.

Every layout below is the frozen netlist of commit 2534c33 through the committed flow at that time
to global route, with 4 threads, changing only the floorplan settings named. Placed WNS is at SS
with ideal clocks after the placement repair; global-route WNS is the flow's estimate after its
repair at that stage. Overflow is the router's count of tracks over the derated capacity at the end
of global route.

.. list-table::
   :header-rows: 1

   * - layout
     - tags
     - tag pins
     - tag gap (um)
     - bank channel (um)
     - placed WNS (ps)
     - global-route WNS (ps)
     - overflow
   * - 1
     - south
     - inward
     - 30
     - 20
     - -17.9
     - +39.0
     - 2,890
   * - 2
     - south
     - outward
     - 30
     - 20
     - -34.2
     - +33.5
     - 2,759
   * - 3
     - north
     - outward
     - 30
     - 20
     - -43.5
     - +41.6
     - 399
   * - 4
     - north
     - outward
     - 60
     - 20
     - +6.2
     - +61.0
     - 151
   * - 5
     - north
     - outward
     - 30
     - 16
     - -39.0
     - +48.3
     - 66
   * - 6 (chosen)
     - north
     - outward
     - 60
     - 16
     - +41.4
     - +47.5
     - 55
   * - 7
     - north
     - outward
     - 30
     - 16, placement density 0.55
     - -87.8
     - +56.3
     - 83
   * - 8
     - north
     - outward
     - 30
     - 16, strip at 40% under stacked macros
     - +12.5
     - +50.6
     - 109
   * - 9
     - north
     - outward
     - 60
     - 16, strip at 40% under stacked macros
     - -87.4
     - +33.4
     - 103

Layouts 6 to 9 carry the ``scan_en`` tree of ``flow/scan_enable.tcl``, and layouts 1 to 5 do not.

Three arrangements
------------------

Layout 1 keeps the first pass's arrangement with the gap cut to 2.9 um and a 33.7 um north strip. Its
overflow stands in two columns, at the two tag macros' pin edges, up to 80 tracks in a 4 um cell
(``pictures/outline_south_inward_congestion.png``). Both pin edges, about 1,000 pins on M4, face one
30 um gap, which also holds the arbiter and both compare cones.

Layout 2 turns the tag pins outward, toward their own pipelines. The pin-edge columns go, but the
overflow moves into the north strip (``pictures/outline_south_outward_congestion.png``), where the
fill buffer, the L2 request side and half of the crossing bus now share 33.7 um.

Layout 3 puts the tags on the north edge, beside the L2 side and the fill buffer, and the strip on
the south edge, where only the register block and the test logic need it. The overflow fell to 399,
in one column at x 176 to 186 um, from the bank row up to tag 1
(``pictures/outline_north_outward_congestion.png``). There tag 1 stands over bank 2's east macro, so
a vertical cut meets two macros and keeps only M6 over both, and tag 1's pin edge and the macro's
pin edge load the same columns.

Refining the north layout
-------------------------

Layout 4 moves the tags 60 um apart, which takes tag 1's pin edge off bank 2's. Layout 5 narrows the
bank channels to 16 um, which shifts the macros under the tags and widens each side end from 22 to
30 um. Both removed the column; the rest of the overflow moved into the south strip, under the
stretches where a tag stands over a data macro. Layout 6 takes both changes and has 55 tracks over,
on 54 edges, every one with free tracks, and the best placed WNS (``pictures/outline_north_final_congestion.png``).

Two ideas failed and were dropped. A lower placement density (layout 7) spread the cells but left
the overflow and cost 130 ps of placed WNS. Partial placement blockages that held the south strip to
40% under the stacked stretches (layouts 8 and 9) doubled the overflow: the cells moved aside into
the strip next to those stretches, where the bus comes down from the bank row.

What limits it
--------------

Wherever a tag macro stands over a data macro, a vertical cut keeps M6 alone over both, 1,453
usable tracks of 2,214 (the floorplan document's track table), and the rest of the 1,024-bit crossing bus must take the south strip. The
tag macro is 33.25 um wide and a channel 16 um, so 17 um of such cuts lie under each tag wherever it
stands. The remaining 55 tracks sit there. The detailed router routes layout 6 without a violation
(runs/closure.rst), so the outline is met and no floorplan item stays open.
