Floorplan
=========

The tile is one flat block with ten SRAM macros. Eight data macros stand in a row across the upper
middle of the die, the two tag macros sit on the south edge below them, and the standard cells fill
the bands around the macros. The scripts in ``flow/`` build this from the netlist alone: they find
the macros by master and instance name, size the outline, place the macros, lay the tracks, the
power grid and the pins, and stitch the scan chains after global placement.

.. code-block:: text

   north edge: L2 request and fill ports
   +--------------------------------------------------------------------+
   |  north strip: L2 interface, fill buffer, miss table request side   |
   |      [lo0]=ch=[hi0] [lo1]=ch=[hi1] [lo2]=ch=[hi2] [lo3]=ch=[hi3]    |
   | core 0 |             bank row (pins face each channel)    | core 2 |
   | core 1 |        [tag 0] arbiter [tag 1]                   | core 3 |
   +--------------------------------------------------------------------+
   south edge: register port, scan, clocks and resets

Outline
-------

The die is a rectangle of width to height 1.6:1. Its height is the largest of three figures, and
the width follows from it.

1. The area rule. The core holds the cells and the macros at 50% utilization. Flops are counted at
   the size of their scan twin, since the swap comes after the floorplan.
2. The macro stack. From the south edge of the core we stack the tag macros (46.8 um), a gap of at
   least 8 um for the bank commands, the bank row (84 um) and the north strip (36 um).
3. The bank row. It is 225.76 um wide, and each side end needs at least 20 um of core beside it.

The core margin is 2.16 um on every side, which is eight rows and 40 sites. The height is rounded
up to two rows (0.54 um) and the width to 1.728 um, which is 32 sites and nine M7 reservation
periods. Macro corners lie on a 2.16 um grid in y, where the rows meet the M4 tracks of the macros'
pins.

The macros take 14,348 um2, so the stack sets the outline as long as the cells stay below about
10,900 um2, which covers the planned 50,000 cells. The outline is then 290.304 by 180.900 um,
and utilization falls below the 50% target by the area that the cells lack. For example, 9,000 um2
of cells after the scan swap gives 46.2%. A netlist larger than that grows the die at 1.6:1 and
keeps 50%. The height figures and the result are printed at the start of the floorplan step.

Macro placement
---------------

The macros are placed with fixed positions by ``flow/floorplan.tcl``, without rotation. A macro of
either kind has all its pins on its west edge on M4, so a mirror about the y axis (MY) turns them
east. The synthesized netlist may join the levels of an instance name with '.' or '/', and the
scripts accept either.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Place
   * - data, bank b, bits 127:0
     - ``u_data_bank_<b>/u_sram_lo/u_macro``
     - MY
     - west side of bank b's channel
   * - data, bank b, bits 255:128
     - ``u_data_bank_<b>/u_sram_hi/u_macro``
     - R0
     - east side of bank b's channel
   * - tag, half 0
     - ``u_tag_pipe_0/u_tag_sram/u_macro``
     - MY
     - south edge, west of the arbiter
   * - tag, half 1
     - ``u_tag_pipe_1/u_tag_sram/u_macro``
     - R0
     - south edge, east of the arbiter

The banks run 0 to 3 from west to east, so banks 0 and 1 lie above tag half 0 and banks 2 and 3
above tag half 1, which serves them. Each bank is a pair of macros whose pin edges face a 20 um
channel. The channel holds the bank's address and write data registers and its 256-bit output
register, so the wires from the macros to those registers are a few microns long. Neighbouring
pairs stand back to back 4 um apart, twice the keep-out, so no row is left between them. The row is centred on the die, and each side end is left for that side's two request queues,
wave counters, crossbars and rotators, next to their core ports.

The north strip lies between the bank row and the north edge. It holds the L2 request logic, the
fill buffer and the miss table's request side, and the fill data drops from it into the four bank
channels. It also carries about half of the crossing bus (see below). The two tag macros sit on the
south edge of the core, 30 um apart, with the arbiter and the compare logic between them. A wider
gap does not help. At 50, 56 and 77 um the placer moved the arbiter and most of the request queues
to one side end, the nets between that end and the other side then crossed a tag macro on M6, and
the overflow at global route grew instead of shrinking. The
register block and the test logic take the rest of the south edge.

Every macro has a keep-out of 2 um on each side, in which no row is made.

Routing bands and tracks
------------------------

Each bank's 256-bit output goes to the return paths of all four cores, two on each side, so 1,024
bank output bits cross any vertical cut through the bank row. The fill buffer's 256 bits run along
the north strip to the four channels, and the L2 request side adds about 50 more nets there. Over a
macro, M1 to M4 are blocked, and M6 is the only horizontal layer left, since M8 carries supply
only. The table counts the horizontal tracks that cross such a cut, for the outline above.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Layers
     - Tracks
     - Usable
     - Planned nets
     - Use of usable
   * - north strip
     - 36.42
     - M4, M6
     - 1,281
     - 960
     - 512 of the bus, 256 fill, 48 L2
     - 85%
   * - bank row
     - 84.00
     - M6
     - 1,204
     - 903
     - 512 of the bus
     - 57%
   * - gap between tags and banks
     - 9.36
     - M4, M6
     - 329
     - 247
     - bank commands, spare
     -
   * - tag band, through a tag macro
     - 46.80
     - M6
     - 671
     - 503
     - arbiter and tag results
     -

M4 has a track every 0.048 um and M6 every 0.064 um. An M6 strap of the grid takes 7 tracks, and
there is one every 5.4 um. Usable tracks are what is left after the router's 25% derating. M2 is
left out of the count, because the cells under each band use most of it.

Had the whole bus taken the bank row, M6 there would be 85% full before any derating, and a strap
added there at a hot spot would overflow it (the design review, row R10). With half of the bus in the
north strip, the bank row keeps room, and hot spots are mended with M5 straps, M8 straps and vias
instead. The global route of each placed run shows whether the split holds, and its congestion map
is kept with the run record. ``scripts/congestion_map.py`` draws that map from the router's
congestion report and the DEF of the same stage, one panel for each direction, with the macros
outlined:

.. code-block:: text

   python3 scripts/congestion_map.py congestion_post_recover_power.rpt 5_1_grt.def grt.png \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef

Note that the router counts overflow against the derated capacity. In the first routed layout,
1,303 tracks over that capacity, all on edges that still had free tracks, routed without a
single violation.

Pins
----

Pins are placed by the flow's pin placer inside the regions that ``flow/pins.tcl`` gives, on M4 and
M6 for the west and east edges and on M5 for the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``core0_*``
     - west, north half
   * - ``core1_*``
     - west, south half
   * - ``core2_*``
     - east, north half
   * - ``core3_*``
     - east, south half
   * - ``l2_*``
     - north
   * - ``reg_*``, ``scan_en``, ``test_mode``, clocks and resets, ``scan_in[15]``, ``scan_out[15]``
     - south
   * - ``scan_in[i]``, ``scan_out[i]`` for i from 0 to 14
     - south, the i-th of 15 equal stretches from the west

Power grid
----------

The grid is built once, at floorplan, by ``flow/pdn.tcl`` and ``flow/pdn_post.tcl``. Offsets are
measured from the core's lower left corner to a strap's centre line.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros, where they meet the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps, kept sparse for the crossing bus
   * - M7
     - vertical
     - 0.032
     - none
     - landings between M6 and M8 only
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - straps, each straight over an M6 strap of its net
   * - M9
     - vertical
     - 1.6
     - 6.25
     - straps, eight pairs to a bump pitch

Since M6 and M8 both run horizontally, they meet only where one lies over the other, and short M7
landings join them there. A landing is an M7 rectangle as long as the M6 strap is wide, on one of
the block's own M7 tracks, with two cuts of V6 and two of V7 at 0.144 um. There is one every
1.92 um along each strap, so a landing takes no reserved track and one block track in twenty at each
strap. M8 joins M9 with vias at a cut pitch of 0.114 um, as the kit's spacing rules need. The
platform gives M8 and M9 no resistance, so ``flow/layer_rc.tcl`` sets 8.4 and 8.9 mohm per um for
them in every step.

The floorplan step ends with ``check_power_grid`` on VDD and VSS, and the floorplan check repeats it
on the placed layout.

Bump lattice
------------

Supply bumps stand on a 50 um lattice over the whole chip, with 16 um pads on M9, and VDD and VSS
alternate as on a checkerboard. In this block the lattice is centred on the die, which puts every pad
whole inside it. For the outline above there are 6 columns and 4 rows, and the south-west pad is a
VDD pad centred at (20.152, 15.450) um. Each pad is a pin of its net on M9, made of the M9 straps
of that net under the pad, so the block's abstract shows exactly where the top must land its
bumps. The M9 straps repeat eight times in a bump pitch and are phased so that a VDD strap and a VSS
strap lie 1.5625 um to either side of every pad's centre, which puts two whole straps of each net
under every pad.

M7 reservation
--------------

M7 runs vertically with a pitch of 0.064 um. The top's shader-array bus takes one M7 track in three
across the whole block, so the block keeps only two track patterns, each with a step of 0.192 um,
starting at 0.016 um and 0.080 um from the die's west edge. The tracks at 0.144 um plus multiples
of 0.192 um are left to the top, and nothing of the block is drawn on them. The die width is a
multiple of 0.192 um, so the pattern is the same at both edges.

The router reads M7's capacity from the mean step of the two patterns, which comes out about 8%
above two tracks in three. ``flow/tracks.tcl`` therefore derates M7 by 0.306 where the other layers
take 0.25, so that M7 counts two tracks in three at the common derating.

Scan chains
-----------

Every flop is swapped for its scan twin (SDFHx1) right after the floorplan. SDFHx1 has only QN and
inverts like the DFFHQN flops of the netlist, so those swap one for one. A flop with a true Q output
gets an inverter on D. After global placement, ``flow/scan_stitch.tcl`` builds 16 chains: 15 on
``core_clk``, each through a vertical slice of equal count, and one on ``reg_clk``. A core chain
climbs the west half of its slice and comes down the east half, so that both of its ends lie near
the south edge. The core chains take ports 0 to 14 from west to east, and the ``reg_clk`` chain
takes port 15, as the interface specification fixes. No chain ends on the first stage of a
synchronizer, and ``scan_en`` reaches every SE pin, buffered later by the design repair.

A chain link runs from one flop's QN straight to the next flop's SI, so it meets hold only when
both flops hang on the same clock leaf. Within one leaf the link has about 17 ps to spare at the
fast corner. Between two leaves the skew of the tree can take all of that, and the hold repair then
puts a buffer on the link. Before the tree is built the leaves are unknown, and a walk by location
alone keeps only 50 to 60% of the links within one leaf. ``flow/scan_order.tcl`` therefore walks each
chain again once the tree stands, before the timing repair. Each chain keeps its flops, its ports
and its slice. Its leaves are taken in the same serpentine, by the mean place of their flops, and
inside a leaf each step goes to the nearest flop left. About 93% of the links then lie within one
leaf, and the hold buffers on SI pins drop from about 1,800 to about 350. Buffers that the placement
repair had put on an old link and that drive nothing afterwards are removed. The rule on
synchronizer first stages is applied again to the new order, and the ``scan_en`` tree is left as
the repair built it.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and ``flow/config.mk`` and fails on any of the
following:

- a die off 1.6:1, or utilization more than 10 points under or 5 points over the 50% target
- a macro that is missing, turned, out of the row or the south band, not fixed, or off the 2.16 um
  grid, or a bank channel outside 16 to 24 um
- a cell within a macro's 2 um keep-out
- a port off its edge, a signal pin outside M2 to M7, or a supply pin off M9
- an M7 track grid without the reservation, or a shape on a reserved track
- a signal wire above M7, or a supply net that ``check_power_grid`` finds open
- a plain flop, a flop in no chain, a chain that does not run from ``scan_in[i]`` to ``scan_out[i]``,
  a chain on another clock than ``core_clk`` for chains 0 to 14 and ``reg_clk`` for chain 15, or a
  chain that ends on a synchronizer's first stage.

``tests/cases/floorplan_bad/placed.def`` is a small layout with a turned macro and a full M7 track
grid, which the check must reject.

Integration notes
-----------------

The top must step copies of the block by a multiple of the M7 reservation period, 0.192 um, across
the M7 tracks, that is along x, so that every copy leaves the same tracks free for the shader-array
bus. A copy also keeps the checkerboard of VDD and VSS pads only where the chip's bumps fall on the
block's pads of the same net, which needs steps that are multiples of 100 um. Both hold together only
at multiples of 600 um, so in x the top steps by the multiple of 0.192 um nearest to a multiple of
100 um, and the bumps then drift against the block's pads by a little at each step. A step of
300.096 um (1,563 periods), for example, shifts the bumps 0.096 um per copy, and 0.48 um across a
row of six copies. The top must check at the largest accumulated offset that every bump still lands
whole on its pad and on its net's M9 straps, and run the static IR drop there. In y, M7 sets no
constraint, and copies step by multiples of 100 um (200 um for this height).

The static drop limit of the specification is split between the block and the top, since their
drops add.
