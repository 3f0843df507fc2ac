ECO qualification on the test change
====================================

The metal-only ECO stage (``doc/eco.rst``) was run on the test change of ``tests/cases/eco_test_change/``, a sticky
tag-error flag in the register block that software reads as ``CTRL`` bit 2 (its README gives the fault and the fix).
It needs one new flop and changes the D input of one register, ``u_reg_block.result_data[2]``. The stage started
from each grade's release 1.6 routed database in the working build, whose DEF is byte for byte the clean
checkout's (``runs/release_1.6.rst``):

.. code-block:: sh

   make eco ECO=test_change ECO_PATCH=tests/cases/eco_test_change/change.patch
   make eco ECO=test_change ECO_PATCH=tests/cases/eco_test_change/change.patch GRADE=1200

The 1.2 GHz grade's first run failed equivalence (below). Its second run, after the fix, went into
``build/grade_1200/eco/test_change_b`` with ``ECO=test_change_b`` and the same patch, and its sign-off run took the
same configuration with ``-D eco_final=build/grade_1200/eco/test_change_b/final``. Its new synthesis is byte for byte
the first run's.

Patch and mapping
-----------------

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
--------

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
--------------------------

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
+5.0 ps. The slack table of ``make eco-slack`` was not taken for the second run.

What failed or went unchecked
-----------------------------

- Both grades: the path through a cut net ends below the 20 ps margin, at +17.5 and +17.7 ps. By the plan the power
  recovery's floor on the control groups that ECOs touch would now be raised and both grades closed again with the
  power cost recorded. That was not done in this release, and it stands in ``signoff/pending`` (``eco-margin``).
- The second 1.2 GHz run's views, frozen bad case and slack table were not rebuilt; those of the first run passed.
- The ECO database loses the spares' dont_touch flags, which a later repair on that database would need again.
- The ECO runs are no CI check, and no bench ran on the changed function.
