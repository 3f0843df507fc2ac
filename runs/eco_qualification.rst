ECO qualification on the test change
====================================

The metal-only ECO stage (``doc/eco.rst``) was run on the test change of ``tests/cases/eco_test_change/``, a sticky
tag-error flag in the register block that software reads as ``CTRL`` bit 2 (its README gives the fault and the fix).
It needs one new flop and changes the D input of one register, ``u_reg_block.result_data[2]``. It ran three times on
each grade: first on the layouts of commit 172b313, where it ended below the 20 ps margin, then on the layouts of
f32e834 with the setup floor on the control groups that this result called for (``runs/control_floor.rst``), and
then on the release's layouts of 026ace1, whose hot-spot strap (``runs/ir_share.rst``) changed the routing and the
repairs after the tree. Last, the stage ran in a clean checkout of the release commit 7d4161e, on the layouts of
that checkout's sign-off runs.

.. code-block:: sh

   make eco ECO=test_change ECO_PATCH=tests/cases/eco_test_change/change.patch
   make eco ECO=test_change ECO_PATCH=tests/cases/eco_test_change/change.patch GRADE=1200

Runs in a clean checkout of release 1.6
---------------------------------------

The stage ran in the clean clone of 7d4161e whose ``make signoff`` and ``make signoff-1200`` gave the release's
figures, into its empty ``build/eco/test_change`` and ``build/grade_1200/eco/test_change``, one grade after the
other. The steps of ``make eco`` ran one by one, from ``eco-netlist`` to ``eco-checks-bad``, each with make told
(``-o``) to take the released netlist and DEF as they are, so that no date check could start the layout flow again
in the release's folder. Afterwards the 1.1 GHz grade's result was moved aside and ``make eco`` ran whole, as the
command above gives it, into an empty ``build/eco/test_change``: it passed every step in 40 minutes, left the
released synthesis, database and DEF untouched, and gave the same DEF and slack table. The 1.2 GHz grade
ran with no spare left out: on the release layout the mapping takes ``spare_19_nand2_0``, which the floor
layout's router could not reach clean, and the route was clean at the first seed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - patch cells
     - 2 INVx2, 8 NAND2x2, 10 NOR2x2, 2 OAI22x1, 1 SDFHx1
     - 3 INVx2, 10 NAND2x2, 8 NOR2x2, 2 OAI22x1, 1 SDFHx1
   * - clusters used
     - 5 (09, 12, 36, 37, 46)
     - 6 (08, 14, 19, 45, 48, 52)
   * - longest connection of a spare, summed distance
     - 39.0 um, 743.9 um
     - 124.8 um, 588.7 um
   * - what the mapping could not place
     - nothing
     - nothing
   * - nets rerouted (of them new)
     - 53 (22)
     - 54 (23)
   * - new wire by layer
     - M2 24, M3 33, M4 167, M5 588, M6 166, M7 208 um
     - M2 34, M3 48, M4 164, M5 372, M6 268, M7 144 um
   * - router violations
     - 0 at the first seed
     - 0 at the first seed
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - changed RTL to GDS
     - 2.6 minutes: netlist half 96 s, mapping 3 s, layout 56 s
     - 3.1 minutes: netlist half 117 s, mapping 3 s, layout 65 s
   * - sign-off run, then ``eco-slack``
     - 11.2 minutes, then about 5.5 minutes
     - 13.4 minutes, then 6.2 minutes

.. code-block:: text

   1.1 GHz:  PASS structure, equiv, electrical, slack, frozen, lvs, routing, rtl, drc, ir
             SIGNOFF PARTIAL eco_test_change (not signed off): 10 passed
             figures: wire_length_um=8.3972e+05 period_ns=0.909 setup_slack_ns=0.042788 hold_slack_ns=0.004324
   1.2 GHz:  PASS structure, equiv, electrical, slack, frozen, lvs, routing, rtl, drc, ir
             SIGNOFF PARTIAL eco_test_change_1200 (not signed off): 10 passed
             figures: wire_length_um=8.256e+05 period_ns=0.833 setup_slack_ns=0.033311 hold_slack_ns=0.004964

The 1.1 GHz result's DEF is byte for byte the working build's of the runs below, and its slack table is the same
line for line. The 1.2 GHz result differs from the runs below in one spare and ends at +33.3 ps of setup at SS
against +33.2 ps with the spare left out. A run of the working build without the spare left out
(``ECO=test_change_spare19``) gave the same DEF but for the ECO's name in the new nets. The changed pins, worst
over 49 pins, read as in the runs below:

.. code-block:: text

   1.1 GHz  SS: setup 102.4 -> 82.0 ps, hold 37.7 -> 54.8 ps
            TT: setup 334.5 -> 319.8 ps, hold 20.8 -> 35.7 ps
            FF: setup 466.8 -> 453.3 ps, hold 12.8 -> 22.9 ps
   1.2 GHz  SS: setup 81.0 -> 44.2 ps, hold 37.5 -> 55.8 ps
            TT: setup 289.0 -> 263.2 ps, hold 20.8 -> 36.3 ps
            FF: setup 403.7 -> 383.9 ps, hold 13.3 -> 23.5 ps

``make eco-frozen-bad`` failed the frozen check on one moved base cell in both grades:

.. code-block:: text

   1.1 GHz  fail base_layers: 2 changes: _055399_ (INVx4_ASAP7_75t_SL gone from 11.772 71.82 R0), _055399_ (INVx4_ASAP7_75t_SL new at 11.826 71.82 R0)
   1.2 GHz  fail base_layers: 2 changes: _055590_ (INVx1_ASAP7_75t_SL gone from 112.05 2.7 MY), _055590_ (INVx1_ASAP7_75t_SL new at 112.104 2.7 MY)

``make eco-checks-bad`` rejected the bad cases of the mapping, the layout comparison and the GDS comparison in both
grades. ``make eco-views`` (12.2 and 13.7 minutes) passed its checks: 5 models of 3,606 arcs each with none
optimistic, the models' two-copy top and its seam, the abstract against the GDS, the pins against release 1.4,
the M7 reservation, and the spare check with the used spares listed. At 7d4161e that target does not yet time
the two-copy top flat, so ``make top-two-copies-flat`` ran after it with the variables that later commits' ``eco-views``
gives it, and passed in both grades:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - 1.1 GHz, flat
     - models
     - 1.2 GHz, flat
     - models
   * - setup at SS, ports
     - +42.93
     - +42.4
     - +33.31
     - +33.1
   * - hold at SS, ports
     - +17.37
     - +16.8
     - +8.23
     - +7.7
   * - hold at FF, ports
     - +6.06
     - +5.3
     - +4.96
     - +4.8
   * - hold at FF, scan links
     - +56.61
     - +55.3
     - +52.76
     - +52.2
   * - setup at SS and hold at FF inside a copy
     - +42.79, +4.32
     - 
     - +44.11, +5.37
     - 

Runs on the release layouts
---------------------------

The stage started from each grade's routed database in the working build at 01c69d7, whose final DEF is byte for
byte that of the clean-checkout release run, and ran the netlist half again.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - patch cells
     - 2 INVx2, 8 NAND2x2, 10 NOR2x2, 2 OAI22x1, 1 SDFHx1
     - 3 INVx2, 10 NAND2x2, 8 NOR2x2, 2 OAI22x1, 1 SDFHx1
   * - clusters used
     - 5 (09, 12, 36, 37, 46)
     - 7 (06, 08, 14, 19, 45, 48, 52)
   * - longest connection of a spare, summed distance
     - 39.0 um, 743.9 um
     - 124.8 um, 646.8 um
   * - what the mapping could not place
     - nothing
     - nothing; ``spare_19_nand2_0`` left out by ``ECO_AVOID_SPARES``
   * - nets rerouted (of them new)
     - 53 (22)
     - 55 (23)
   * - new wire by layer
     - M2 24, M3 33, M4 167, M5 588, M6 166, M7 208 um
     - M2 36, M3 47, M4 164, M5 398, M6 265, M7 154 um
   * - router violations
     - 0 at the first seed
     - 0 at the first seed
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - mapping to GDS, netlist half
     - under a minute, 2 minutes
     - under a minute, 2.5 minutes

.. code-block:: text

   1.1 GHz:  PASS structure, equiv, electrical, slack, frozen, lvs, routing, rtl, drc, ir
             SIGNOFF PARTIAL eco_test_change (not signed off): 10 passed
             figures: wire_length_um=8.3972e+05 period_ns=0.909 setup_slack_ns=0.042788 hold_slack_ns=0.004324
   1.2 GHz:  PASS structure, equiv, electrical, slack, frozen, lvs, routing, rtl, drc, ir
             SIGNOFF PARTIAL eco_test_change_1200 (not signed off): 10 passed
             figures: wire_length_um=8.2563e+05 period_ns=0.833 setup_slack_ns=0.03324 hold_slack_ns=0.004964

Both results end above the 20 ps margin: +42.8 ps at 909 ps on the released layout's own worst path, and +33.2 ps
at 833 ps against +34.9 ps released. Hold at FF ends at +4.3 and +5.0 ps, as released. The changed pins
(``make eco-slack``), before and after, worst over 49 pins:

.. code-block:: text

   1.1 GHz  SS: setup 102.4 -> 82.0 ps, hold 37.7 -> 54.8 ps
            TT: setup 334.5 -> 319.8 ps, hold 20.8 -> 35.7 ps
            FF: setup 466.8 -> 453.3 ps, hold 12.8 -> 22.9 ps
   1.2 GHz  SS: setup 81.0 -> 44.2 ps, hold 37.5 -> 55.8 ps
            TT: setup 289.0 -> 263.2 ps, hold 20.8 -> 36.3 ps
            FF: setup 403.7 -> 383.9 ps, hold 13.3 -> 23.5 ps

Every register's D pin was timed on both layouts of each grade with sign-off's parasitics at SS, as in
``runs/control_floor.rst`` (the script times every D pin, and gate inputs named D were left out of the figures
below). Of the registers with less than 120 ps before, the largest loss was 20.4 ps at 909 ps
(``u_miss_table.marked[12]``, +115.0 to +94.6 ps) and 42.0 ps at 833 ps (``u_miss_table.marked[15]``, +95.9 to
+53.9 ps), where the register block's error counter lost 36.9 ps (``u_reg_block.tag_error_count[31]``, +81.0 to
+44.2 ps). Over all registers the largest loss was 34.8 ps at 909 ps (``u_reg_block.tag_error_count[5]``, +299.9
to +265.1 ps) and 42.3 ps at 833 ps (``u_tag_pipe_0.g_set_group[7].group_valid[25]``, +225.4 to +183.1 ps). Every
loss lies within the floors of 80 and 65 ps, which are the margin plus 59.3 and 44.3 ps.

``make eco-frozen-bad`` failed the frozen check on one moved base cell in both grades, as it must:

.. code-block:: text

   1.1 GHz  fail base_layers: 2 changes: _055399_ (INVx4_ASAP7_75t_SL gone from 11.772 71.82 R0), _055399_ (INVx4_ASAP7_75t_SL new at 11.826 71.82 R0)
   1.2 GHz  fail base_layers: 2 changes: _055590_ (INVx1_ASAP7_75t_SL gone from 112.05 2.7 MY), _055590_ (INVx1_ASAP7_75t_SL new at 112.104 2.7 MY)

``make eco-checks-bad`` rejected the bad cases of the mapping, the layout comparison and the GDS comparison in both
grades. The views were rebuilt from both results (``make eco-views``, 14 minutes each) and passed their checks:
5 models of 3,606 arcs each with none optimistic, the abstract against the GDS, the pins against release 1.4, the
M7 reservation, the spare check with the used spares listed, and the two-copy top (1.1 GHz: setup +42.8 ps and hold
+16.1 ps at SS, hold +4.8 ps at FF; 1.2 GHz at 833 ps: setup +33.1 ps and hold +7.6 ps at SS, hold +4.8 ps at FF).
The sign-off runs took 11.5 and 11.7 minutes, one after the other, with ``eco-slack`` after each.

At commit be947de the views of both results were rebuilt again (``make eco-views``, 13 minutes each), with the
models' margins measured with the clock ports driven and with the two-copy top also timed flat
(``runs/views.rst``). Every check passed again. The models' top read setup +42.4 ps and hold +16.8 ps at SS and
hold +5.3 ps at FF in the 1.1 GHz grade, and +33.1, +7.7 and +4.8 ps in the 1.2 GHz grade. The flat top read
setup +42.79 ps and hold +14.62 ps at SS and hold +4.32 ps at FF in the 1.1 GHz grade, and +33.24, +8.26 and
+4.96 ps in the 1.2 GHz grade, the setup at SS and hold at FF that the ECO sign-off runs read, with the models no
better than the netlists at the ports and on the scan links.

Runs on the floor layouts of f32e834
------------------------------------

The stage started from each grade's routed database in the working build at the commit that sets the floor
(80 ps at 909 ps, 65 ps at 833 ps). The netlist half was that of the first runs, since the RTL, the patch and the
synthesis did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - patch cells
     - 2 INVx2, 8 NAND2x2, 10 NOR2x2, 2 OAI22x1, 1 SDFHx1
     - 3 INVx2, 10 NAND2x2, 8 NOR2x2, 2 OAI22x1, 1 SDFHx1
   * - clusters used
     - 5 (09, 12, 36, 37, 46)
     - 7 (06, 08, 14, 19, 45, 48, 52)
   * - longest connection of a spare, summed distance
     - 39.0 um, 743.7 um
     - 118.2 um, 676.4 um
   * - what the mapping could not place
     - nothing
     - nothing; ``spare_19_nand2_0`` left out by ``ECO_AVOID_SPARES``
   * - nets rerouted (of them new)
     - 53 (22)
     - 55 (23)
   * - new wire by layer
     - M2 21, M3 21, M4 163, M5 674, M6 162, M7 129 um
     - M2 38, M3 42, M4 155, M5 415, M6 252, M7 99 um
   * - router violations
     - 0 at the first seed
     - 0 at the first seed of the second run; 3 at every seed of the first
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - mapping to GDS
     - under a minute (the netlist half, 2 minutes, was kept)
     - under a minute

The 1.2 GHz grade's first run on its floor layout failed routing. At all eight router seeds it ended with the same
three violations on M2, two end-of-line keep-outs and one end-of-line spacing, at (159.23, 123.46) um between
``eco_test_change_n_30`` and the cut net ``net5471``, the output and an input of ``spare_19_nand2_0``. The held
wires leave no other way into that cell's pins. The stage can now leave spares out by name (``ECO_AVOID_SPARES``)
and names the spares that every net of a violation reaches when no seed routes clean
(``eco/violation_spares.py``, which named exactly this one). With it left out, the mapping took
``spare_19_nand2_1`` and the route was clean at the first seed.

.. code-block:: text

   1.1 GHz:  PASS structure, equiv, frozen, electrical, slack, lvs, routing, rtl, drc, ir
             SIGNOFF PARTIAL eco_test_change (not signed off): 10 passed
             figures: period_ns=0.909 setup_slack_ns=0.027921 hold_slack_ns=0.004945
   1.2 GHz:  PASS structure, equiv, electrical, slack, frozen, lvs, routing, rtl, drc, ir
             SIGNOFF PARTIAL eco_test_change_1200 (not signed off): 10 passed
             figures: period_ns=0.833 setup_slack_ns=0.024307 hold_slack_ns=0.005075

Both results end above the 20 ps margin, on each released layout's own worst path (+27.9 ps at 909 ps, and
+24.3 ps at 833 ps against +25.4 ps released). The changed pins (``make eco-slack``), before and after, worst over
49 pins:

.. code-block:: text

   1.1 GHz  SS: setup 91.5 -> 57.7 ps, hold 37.7 -> 54.2 ps
            TT: setup 322.4 -> 301.6 ps, hold 20.8 -> 35.2 ps
            FF: setup 449.3 -> 432.4 ps, hold 12.5 -> 18.3 ps
   1.2 GHz  SS: setup 87.9 -> 46.6 ps, hold 36.9 -> 53.6 ps
            TT: setup 293.5 -> 266.1 ps, hold 20.2 -> 34.8 ps
            FF: setup 406.7 -> 387.0 ps, hold 12.9 -> 22.9 ps

The largest loss of an end was 33.9 ps (``u_reg_block.tag_error_count[30]``, +93.5 to +59.6 ps) at 909 ps and 36.5 ps
(the same register, +83.1 to +46.6 ps) at 833 ps. For the 1.1 GHz grade's released layout, the parasitics of
``eco-slack`` came from the working build's own sign-off run of slack, electrical and power on that DEF, copied into
``released_signoff`` with the DEF's checksum, since the stage's guard found the clean-checkout sign-off runs going.

``make eco-frozen-bad`` failed the frozen check on one moved base cell in both grades, as it must:

.. code-block:: text

   1.1 GHz  fail base_layers: 2 changes: _055399_ (INVx2_ASAP7_75t_L gone from 11.664 72.09 MX), _055399_ (INVx2_ASAP7_75t_L new at 11.718 72.09 MX)
   1.2 GHz  fail base_layers: 2 changes: _055590_ (INVx1_ASAP7_75t_SL gone from 111.996 2.7 MY), _055590_ (INVx1_ASAP7_75t_SL new at 112.05 2.7 MY)

``make eco-checks-bad`` rejected the bad cases of the mapping, the layout comparison and the GDS comparison in both
grades. The views were rebuilt from both results (``make eco-views``, about 20 minutes each) and passed their checks:
5 models of 3,606 arcs each with none optimistic, the abstract against the GDS, the pins against release 1.4, the
M7 reservation, the spare check with the used spares listed, and the two-copy top (1.1 GHz: setup +38.9 ps and hold
+13.4 ps at SS, hold +3.7 ps at FF; 1.2 GHz at 833 ps: setup +23.4 ps and hold +9.3 ps at SS, hold +4.3 ps at FF).

First runs, on the layouts of 172b313
-------------------------------------

These runs started from each grade's routed database at commit 172b313, with no floor and with the mapping that
put an inverter on an inverted cut. The 1.2 GHz grade's first run failed equivalence (below). Its second run, after
the fix, went into ``build/grade_1200/eco/test_change_b`` with ``ECO=test_change_b`` and the same patch, and its
sign-off run took the same configuration with ``-D eco_final=build/grade_1200/eco/test_change_b/final``. Its new
synthesis is byte for byte the first run's. Its slack table was made later, in the session that set the floor.

Patch and mapping
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - registers matched by name, changed, new
     - 11,650, 1, 1
     - 11,650, 1, 1
   * - cut points, proved of the candidates
     - 24, 303 of 313 pairs
     - 24
   * - patch cells
     - 2 INVx2, 8 NAND2x2, 10 NOR2x2, 2 OAI22x1, 1 SDFHx1
     - 3 INVx2, 10 NAND2x2, 8 NOR2x2, 2 OAI22x1, 1 SDFHx1 (the first run also took an INVx2 for an inverted cut)
   * - clusters used
     - 5 (09, 12, 36, 37, 46)
     - 6 (08, 14, 19, 45, 48, 52)
   * - longest connection of a spare, summed distance
     - 39.0 um, 743.7 um
     - 118.2 um, 618.3 um
   * - what the mapping could not place
     - nothing
     - nothing
   * - nets rerouted (of them new)
     - 53 (22)
     - 54 (23) in the second run
   * - new wire by layer
     - M2 22, M3 30, M4 176, M5 568, M6 164, M7 230 um
     - M2 34, M3 46, M4 142, M5 323, M6 275, M7 135 um in the second run
   * - router violations
     - 0
     - 0 at the fifth router seed in the second run (3 at seeds 1 to 4)
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - run time, changed RTL to GDS
     - 3.6 minutes: synthesis 9 s, patch 113 s (most of it the whole-design proof), mapping 3 s, then the layout
     - 4.4 minutes: synthesis 10 s, patch 105 s, mapping 4 s, then the layout with four router seeds

The patch rebuilds the read multiplexer of ``result_data[2]`` from its leaves (about 12 gates), because the new
synthesis holds no net equal to the old D. A patch by hand would add one term to the old D in about 3 gates, which
the cut-point method cannot see. In the 1.2 GHz grade two connections reach 118 um, from cluster 48 to a cut net's
nearest pin: the nearest free spare of the function lay there once the nearer ones were taken.

Verdicts
~~~~~~~~

``make eco-signoff`` ran ``signoff run signoff/eco_test_change.toml --only frozen,equiv,rtl,structure,routing,drc,lvs,slack,electrical,ir``
(``eco_test_change_1200.toml`` for the 1.2 GHz grade). The bench, gate simulation, coverage and mutants were left
out, because they need a testbench of the changed function, which this job does not change.

.. code-block:: text

   1.1 GHz:  PASS structure, equiv, electrical, slack, frozen, lvs, rtl, routing, drc, ir
             SIGNOFF PARTIAL eco_test_change (not signed off): 10 passed
             figures: period_ns=0.909 setup_slack_ns=0.017532 hold_slack_ns=0.004284
   1.2 GHz, first run:   PASS structure, electrical, slack, frozen, lvs, routing, drc, ir
                         FAIL equiv  fail registers: 1 of 11702 registers' next states differ from the synthesised
                                     netlist: u_reg_block.result_data[2]; FAIL rtl on the same register
   1.2 GHz, second run:  PASS structure, equiv, electrical, slack, frozen, lvs, routing, rtl, drc, ir
                         SIGNOFF PARTIAL eco_test_change_1200 (not signed off): 10 passed
                         figures: period_ns=0.833 setup_slack_ns=0.017709 hold_slack_ns=0.00498

The first run's failure came from the interface between the stage's halves. The patch's ``ports.tsv`` marks one
cut of the 1.2 GHz patch ``inverted``, meaning that its listed net carries the new synthesis's net inverted, and the
patch logic already allows for that. The mapping read it as a request for an inverter and put a spare INVx2
between the net and its reader, so the input was inverted twice. The mapping now connects such a cut as it is
(``eco/map.tcl``). The 1.1 GHz patch has no inverted cut, so its result is the same either way.

The ``[frozen]`` check was seen to fail once (``make eco-frozen-bad``), on a copy of the 1.1 GHz result with one
base cell moved by a site:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 144 s
           fail base_layers: 2 changes: _055399_ (INVx2_ASAP7_75t_L gone from 11.664 72.09 MX), _055399_ (INVx2_ASAP7_75t_L new at 11.718 72.09 MX)

The views of both first-run ECO results were rebuilt (``make eco-views``, about 33 minutes each) and their checks passed:
5 models of 3,606 arcs each with none optimistic, the abstract against the GDS, the pins against release 1.4, the
M7 reservation, the spare check with the used spares listed, and the two-copy top (1.1 GHz: setup +37.5 ps and hold
+13.5 ps at SS; 1.2 GHz at 833 ps: setup +33.7 ps and hold +8.4 ps at SS).

Slack of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-slack`` times the released layout and the ECO result with sign-off's parasitics, through every moved
pin, every cut net's driver and every used spare. At SS in the 1.1 GHz grade:

.. code-block:: text

   pin                                         setup before  after   hold before  after (ps)
   u_reg_block.result_data[2]/D (moved)              330.1   314.2        88.7   96.9
   spare_46_flop_0/QN (the new flop)                 799.2   595.2        37.7   54.6
   rebuffer4944/Y (cut net driver)                    41.9    17.5       247.6  275.7
   rebuffer6911/Y (cut net driver)                    73.2    28.1       231.1  259.7
   _060734_/Y (cut net driver)                        53.4    29.8       239.6  266.3

The changed paths themselves keep over 300 ps. The loss is on the paths through the cut nets: each spare that
reads a cut net hangs a few um of wire and an x2 input on a driver that the repair had sized for its old loads, and
the path through one cut net (driven by ``rebuffer4944``) lost 24.4 ps, which takes the grade's
worst setup at SS from +28.6 to +17.5 ps, below the 20 ps margin. Hold at FF stays at +4.3 ps, unchanged.

In the 1.2 GHz grade's second run the worst setup at SS falls from +24.9 to +17.7 ps, on
``u_tag_pipe_1.compare_errors[3]`` to ``u_reg_block.tag_error_count[31]``: the tag-error net is a cut of the patch,
since the new flag reads it, and the spare's load and wire slow the counter's path through it. Hold at FF reads
+5.0 ps. Its slack table, made later, gives at SS a worst of +60.9 to +17.7 ps through the cut net driven by
``rebuffer7577``, a loss of 43.2 ps at that pin.

What failed or went unchecked
-----------------------------

- The first runs, on 172b313's layouts, ended at +17.5 and +17.7 ps, below the margin, and the first floor of
  45 ps at 909 ps left +13.5 ps (``runs/control_floor.rst``). The floor now rests on one change, and a change whose
  cut nets feed registers outside the floored groups keeps only the margin and the recovery's 10 ps.
- The 1.2 GHz grade needed a spare left out by hand after its first route on the floor layout, and its first run on
  172b313's layout failed equivalence before the mapping's fix. On the release layout the router reaches that
  spare clean, so the clean-checkout run leaves nothing out. Whether a spare's pins can be reached among the held
  wires is known only after the route.
- In the clean checkout the flat two-copy top of the ECO results ran by hand after ``eco-views``, since the release
  commit's ``eco-views`` does not include it. ``make eco`` ran whole there for the 1.1 GHz grade only.
- The ECO runs are no CI check, and no bench ran on the changed function.
