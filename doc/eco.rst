Metal-only ECO
==============

The tile is repeated 24 times on the chip, so a fault that is found after the base layers are made must
be fixed in metal alone. Both speed grades carry spare cells for that purpose: ``flow/spares.tcl`` places
clusters of 14 cells after global placement (``doc/checks.rst``, Spare cells), with their gate inputs and
the flop's D on the cluster's tie-low net and their outputs open. An ECO changes the RTL, computes the
logic that turns the released netlist into the new one, maps that logic onto free spares and rewires
them. No cell is added, moved, resized or removed, and every wire of the base layers, of M8 and M9 and of
every net that the change does not touch stays as released.

The stage has two halves. The netlist half (``eco/eco.mk``) applies the change to a copy of the RTL,
synthesizes it as the release was synthesized and writes the patch, a small netlist of spare-cell
functions between cut points of the released netlist and the pins that must move onto it. The layout
half (``eco/eco_layout.mk``) maps the patch onto the released layout, routes the changed nets with
everything else held and writes the final layout through the flow's own final stage.

Running the stage
-----------------

A change is a patch of the RTL in ``tests/cases/eco_NAME/change.patch``. The stage runs for the grade that
``GRADE`` selects and builds into ``ECO_DIR``, which is ``build/eco/NAME`` for the 1.1 GHz grade and
``build/grade_1200/eco/NAME`` for the 1.2 GHz grade.

.. code-block:: sh

   make eco ECO=test_change ECO_PATCH=tests/cases/eco_test_change/change.patch
   make eco ECO=test_change ECO_PATCH=tests/cases/eco_test_change/change.patch GRADE=1200

``make eco`` runs the targets below in order. Each can also be run alone, and each remakes what it needs.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Results in ``ECO_DIR``
   * - ``eco-netlist``
     - changed RTL, its synthesis and the patch (``eco/eco.mk``)
     - ``design.json``, ``rtl/``, ``synth/algedi_sdc.v``, ``patch/``
   * - ``eco-map``
     - each patch cell onto the nearest free spare of its master, each cut onto the nearest of its nets
     - ``map/mapping.tsv``, ``map/cuts.tsv``, ``map/unplaced.txt``, ``map/rewire.tsv``, ``map/points.tsv``
   * - ``eco-layout``
     - spares rewired, changed nets routed with the rest held, the flow's final stage, export and comparison
     - ``final/algedi_sdc.def``, ``.v``, ``.gds``; ``route/compare.txt``, ``route/compare_gds.txt``
   * - ``eco-signoff``
     - the sign-off checks that a metal-only change can touch, then ``eco-slack``
     - ``signoff/``, ``signoff.log``
   * - ``eco-slack``
     - setup and hold slack through every changed pin, before and after, at SS, TT and FF
     - ``slack/slack.tsv``
   * - ``eco-views``
     - the hand-off views rebuilt from the ECO's layout, and their checks
     - ``views/``, ``top2/``, ``checks/``
   * - ``eco-frozen-bad``
     - the frozen check on a copy with one base cell moved by a site, which must fail on that cell
     - ``frozen_bad/``

``ECO_PATCH_DIR`` points ``eco-map`` at a patch of another origin, in the format of ``patch/`` below.
A sign-off configuration ``signoff/eco_NAME.toml`` (``signoff/eco_NAME_1200.toml`` for the 1.2 GHz grade)
must exist for the change. ``eco-signoff`` and ``eco-slack`` stop when another sign-off run is going or
less than 32 GB is free, because one run of the whole tile takes most of this machine.

The patch
~~~~~~~~~

``patch/patch.v`` holds module ``algedi_sdc_eco_patch``. Its inputs are ``cut_0``, ``cut_1`` and so on
and ``core_clk``, and its outputs are ``drive_0``, ``drive_1`` and so on. Gates are named ``p_0``,
``p_1`` and so on and use the functions of the clusters. A new register is an ``SDFHx1_ASAP7_75t_L``
named after its RTL register, with D, QN and CLK connected and SE and SI left to the spare's scan chain.
``patch/ports.tsv`` has one row a port:

.. list-table::
   :header-rows: 1

   * - Column
     - Input ``cut_k``
     - Output ``drive_k``
   * - ``polarity``
     - ``same`` if the listed nets carry the input's function, ``inverted`` if they carry its complement
     - not read
   * - ``connects``
     - released nets that carry the function, of which the nearest is taken
     - released pins ``INSTANCE/PIN`` that move onto the output

Mapping
-------

``eco/read_patch.py`` reads the patch into a flat table and rejects any cell that no cluster holds, an
open gate input, a register that connects SE or SI and a port that ``ports.tsv`` does not describe.
``eco/map.tcl`` then queries the released routed database. A gate spare is free while every input is on
its cluster's ``spare_NN_low`` and its output is on no net. A spare flop is free while its D is on that net
and its clock traces back to ``core_clk`` through buffers.

Each patch cell goes to the free spare of its master with the least summed distance (Manhattan, between
pin and cell centres) to everything it connects to: the moved pins, the nearest pin of each cut net and
the other patch cells. Cells with the most ends on the released layout are mapped first, with the cells
not yet mapped at the mean of their ends. Moves to other free spares and swaps between cells of one
master follow while they shorten the sum, and eight such starts in different orders are tried, of which
the shortest is kept. Each cut then takes the listed net nearest to the spares that read it. Pins that
move onto the patch do not count as ends of their old net.

An inverted cut is connected as it is: the patch logic already takes the listed nets with their polarity.
An earlier version put a spare inverter between them, which inverted the 1.2 GHz grade's patch twice
(``runs/eco_qualification.rst``). A constant input of the patch is taken from the cluster's own tie cells.

``mapping.tsv`` lists each patch cell with its spare, its master, the spare's place, the distance to each
cell or pin it connects to and the longest of them. A cell that finds no free spare goes to
``unplaced.txt``, and the stage stops.

``ECO_AVOID_SPARES`` lists spares by name that the mapping leaves out. It serves a spare whose pins the router
cannot reach clean among the held wires. When no router seed routes clean, ``eco-layout`` names the spares
that every net of a violation connects to (``eco/violation_spares.py``), and the stage is run again with them
left out. For example, on the 1.2 GHz grade's first layout with the control floor (f32e834) every seed ended
with the same three M2 spacing violations between the input and the output of ``spare_19_nand2_0``, and the run
with ``ECO_AVOID_SPARES=spare_19_nand2_0`` routed clean at the first seed. On the release layout the router reaches
that spare clean, so nothing is left out there (``runs/eco_qualification.rst``).

Layout
------

The stage starts from the grade's released ``6_final.odb``. The released DEF, netlist and GDS were exported
from it, and it is also what the frozen check compares with. ``5_route.odb``, which the final stage takes,
lacks that stage's last connection of supply pins, and the ECO writes a ``5_route.odb`` of its own anyway.

1. ``eco/rewire.tcl`` applies the edits of ``map/rewire.tsv``: the used spares' inputs come off their
   tie nets, their outputs and the patch's inner nets get new nets (``eco_NAME_...``), the moved pins
   leave their old nets and a used flop's D leaves its tie. Every net that gained or lost a pin loses its
   wire, and the script checks that no cell changed its master or place. It writes the patched DEF and the
   list of changed nets.
2. ``eco/route.tcl`` reads the patched DEF in a scratch session of the flow (reading the database there
   crashes). Every net that did not change is made special, with its wires copied as special wires, so
   that the router treats them as fixed shapes. ``flow/tracks.tcl`` sets the layers M2 to M7, the M7
   grid that leaves every third track to the top and the global router's capacities, as the flow had
   them. Global and detailed routing then touch only the changed nets. A route that ends with a violation
   is tried again with the next router seed (``ECO_ROUTE_SEEDS``), and the stage stops if none is clean.
3. ``eco/splice.py`` puts the changed nets' wiring from the scratch DEF into the patched DEF, with any via
   definition the router made, and checks that each net kept its pins.
4. ``eco/finish.tcl`` reads the spliced DEF and writes ``5_route.odb`` in the flow variant ``eco``
   under ``ECO_DIR/layout``, with the released ``5_route.sdc``. The flow's own ``do-finish`` and ``do-gds``
   then write ``6_final.*`` and merge the GDS with the flow's settings. The platform draws no metal fill,
   so the fill step copies the database, and the filler cells stay as released.
5. The final database is exported as the Makefile exports the release, to ``final/``.

``eco/compare.py`` then holds the final DEF against the released one and fails on any difference that a
metal-only change may not have. ``eco/compare_gds.py`` does the same for the GDS, layer by layer, and
``scripts/check_m7_reservation.py`` checks the reserved M7 tracks.

What the stage keeps
--------------------

.. list-table::
   :header-rows: 1

   * - Kept as released
     - Checked by
   * - every cell, with its master, place and orientation (fill and taps too)
     - ``eco/compare.py`` (cells added, removed, moved, resized), ``eco/rewire.tcl``, sign-off ``frozen`` (base layers)
   * - port pins and the outline
     - ``eco/compare.py``, sign-off ``frozen`` (pins, outline)
   * - supply wiring, among it every M8 and M9 shape and every V7 and V8 cut
     - ``eco/compare.py`` (SPECIALNETS), ``eco/compare_gds.py`` (M8, V8, M9, V7), sign-off ``frozen`` (layers)
   * - every reserved M7 track
     - ``scripts/check_m7_reservation.py`` on the final DEF and ``check-m7-abstract`` on the new abstract
   * - the wiring of every net whose pins did not change
     - ``eco/compare.py``: any other net that differs fails
   * - the spares that the change did not take
     - ``check-spares`` with ``SPARES_USED`` (``eco-views``)

Reading the DEF marks the ports of special nets (the supplies and the eight unread address bits) as
SPECIAL, which the released database did not do. The flag has no shape, and ``eco/compare.py`` counts it in
a note.

Sign-off of an ECO
------------------

``signoff/eco_NAME.toml`` includes the grade's locked limits and copies every section of the grade's own
configuration, since an included configuration cannot be overridden. Only the design file, the new
synthesis, the ECO's layout and a ``[frozen]`` table differ. The frozen table takes the grade's released
final DEF as its start and keeps the base layers, the pins, the outline and the layers V7, M8, V8 and M9.
The variable ``eco_final`` names the layout's folder, so that the bad case can point it at its copy.

``eco-signoff`` runs ``frozen``, ``equiv`` (against the new synthesis), ``rtl`` (against the changed RTL),
``structure``, ``routing``, ``drc``, ``lvs``, ``slack``, ``electrical`` and ``ir``. The ``ir`` check
computes its power from the bench's power workload, which it runs on the final netlist itself, so the
bench must pass that run on the changed function. The checks that judge the new function on the bench
(``bench``, ``gatesim``, ``coverage``, ``mutants``) are left out: they need a bench of the new function,
and the ECO's sign-off record says so.

``eco-slack`` runs sign-off's slack check on the released layout for its parasitics, once for each released
DEF, and then times both layouts with sign-off's parasitics and libraries. It reports the worst setup and
hold slack through every moved pin, every cut net's driver, every used spare's output and the new
registers' D and QN, at SS, TT and FF in the functional mode.

Limits
------

A cluster holds 11 gates and one flop, and the clusters are spread over the control registers:
58 clusters on the 1.1 GHz grade and 59 on the 1.2 GHz grade. Every control register lies within 20 um
of a full cluster (``SPARE_REACH``), measured to the cluster's farthest cell.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - A cluster
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - inverter
     - INVx2
     - 2
     - 116
     - 118
   * - buffer
     - BUFx2
     - 1
     - 58
     - 59
   * - NAND2
     - NAND2x2
     - 2
     - 116
     - 118
   * - NOR2
     - NOR2x2
     - 2
     - 116
     - 118
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 1 each
     - 58 each
     - 59 each
   * - XOR2, AO22
     - XOR2x2, AO22x2
     - 1 each
     - 58 each
     - 59 each
   * - register
     - SDFHx1 (QN only, in a scan chain)
     - 1
     - 58
     - 59

A change draws on the clusters near its cut points and moved pins. Its NAND2 and NOR2 gates need a cluster
for each two, and each new register a cluster of its own, so a change of ten NOR2 gates spreads over at
least five clusters and its wires grow with the distance between them. An inverted output of a new
register needs one of the cluster's two inverters, since the spare flop has only QN.

The x1 complex gates and the x2 simple gates drive a few local loads. A cut net that gains a patch load
is routed again as a whole, and a long rerouted net adds load and wire to the path through its driver.
Other functions (a mux, a wider gate) are built from the cluster's gates, and a path through several
clusters costs a gate delay and a wire of up to a cluster's spacing for each.

Qualification figures
~~~~~~~~~~~~~~~~~~~~~

The test change of ``tests/cases/eco_test_change`` is the stage's only qualification so far
(``runs/eco_qualification.rst``). Region by region figures need more changes than that one, and are not known.
The figures below are those on the release's layouts, with the control floor.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - worst setup at SS after the ECO
     - +42.8 ps, the released layout's own worst path
     - +33.2 ps (+34.9 ps before)
   * - setup at SS through the changed pins, before and after
     - +102.4 and +82.0 ps
     - +81.0 and +44.2 ps
   * - largest loss of a register at SS
     - 34.8 ps
     - 42.3 ps
   * - hold at FF
     - +4.3 ps
     - +5.0 ps
   * - change routed clean (patch cells, clusters, nets)
     - 23 cells on 5 clusters, 53 nets, first seed
     - 24 cells on 7 clusters, 55 nets, first seed with one spare left out
   * - mapping to GDS
     - under a minute
     - under a minute

A cut net that gains a spare's input loses slack on every path through its driver, since the repair sized that
driver for its old loads, and the cut net is routed again as a whole around wires that are held, which can
lengthen it. On the test change that loss, not the changed path itself, set the result: the register block's
error counter lost 24.4 ps, and on a later layout 59.3 ps, at 909 ps, and 44.3 ps at 833 ps, where one
connection of the patch reached 118 um. On the release's layouts the largest losses of a register were
34.8 and 42.3 ps (``runs/eco_qualification.rst``).

The layout flow therefore keeps slack in hand on the registers that ECOs touch most: the wave counters, the
arbiter with its credit grant, the miss table and the register block (``ECO_CONTROL_REGISTERS`` in
``flow/config.mk``, 3,008 registers). Its ECO stage on the routed database (``flow/eco.tcl``) puts extra setup
uncertainty on their clock pins while it repairs and recovers power, so that their ends keep
``ECO_CONTROL_FLOOR`` at SS: the 20 ps margin plus the largest loss that the qualifications measured, 80 ps in
the 1.1 GHz grade and 65 ps in the 1.2 GHz grade (``runs/control_floor.rst``). The power recovery then stops
10 ps above that, as it does above the margin elsewhere. Every other register keeps only the margin and the recovery's 10 ps, so a change whose cut nets feed
the request queues, the tag pipelines, the fill path or the return data should expect to end up to the loss
above below the 20 ps margin.

Example: the test change
------------------------

``tests/cases/eco_test_change`` adds a sticky tag-error flag to the register block, read as CTRL bit 2.
Its patch holds one new register and 22 gates between 24 cut points and the D pin of
``u_reg_block.result_data[2]``. On the release 1.6 layouts, in a clean checkout of the release commit
(``runs/eco_qualification.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - spares taken, clusters
     - 23 in 5 clusters
     - 24 in 6 clusters
   * - longest connection of a spare
     - 39.0 um
     - 124.8 um, between two groups of cut points
   * - nets routed again (new, released)
     - 53 (22, 31)
     - 54 (23, 31)
   * - new wire, M2 to M7
     - 1,185 um
     - 1,029 um
   * - router violations
     - 0 at the first seed
     - 0 at the first seed
   * - worst setup through the changed pins at SS, before and after
     - 102.4 and 82.0 ps
     - 81.0 and 44.2 ps
   * - worst setup of the whole tile at SS, released and after
     - +42.8 and +42.8 ps
     - +34.9 and +33.3 ps
   * - changed RTL to GDS
     - 2.6 minutes, most of it the netlist half's proofs
     - 3.1 minutes

On the floor layouts of f32e834 the 1.2 GHz grade's router ended with 3 violations at every seed around
``spare_19_nand2_0``, which ``ECO_AVOID_SPARES`` then left out.
On the release 1.6 candidate layouts without the control floor the same change left +17.5 and +17.7 ps, below
the margin, which is why the floor exists (``runs/control_floor.rst``).
