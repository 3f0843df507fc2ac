Floorplan
=========

The tile is one flat block with ten SRAM macros. Eight data macros stand in a row across the middle
of the die, the two tag macros sit on the north edge above them, and the standard cells fill the
bands around the macros. The scripts in ``flow/`` build this from the netlist alone: they find the
macros by master and instance name, size the outline, place the macros, lay the tracks, the power
grid and the pins, stitch the scan chains and build the ``scan_en`` tree after global placement.

.. code-block:: text

   north edge: L2 request and fill ports
   +--------------------------------------------------------------------+
   | L2, fill buffer, miss table  [tag 0] arbiter [tag 1]  fill buffer  |
   |   tag pipeline 0 <-pins                        pins-> tag pipeline 1|
   | core 0 | [lo0]=ch=[hi0] [lo1]=ch=[hi1] [lo2]=ch=[hi2] [lo3]=ch=[hi3] | core 2 |
   | core 1 |             bank row (pins face each channel)              | core 3 |
   |        south strip: register block, test logic, half the crossing bus       |
   +--------------------------------------------------------------------+
   south edge: register port, scan, clocks and resets

Outline
-------

The outline is the specification's: a rectangle of width to height 1.6:1 at a starting utilization
of 50%, at most 47,200 um2. The die is 274.752 by 171.720 um (47,180 um2). The height is 636 rows of
0.27 um (``FLOORPLAN_DIE_HEIGHT``), and the width is 1.6 times the height, which is exactly 159 steps of
1.728 um (32 sites and nine M7 reservation periods). The core margin is 2.16 um on every side, which
is eight rows and 40 sites, so the core is 270.432 by 167.400 um.

The frozen netlist holds 8,541 um2 of cells with every flop counted at the size of its scan twin,
and the macros take 14,348 um2, so the core starts at 50.6%. The floorplan step prints both figures
and stops if the start is more than 2 points over 50%.

The core height is shared by the macro stack and one strip of standard cells. From the north edge of
the core we have the tag macros (46.8 um, with 1.8 um above them), a gap of 2.4 um, the bank row
(84 um) and the south strip (32.4 um). The gap lies inside the macros' keep-outs, so it holds no row
and serves only for routing. Macro corners lie on a 2.16 um grid in y, where the rows meet the M4
tracks of the macros' pins.

Why the tags stand north
~~~~~~~~~~~~~~~~~~~~~~~~

At this outline the stack leaves about 36 um for the gap and one strip, where the first layout had
46 um (a 9.4 um gap and a 36.4 um north strip). Three arrangements of the stack were laid out to
global route (runs/floorplan_outline.rst):

.. list-table::
   :header-rows: 1

   * - Layout
     - Tag macros
     - Overflow at global route
     - Where
   * - tags south, pins inward
     - south edge, pins toward the arbiter between them
     - 2,890
     - the two tag pin edges
   * - tags south, pins outward
     - south edge, pins toward their own tag pipelines
     - 2,759
     - the north strip, where the fill buffer, the L2 side and half of the crossing bus meet
   * - tags north, pins outward
     - north edge, beside the L2 side and the fill buffer
     - 399
     - the column where tag 1 stands over a data macro

With the tags north, the L2 interface, the fill buffer and the miss table's request side share the
north band with the tag pipelines, the fill data drops from there into the tops of the bank channels,
and the south strip is left to the register block, the test logic and the crossing bus. Facing the
tag pins outward gives each tag pipeline its own stretch of the band, where facing them inward put
both pin edges, about 1,000 pins, into one 30 um gap with the arbiter.

Two changes on that layout followed from its congestion map. A 16 um bank channel, the narrowest
that keeps the bank's registers next to both macros' pins, makes the bank row 16 um narrower and the
side ends 30 um wide each. A 60 um gap between the tags moves tag 1's pin edge off the pin edge of
bank 2's east macro, where both had loaded the same columns. Together they brought the overflow to
55 tracks, each on an edge that still has free tracks (next section).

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
     - Place (lower left, um)
   * - data, bank b, bits 127:0
     - ``u_data_bank_<b>/u_sram_lo/u_macro``
     - MY
     - west side of bank b's channel, y 34.56
   * - data, bank b, bits 255:128
     - ``u_data_bank_<b>/u_sram_hi/u_macro``
     - R0
     - east side of bank b's channel, y 34.56
   * - tag, half 0
     - ``u_tag_pipe_0/u_tag_sram/u_macro``
     - R0
     - (74.142, 120.960), pins west
   * - tag, half 1
     - ``u_tag_pipe_1/u_tag_sram/u_macro``
     - MY
     - (167.400, 120.960), pins east

The banks run 0 to 3 from west to east, from x 32.508 um, so banks 0 and 1 lie below tag half 0 and
banks 2 and 3 below tag half 1, which serves them. Each bank is a pair of macros whose pin edges face
a 16 um channel. The channel holds the bank's address and write data registers and its 256-bit
output register, so the wires from the macros to those registers are a few microns long.
Neighbouring pairs stand back to back 4 um apart, twice the keep-out, so no row is left between them.
The row is centred on the die, and each 30 um side end is left for that side's two request queues,
wave counters, crossbars and rotators, next to their core ports.

The tag macros stand 60 um apart about the die's centre line. The arbiter sits between them, and
each tag pipeline (check bits, compare, valid and pseudo-LRU bits) sits beside the pin edge of its
macro, outside the pair. The L2 request logic, the fill buffer and the miss table's request side
take the rest of the north band, next to the L2 ports. The register block and the test logic sit in
the south strip, next to their ports.

Every macro has a keep-out of 2 um on each side, in which no row is made.

Routing bands and tracks
------------------------

Each bank's 256-bit output goes to the return paths of all four cores, two on each side, so 1,024
bank output bits cross any vertical cut between the channels of bank 0 and bank 3. The fill buffer's
256 bits and about 50 nets of the L2 request side run along the north band. Over a macro, M1 to M4
are blocked, and M6 is the only horizontal layer left, since M8 carries supply only. The worst cut
runs through a tag macro and a data macro at once, as it does for 17 um under each tag. The table
counts the horizontal tracks that cross such a cut.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Layers
     - Tracks
     - Usable
     - Planned nets
     - Use of usable
   * - tag band, through a tag macro
     - 48.60
     - M6 (M4 and M6 in the 1.8 um above the macro)
     - 733
     - 550
     - about 300 fill and L2 nets, about 200 of the far side's queue heads and hit results
     - about 92%
   * - gap between tags and banks
     - 2.40
     - M4, M6
     - 87
     - 65
     - bank commands
     -
   * - bank row
     - 84.00
     - M6
     - 1,204
     - 903
     - 512 of the bus
     - 57%
   * - south strip
     - 32.40
     - M4 (two thirds), M6
     - 928
     - 696
     - 512 of the bus, register block
     - 74% and more
   * - total
     - 167.40
     -
     - 2,952
     - 2,214
     - about 1,580
     - about 71%

M4 has a track every 0.048 um and M6 every 0.064 um. An M6 strap of the grid takes 7 tracks, and
there is one every 5.4 um. In a band of rows, every M5 strap drops a via stack to each rail of its
net, and the M4 pads of those stacks take about a third of the M4 tracks along any long run, so M4
counts at two thirds there. Usable tracks are what is left after the router's 25% derating. M2 is
left out of the count, because the cells under each band use most of it.

The first layout carried half of the bus through a 36 um north strip, beside the fill buffer, and
the other half over the bank row. At this outline the fill buffer and the L2 side are in the north
band, which the tags block over a third of its width, so the second half of the bus takes the south
strip instead. The bank row keeps the same 57% as before, so an M6 strap added there at a hot spot
would still overflow it, and hot spots are mended with M5 straps, M8 straps and vias instead (the
design review, row R10).

The global route of each placed run shows whether the split holds, and its congestion map is kept
with the run record. ``scripts/congestion_map.py`` draws that map from the router's congestion
report and the DEF of the same stage, one panel for each direction, with the macros outlined:

.. code-block:: text

   python3 scripts/congestion_map.py congestion_post_recover_power.rpt 5_1_grt.def grt.png \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef

The router counts overflow against the derated capacity. At this outline 55 tracks on 54 edges
stand over that capacity after global route, all in the south strip under tag 0, where a cut runs
through tag 0 and bank 1's west macro. Every one of those edges still has free tracks, and detailed
routing finishes without a violation.

Pins
----

Pins are placed by the flow's pin placer inside the regions that ``flow/pins.tcl`` gives, on M4 and
M6 for the west and east edges and on M5 for the north and south edges. Release 1.4's pins, which that
placer gave, are kept in ``flow/pins_1200.tsv``, and both grades put every pin back at its place from that
table before global placement, so a changed netlist cannot move a pin.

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
platform gives M8 and M9 no resistance, so ``flow/layer_rc.tcl`` sets 8.4 and 8.9 ohm per um for
them in every step (8.4e-3 and 8.9e-3 in the platform's kohm).

The floorplan step ends with ``check_power_grid`` on VDD and VSS, and the floorplan check repeats it
on the placed layout.

Once the clock tree stands, ``flow/ir_hotspots.tcl`` adds local straps where the power-virus load draws most. In each
bank channel and in the band of cells beside and between the tag macros, every M5 pair gets a copy half a pitch (2.7
um) over, with the same via stacks down to the rails and up to the M6 straps, so the rails' runs to a strap are halved
there. Where a region's first strap has its west neighbour over a macro's keep-out, as in bank channel 0, whose rails
would otherwise run 5.2 um from the keep-out to their first via, that strap is also copied half a pitch west. That is
44 straps of each net. They take no M6, M7 or M8 track. Put in before the tree, they made the tree builder build a
deeper tree, 31 ps later at SS, so they wait for it (runs/ir_hotspots.rst). In release 1.7 they lower the worst drop
at the power-virus power from 1.08% to 1.04% on VDD and 1.49% to 1.02% on VSS in the 1.1 GHz grade, and from 1.38% to
1.21% on VDD and 1.69% to 1.14% on VSS in the 1.2 GHz grade (runs/release_1.7.rst).

``flow/clock_spread.tcl`` then spreads the clock buffers of the bank channels. Two buffers in
neighbouring rows within 2.7 um of each other share a run of the rails between two M5 straps, so a
buffer that shares a run with another moves by an even number of rows to the nearest row where it
shares none (14 of 109 move, and 3 still share a run after legalization). Only these buffers are
legalized, because legalizing every cell moved the whole placement and changed the repair after it.
The channels are not where the drop peaks, so the spreading leaves the worst drop where it was.

The IR figures are estimates where the SRAMs come in. The macros have only a typical timing and power
model, each data macro counts 3.5 mW, and each tag macro counts its Liberty figure of 3.11 mW, above
the 2.5 mW of the specification, which makes the tag macros' part conservative.

Bump lattice
------------

Supply bumps stand on a 50 um lattice over the whole chip, with 16 um pads on M9, and VDD and VSS
alternate as on a checkerboard. In this block the lattice is centred on the die, which puts every pad
whole inside it. For the outline above there are 6 columns and 4 rows, and the south-west pad is a
VDD pad centred at (12.376, 10.860) um. Each pad is a pin of its net on M9, made of the M9 straps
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

Clock tree and timing repair
----------------------------

The tree builder builds the ``core_clk`` and ``reg_clk`` trees from BUFx4, BUFx8 and BUFx12f with a 30 ps
skew limit, and balances the branches behind the clock gates against the rest. The SRAM macros are taken
off the clock before it runs (``flow/cts.tcl``) and put back afterwards (``flow/cts_post.tcl``), each on a
buffer of its own beside its clock pin. That buffer hangs from the nearest net one buffer stage above the
register leaves (``SRAM_CLOCK_LEVELS``), so a macro is clocked about one stage ahead of the flops. A macro
input needs 50 ps of hold, and clocked with the leaves the macros took about 1,000 hold buffers on their
write data and address. Their input paths keep over 190 ps of setup at SS, and the read paths of the tag
macros, the tightest in the design, gain the stage.

Timing repair after the tree works to a setup margin of 20 ps, the spread of setup at SS between layouts of
one netlist, and a hold margin of 5 ps. ``flow/repair.tcl`` sets how every stage after the tree runs it.
Hold is padded only where an end misses the margin, and the platform's delay cells (HB1xp67 to HB4xp67)
may be used for it, where a chain of BUFx2 gives about 11 ps a cell at FF. The ECO stage on the routed
layout (``flow/eco.tcl``) times the wires as sign-off extracts them. Its first round gives the setup slack
above 30 ps back for power: cells are sized down and SLVT cells moved to LVT where the slack allows, with the
clock tree and the port buffers held. Later rounds mend whatever hold, setup or slew that leaves.
``runs/power_recovery.rst`` has the figures.

Scan chains
-----------

Every flop is swapped for its scan twin (SDFHx1) right after the floorplan. SDFHx1 has only QN and
inverts like the DFFHQN flops of the netlist, so those swap one for one. A flop with a true Q output
gets an inverter on D. After global placement, ``flow/scan_stitch.tcl`` builds 16 chains: 15 on
``core_clk``, each through a vertical slice of equal count, and one on ``reg_clk``. A core chain
climbs the west half of its slice and comes down the east half, so that both of its ends lie near
the south edge. The core chains take ports 0 to 14 from west to east, and the ``reg_clk`` chain
takes port 15, as the interface specification fixes. No chain ends on the first stage of a
synchronizer.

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
synchronizer first stages is applied again to the new order.

The scan_en tree
~~~~~~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flop and clock gate, 11,652 pins. Left to the design
repair, it became one long net with buffers wherever a limit was missed, and a branch from the north
strip into the bank row missed the slew limit at two clock gates by 3 ps. ``flow/scan_enable.tcl``
now builds the tree by place, right after the chains are stitched. The SE pins are cut in two at the
median of the longer side of their bounding box, again and again, until each cluster holds at most
32 pins, and each cluster gets a BUFx4 at its centre. The leaf buffers' inputs are clustered the
same way by eight, with a BUFx8 for each region, level by level, and one BUFx12f beside the south-edge
port drives the top level. On this netlist that is 512 leaf buffers, 64 and 8 region buffers and the
root. The worst slew at an SE pin is 0.211 ns at SS against the limit of 0.32 ns, read on the release 1.2
layout with sign-off's extraction, and sign-off's worst slew at any pin is 0.225 ns (runs/release_1.2.rst).

Spare cells
-----------

The tile is repeated 24 times on the chip, so a fault found after the base layers are made has to be
fixable in metal alone. Both grades therefore carry clusters of spare cells, which a metal-only ECO
(doc/eco.rst) wires into the logic. Each cluster holds 14 cells:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - why
   * - 2 inverters, 1 buffer
     - INVx2, BUFx2
     - polarity and a driver for a long wire to the loads
   * - 2 NAND2, 2 NOR2
     - NAND2x2, NOR2x2
     - with the inverters these build any patch
   * - 1 AOI22, 1 OAI22
     - AOI22x1, OAI22x1
     - or-and and and-or of two pairs in one stage, for enable and select terms (OAI22 is the most
       used two-pair gate of the released synthesis, 1,073 cells, where AOI22 has 8 and AO22 36);
       x1 is the kit's largest
   * - 1 XOR2
     - XOR2x2
     - counter and compare bits (401 XOR2, 213 XNOR2 and 713 full adders in the synthesis)
   * - 1 AO22
     - AO22x2
     - a 2-input multiplexer, which the kit lacks
   * - 1 scan flop
     - SDFHx1
     - the design's own flop type, for a patch that needs state
   * - tie high, tie low
     - TIEHIx1, TIELOx1
     - constant inputs for the patch and the cluster's own ties

Gates are at x2 drive where the kit has it, so that a spare can drive a few um of wire to its loads.
The masters are named by the script. The layout's dont-use list bars ``SDF*`` from the repair stages only,
so the flop can still be taken by name.

Placement follows the control registers, not a uniform grid. ``flow/spares.tcl`` runs after global
placement and before the detailed placement. It takes every flop that does not hold address, data,
destination or wave payload (``SPARE_DATA_REGISTERS`` names those by the last part of the register
name), 3,990 control registers in all. Global placement leaves some cells over a halo or in the gap
between a data and a tag macro, and legalization moved one such register 22 um in a first layout, which
then failed the reach. So the script legalizes once on trial, reads where the control registers land,
and puts every cell back to its global place for the flow's own stages. It then covers those places
greedily: each new cluster goes to the candidate place that reaches the most registers not yet reached,
within 16 um (Manhattan) of its centre. Candidates lie on a 2 um grid on the rows, with room for the
cluster's two rows of cells, so the macros and their halos are found by the rows that they cut. The
other 4 um of the 20 um reach allow for the width of a cluster, about 3.2 um in each of its two rows,
and for legalization. The cover gives 58 clusters (812 spare cells) in the 1.1 GHz grade and 59 (826)
in the 1.2 GHz grade, whose placement differs a little. In the release 1.6 layouts they fall as follows:

.. list-table::
   :header-rows: 1

   * - region
     - clusters, 1.1 GHz
     - clusters, 1.2 GHz
     - control logic there
   * - north band
     - 18
     - 21
     - tag pipelines, arbiter, miss table, fill path and L2 side
   * - bank channels
     - 14
     - 13
     - bank read and write control
   * - west and east ends
     - 9 and 13
     - 10 and 11
     - request queues, wave counters, credit counters and return control
   * - south strip
     - 4
     - 4
     - register block and reset synchronizers

The wide data registers of the bank channels, the fill buffer and the return path draw no clusters of
their own.

Every gate input and the flop's D go to the cluster's own tie-low cell, so each gate output rests at a
fixed value and the cluster draws leakage only. The tie-high cell is left open for an ECO, which needs a
1 on the spare input of a NAND2 or AOI22 that it uses as a smaller gate. Gate outputs stay open. The
gates, the two tie cells and the tie-low net are dont_touch, so no repair stage sizes, buffers, removes or
reuses them. The flop is left free, because the tree builder does not clock a dont_touch flop.

The spare flops are created with their clock on ``core_clk`` before the chains are stitched, so the
stitch takes them like any other flop, the tree puts each one on its nearest leaf, and the reorder
after the tree walks them leaf by leaf. SE is on ``scan_en`` and the chains stay 16. With the 58 or 59
spare flops, the core chains hold 774 or 775 flops each (771 or 772 in release 1.5), and the ``reg_clk``
chain keeps its 84. A metal-only ECO rewires only a spare flop's D and adds loads to its QN, so the chains
and their checks stay as they are.

``scripts/check_spares.tcl`` (``make check-spares``) lists every spare of the final layout with its
function and fails where a repair stage took a spare, a spare lost its tie or drives a net, or a
control register lies farther than 20 um from the farthest cell of every full cluster.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and ``flow/config.mk`` and fails on any of the
following:

- a die off 1.6:1, or utilization more than 2 points under or 5 points over the 50% target
- a macro that is missing, turned, out of the row, not side by side on the side of the bank row that
  ``FLOORPLAN_TAG_SIDE`` gives, not fixed, or off the 2.16 um grid in y, or a bank channel outside 16 to
  24 um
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

The static drop limit of the specification, 3% per rail at 1.25 times the power-virus power, is split
between the block and the top, since their drops add. The block's own drop with ideal bumps is given
in the README with its run; the top's grid and bumps may take the rest of the 3%.
