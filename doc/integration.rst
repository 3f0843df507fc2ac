Integration notes
=================

algedi-sdc is placed 24 times on the chip, once for every four compute cores. Each copy is the same flat block, with
the same grid and the same abstract. This page collects what the chip top must do so that every copy works as the
block was signed off.

Placement of copies
-------------------

The block is 274.752 by 171.720 um. Copies must step by a multiple of 0.192 um in x, which is the period of the M7
tracks that the block leaves free for the shader-array bus (one in three, on a 64 nm pitch). The chip's bumps sit at a
50 um pitch in a VDD and VSS checkerboard, so the bump lattice repeats every 100 um. Both conditions hold together only
at multiples of 600 um, so in x the top steps by the multiple of 0.192 um nearest to the wanted multiple of 100 um. A
step of 300.096 um (1,563 periods), for example, moves the bumps 0.096 um against the block's pads at each copy, and
0.48 um across a row of six. In y the block sets no track constraint, and copies step by multiples of 100 um. The
floorplan document gives the derivation.

At the largest offset that its rows build up, every bump must still land whole on the die, on at least two whole M9
straps of its own net and on no pin of the other net, and the static drop must be run with the bumps there.
``make check-bump-offset`` checks the landing on the final layout at 0.48 and 2.208 um either way, the second being
all 24 copies in one row. Each pad carries two whole straps of its net and one cut by its edge (west on VDD pads,
east on VSS pads), and the bumps keep the two whole straps for offsets from -2.512 to +2.513 um, 26 steps of
0.096 um. A row that builds up more must have its bump lattice aligned with a copy nearer its middle. At 2.208 um
the bumps leave the cut straps, and the worst drop at the power-virus power rises from 1.03% to 1.11% on VDD and
from 1.01% to 1.11% on VSS, each rail taken at its worse direction (``signoff/algedi_sdc_offset.toml``,
runs/release_1.2.rst, runs/bump_offset.rst). That is 1.39% at 1.25 times the power, under the specification's 3%.

The M8 and M9 layers over the block carry only its power straps and pads. The top's signals cross the block on the
reserved M7 tracks only, which the block's abstract leaves open.

Clocks and resets
-----------------

``core_clk`` must reach every copy at 909 ps or slower, and the copy's port budgets assume that the cores and the L2
sample and drive relative to the mean clock arrival at the block's port registers. That arrival is about 195 ps after
the ``core_clk`` port at FF and about 321 ps at SS in the release 1.3 layout (the reference pins of the SDC views), and
the timing models carry it in their arcs. ``reg_clk`` is asynchronous and may
be shared by all copies. ``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each must last at least the longer
of 4 ``reg_clk`` periods and 2 ``reg_clk`` plus 4 ``core_clk`` periods, which is 40 ns for a ``core_clk`` period up to
5 ns. The cores and the L2 slice of a copy must be reset together with its ``core_rst_n``, because both credit counts
restart at reset.

Credits
-------

Each core must hand over at least 10 return credits after reset for full throughput, and at least 2 to receive 16-dword
loads. The L2 holds 4 fill credits after reset. The interface document gives the rules.

Test
----

``scan_en`` and ``test_mode`` must be tied to 0 in functional use. The 16 scan chains of each copy run from
``scan_in`` to ``scan_out``, chain 15 on ``reg_clk`` and the rest on ``core_clk``, and shift at 10 ns.

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times the power-virus power. The block's share of it is signed off with
the chip's bumps as the feed points, so the top's own drop down to the bumps must be added to the block's figure.
The table gives the top's share of the 3% on each rail, as published with release 1.5, and the block's own drop at
1.25 times the power virus with the bumps at the largest offset of a row of 24 copies (``make ir-offset``), which
must stay within the rest. The SRAM power in these figures rests on the macros' typical-only model and is an
estimate: each data macro counts 3.5 mW and each tag macro its Liberty figure of 3.11 mW, above the 2.5 mW of the
specification, so the tag part is conservative.

In release 1.7 (commit fa2f0c1, runs/release_1.7.rst) the 1.1 GHz grade draws 66.3 mW over the power virus's window
and drops 1.04% on VDD and 1.02% on VSS with the bumps centred, and 1.140% on VDD and 1.170% on VSS at the largest
offset, which is 1.43% and 1.46% at 1.25 times, above its part of 1.4%. The 1.2 GHz grade draws 71.9 mW and drops
1.21% and 1.14% centred, 1.34% and 1.27% at the largest offset, or 1.68%, 1.58% at 1.25 times, above its part of 1.5%.
Until the block is brought back within its parts, a top that keeps to the shares below exceeds 3% by the difference.

.. list-table::
   :header-rows: 1

   * - grade
     - block's drop at the largest offset, 1.25 times the power virus (VDD, VSS), release 1.7
     - block's part of the 3%
     - top's share of the 3% on each rail
   * - 1.1 GHz
     - 1.43% and 1.46%
     - 1.4%
     - 1.6%
   * - 1.2 GHz
     - 1.68%, 1.58%
     - 1.5%
     - 1.5%

A slot that may take either grade must use the faster grade's share, 1.5% on each rail, because the two grades
have the same outline, pins and bumps and a top cannot tell from its floorplan which one it holds.

Spare cells
-----------

Both grades carry 58 or 59 clusters of 14 spare cells for metal-only changes (``doc/floorplan.rst``, section Spare
cells, and ``doc/eco.rst``). Their gates are tied and draw leakage only. The spare flops sit in the scan chains and
on the clock tree, so they draw clock and shift power like any other flop. Their share of the power-virus power is in
the power table by role (``make power-table``, runs/release_1.6.rst). A top sees them only as cells of the block.
They change no port, pin, outline, grid, bump or M7 track.

Routing over the block
----------------------

The top's bus may use every third M7 track, at 0.144 um plus multiples of 0.192 um from the block's west edge. The
block draws nothing on those tracks and the abstract leaves them open. M8 and M9 carry only the block's supply.

Hand-off views
--------------

``make views`` builds the views of the final layout in ``build/views``. Every view is made from one copy of
``build/final``, so a layout that is rebuilt meanwhile cannot mix into them. ``make GRADE=1200 views`` builds the same set for the 1.2 GHz
grade in ``build/grade_1200/views``, with its constraints and models at 833 ps. Both grades have the same pins
(``make check-pins`` holds each abstract to ``flow/pins_1200.tsv``), outline, grid and M7 reservation, so a top can
swap one grade's views for the other's in one slot. The port budgets of both count from the same clock reference
as described below.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``algedi_sdc.gds``
     - the merged GDS
   * - netlist
     - ``algedi_sdc.v``
     - the final netlist, with the scan chains stitched
   * - constraints
     - ``sdc/algedi_sdc_MODE_CORNER.sdc``
     - func and shift at SS, TT and FF, as sign-off's timer holds them on this layout
   * - clock arrivals
     - ``sdc/algedi_sdc_MODE_CORNER_arrival.tsv``
     - early and late arrival of each clock at the register that the budgets count from
   * - parasitics
     - ``spef/algedi_sdc_CORNER.spef``
     - SS, TT and FF from one extraction, since ASAP7 has one set of rules
   * - abstract
     - ``lef/algedi_sdc.lef``
     - pins, supply pads and obstructions
   * - timing
     - ``lib/algedi_sdc_MODE_CORNER.lib``
     - the functional mode at SS, TT and FF, shift at SS and FF

Each port budget of the constraints counts from the register nearest the mean clock arrival, which differs between
corners, so each corner has its own file. They are meant for timing the top flat with the block's netlist and
parasitics. A top timed with the timing models has no such register, so the arrival files give its clock arrival
at that register (296.8 ps early and 346.0 ps late for ``core_clk`` at SS). A top must count every budget from that
arrival exactly as the block's reference pin does: a late budget (``-max``) from the late arrival and an early
budget (``-min``) from the early one, at inputs and outputs alike. At an input that is the pessimistic side. At an
output it means that the block's setup counts from the late arrival and its hold from the early one, so the top's
capture registers must see the clock no earlier than the late arrival for setup and no later than the early one for
hold, or the top takes the difference (49.2 ps at SS) from its own side of the budget. Latencies on a virtual clock
do not give this reading, because the top's capture then takes the early latency for setup and the late one for
hold. The two-copy top below therefore puts the arrival into each budget and uses a virtual clock without latency.

The abstract has every signal pin on its edge and layer (cores on M4 and M6 at west and east, the L2 on M5 at north,
register port, scan, clocks and resets on M5 at south), and VDD and VSS with one port on M9 for each bump pad. Each
pin has drawn metal of its own shape in the GDS, the unread address bits included. M1 to M6, M8, M9 and the cut
layers V1 to V8 are obstructed over the whole die. M7 is obstructed in stripes that leave each reserved track
(x = 0.144 um plus multiples of 0.192 um) open with 0.048 um on either side, enough for a minimum wire at minimum
spacing. The abstract has nothing above M9. ``make views`` runs the M7 reservation check on it, and ``make
check-abstract`` holds it to the GDS: every shape of M1 to M9 and of the cuts between them lies under an
obstruction of its layer or inside a pin of its own net, every pin is drawn and labelled, and the outline is the
die.

The timing models are written one mode and corner at a time from ``flow/views.sdc``, the mode's constraints
without a driving cell on the clock ports, so that a top's own clock driver is counted once. Their setup and hold checks
already hold the block's 5% derates. Their clock-to-output arcs do not, and the top derates them as it derates its
own cells. The models leave out the bounds between the two clocks, which can only make them tighter than the block,
and give the asynchronous resets setup arcs that stand for no check of the block, which bounds them with
``set_max_delay`` from their ports. A top should treat the resets as the block does.

The models are characterized with an ideal ramp at each input port, while the block, and a top, drive the port from a
cell through the block's own wires. On a port with a long net the model then asks for less hold than the block, up
to 8.8 ps on ``l2_fill_id[3]`` at SS in the raw models (runs/views.rst). Every arc of the raw model is compared
with the block on the routed layout, with the block's BUFx2 drivers on every input, the clocks included, and 5 fF
loads, and each arc that asks for less setup or hold, or gives a later early or an earlier late arrival, gets the
difference rounded up to 0.1 ps plus 0.5 ps as a margin in its tables. The clock ports count here too because a
top's clock driver sees the model's lumped pin capacitance where the block has a long RC net from its clock pin to
the root buffer (6.9 fF on ``core_clk``), and the driver's delay and slew differ by 1.6 and 1.5 ps at FF. The
models handed over are short of the block on no arc of any port, at any corner, in either mode, and ``make views``
fails if one is. A top that drives the ports much harder or softer than a BUFx2 should time the block flat, as
below.

A top of two copies
-------------------

``make top-two-copies`` reads the abstract and the models into a top of two copies stepped 300.096 um apart and
times both modes at SS and FF, one session each, with every port budget of the views' constraints moved to the
top's ports and counted from the reference arrival as above. Each copy needs clock ports of its own there. With one
BUFx2-driven port for both copies, the clock reached each copy 6 ps later than the budgets assume and hold missed by
0.6 ps at FF.

``make top-two-copies-flat`` times the same top flat, with both copies' netlists and parasitics and each copy's
budgets counted from its own reference register, as sign-off counts them. The timer annotates a copy's port net
as a hierarchical net and leaves the top's net that drives it bare, so ``scripts/top_spef.py`` writes the top's
nets from the copies' port nets. The top has no wire of its own, and a scan link joins copy a's ``scan_out`` net to
copy b's ``scan_in`` net at one node, which is optimistic for setup and pessimistic for hold by the top's wire. The
check fails where the models read better than the netlists at the ports or on the scan links, where the two
copies differ, or on any negative slack or unconstrained endpoint.

.. list-table:: Two-copy top of release 1.6, from the models and flat, ps
   :header-rows: 1

   * - check
     - 1.1 GHz, models
     - 1.1 GHz, flat
     - 1.2 GHz, models
     - 1.2 GHz, flat
   * - func SS setup at the ports
     - +42.3
     - +42.81
     - +34.7
     - +34.89
   * - func SS hold at the ports
     - +16.6
     - +17.20
     - +9.2
     - +9.79
   * - func FF hold at the ports
     - +5.9
     - +6.59
     - +5.7
     - +5.88
   * - func FF hold over the scan links
     - +55.3
     - +56.62
     - +52.1
     - +52.76
   * - func FF hold inside each copy
     - 
     - +4.32
     - 
     - +5.37

Inside each copy the flat top reads what sign-off reads on the block alone, since each copy's clock port is
driven as the budgets assume. With a BUFx12f on each clock port in place of the BUFx2 the figures inside a copy
did not move and the port figures rose by 0.2 to 3.4 ps, but a top with another clock driver should still be timed
flat with its own driver. runs/views.rst records both readings and the run that made them.

``make check-two-copies`` holds the placed copies to the stepping rule above and checks that their abstracts
overlap on no layer and that the free M7 tracks of every copy lie on one grid, so that the bus runs on the same
tracks across every seam. runs/views.rst records both.
