Setup floor on the control groups
=================================

The first ECO qualification (``runs/eco_qualification.rst``) left the test change at +17.5 ps of setup at SS
in the 1.1 GHz grade and +17.7 ps in the 1.2 GHz grade, below the 20 ps margin. In both grades the miss was on
the register block's error counter, whose paths run through cut nets of the patch. Each spare that reads a
cut net hangs its input and some wire on a driver that the repair had sized for the old loads, and the power
recovery had taken every register down to about 30 ps.

We timed every register's D pin on the released layouts and on the ECO results with sign-off's parasitics at SS
(``openroad`` with the platform's libraries, the grade's functional constraints and each layout's SPEF from
sign-off). Among the ends that had less than 120 ps before, the largest losses were:

.. list-table::
   :header-rows: 1

   * - grade
     - end
     - before, after (ps)
     - loss (ps)
   * - 1.1 GHz
     - ``u_reg_block.tag_error_count[30]``, ``[25]``
     - +43.9 to +19.6, +41.9 to +17.5
     - 24.4
   * - 1.1 GHz
     - ``u_miss_table.marked[12]`` (through a cut at ``u_reg_block.invalidate_line[28]``)
     - +61.2 to +39.0
     - 22.2
   * - 1.2 GHz
     - ``u_reg_block.tag_error_count[29]``, ``[31]``
     - +111.6 to +67.3, +60.9 to +17.7
     - 44.3
   * - 1.2 GHz
     - ``u_miss_table.marked[15]``
     - +59.6 to +51.1
     - 8.5

The 1.2 GHz grade lost more because one connection of its patch reaches 118 um, from cluster 48 to cluster 52,
on the path of the counter's cut nets.

Fix
---

The layout flow's ECO stage on the routed database (``flow/eco.tcl``) now holds the registers that ECOs touch
to a floor: the wave counters, the arbiter with its credit grant, the miss table and the register block
(``ECO_CONTROL_REGISTERS``, 3,008 registers on ``core_clk``). The register block is not among the plan's four
groups, but the test change, an ordinary fix, landed there. While the stage repairs and recovers power, their
clock pins carry extra setup uncertainty, the floor less the 20 ps margin, so the repair lifts their ends to
the floor and the recovery stops 10 ps above it. A pin's uncertainty replaces its clock's, so the stage reads
the clock's own back from one register's slack and prints the sum. The uncertainty is taken off before the
stage writes its constraints and figures. Only the ECO stage and the final stage run again.

The floor is the margin plus the largest loss that a qualification measured at the grade's period
(``ECO_CONTROL_FLOOR``). It took two rounds in the 1.1 GHz grade:

.. list-table::
   :header-rows: 1

   * - layout
     - floor
     - ECO result, worst setup at SS
     - largest loss of an end
   * - 1.1 GHz, 172b313
     - none (recovery to 30 ps)
     - +17.5 ps
     - 24.4 ps
   * - 1.1 GHz, first floor
     - 45 ps
     - +13.5 ps, ``u_reg_block.tag_error_count[25]``
     - 59.3 ps
   * - 1.1 GHz, second floor
     - 80 ps
     - +27.9 ps, the released layout's own worst path
     - 33.9 ps, ``u_reg_block.tag_error_count[30]`` +93.5 to +59.6 ps
   * - 1.2 GHz, 172b313
     - none (recovery to 30 ps)
     - +17.7 ps
     - 44.3 ps
   * - 1.2 GHz, floor
     - 65 ps
     - +24.3 ps, on the released layout's worst path (+25.4 ps there)
     - 36.5 ps, ``u_reg_block.tag_error_count[30]`` +83.1 to +46.6 ps

On the first floor layout the counter's end stood at +72.8 ps before the ECO and +13.5 ps after it. The cut net
``net4944``, driven by the INVx2 ``_060734_`` into one full adder's carry input, had 16.0 fF. A spare NAND2 5 um
from the adder joined it, and the net, routed again as a whole around the held wires, came out at 26.5 fF. The
inverter's output slew rose from 114 to 183 ps, its delay from 71 to 81 ps and the adder's from 52 to 97 ps.
The loss thus comes less from the spare's own load than from the longer route of the whole cut net, which the
held-net method cannot keep. The floor went to 80 ps, and the ECO then passed with the changed paths off the
tile's worst path. The same change lost 33.9 ps on that layout and 36.5 ps on the 1.2 GHz grade's floor layout,
both within their grade's floor less the margin.

Both grades were checked with ``signoff run ... --only slack,electrical,power`` on each floor layout, and the
worst end of each group was timed with sign-off's parasitics at SS:

.. list-table::
   :header-rows: 1

   * - worst end at SS (ps)
     - 1.1 GHz, 172b313
     - 1.1 GHz, floor 45 ps
     - 1.1 GHz, floor 80 ps
     - 1.2 GHz, 172b313
     - 1.2 GHz, floor 65 ps
   * - wave counters
     - +41.4
     - +58.4
     - +86.1
     - +40.3
     - +65.7
   * - return credit grant
     - +60.5
     - +84.9
     - +104.4
     - +34.5
     - +77.4
   * - arbiter
     - +42.7
     - +57.6
     - +93.9
     - +34.5
     - +74.8
   * - miss table
     - +28.6
     - +59.2
     - +84.9
     - +24.9
     - +67.4
   * - register block
     - +29.2
     - +56.7
     - +87.8
     - +48.0
     - +83.1
   * - whole tile
     - +28.6 (miss table)
     - +31.7 (request queue 1)
     - +27.9 (request queue 1)
     - +24.9 (miss table)
     - +25.4 (return path 2)

.. code-block:: text

   1.1 GHz, floor 80:  PASS electrical 13 of 13, PASS slack 36 of 36, PASS power
                       figures: power_mw=58.041 period_ns=0.909 setup_slack_ns=0.027918 hold_slack_ns=0.005074
   1.2 GHz, floor 65:  PASS electrical 13 of 13, PASS slack 36 of 36, PASS power
                       figures: power_mw=62.283 period_ns=0.833 setup_slack_ns=0.025402 hold_slack_ns=0.005173

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, 172b313
     - 1.1 GHz, floor 80 ps
     - 1.2 GHz, 172b313
     - 1.2 GHz, floor 65 ps
   * - power at the power virus
     - 58.025 mW
     - 58.041 mW
     - 62.239 mW
     - 62.283 mW
   * - of it leakage at TT
     - 1.376 mW
     - 1.383 mW
     - 1.397 mW
     - 1.411 mW
   * - SLVT share
     - 0.8% of 63,858
     - 1.9% of 63,843
     - 5.3% of 65,045
     - 7.1% of 65,046

The floor costs 0.016 mW in the 1.1 GHz grade and 0.044 mW in the 1.2 GHz grade at the power virus, and the
SLVT share rises by 1.1 and 1.8 points, far below the 32% limit. The recovery still gives back the slack of
every other register above 30 ps, and the groups' paths are short, so few cells stay larger or faster.

What was not checked
--------------------

- The floor rests on one test change, and the loss depends on how the router lays a rerouted cut net around
  the held wires, which differs from layout to layout. A change whose cut nets feed other registers (request
  queues, tag pipelines, fill path, return data) keeps only the margin and the recovery's 10 ps.
- The group slacks above come from a timing script of our own on sign-off's parasitics with the platform's
  libraries, not from sign-off's report, which gives only the worst path of each check.
