Release 1.5: the 1.2 GHz grade
==============================

Release 1.5 adds a 1.2 GHz grade of the tile, with ``core_clk`` at 833 ps at SS, built from the same RTL, testbench
and floorplan as the 1.1 GHz grade and placed in the same outline with the same pins. Release 1.4 (commit b5e009d)
is the previous signed-off release, and its 1.1 GHz grade is unchanged: rebuilt from this checkout, its final DEF and
netlist are byte for byte those of release 1.4, so every figure of ``runs/release_1.4.rst`` holds for it.

The grade was first built in ``build/grade_1200`` of the working checkout at commit 4d956f0, whose flow and
constraints release 1.5 keeps, and its figures below come from that build: ``signoff run signoff/algedi_sdc_1200.toml`` (28 checks
passed, the record check failing only because ``runs/signoff.csv`` had no row for the grade yet), then the same run
with ``--record``, which gave SIGNOFF PASS, and ``make GRADE=1200 project-checks``.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS algedi_sdc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clean checkout
--------------

Release 1.5 is commit bfd71be. Both sign-off commands ran from a clean clone of it into an empty build folder, side
by side with 8 layout threads each, and a CI run (``bash .ci/run`` in another clean clone with an empty HOME) beside
them passed (``ci: 10 passed, 0 failed``).

- ``make signoff`` (1.1 GHz): the final DEF and netlist are byte for byte release 1.4's, and the whole sign-off run
  gave ``SIGNOFF PASS algedi_sdc: 29 passed``, the record check included.
- ``make signoff-1200``: the grade's final DEF is byte for byte that of the working build above. The first attempt's
  sign-off run was killed by the kernel for want of memory, with both runs, the CI run and the working build's views
  on the machine at once, and the project checks then failed on its missing power and IR files. The target ran again
  in the same clone, where only the sign-off run and the checks were left to do, and the run gave
  ``SIGNOFF PASS algedi_sdc_1200: 29 passed``, the record check included.

Trial and closure
-----------------

The trial at 833 ps through global route, with no power recovery, is ``runs/grade_1200_trial.rst``. It met timing
before any change: +23.5 ps in the flow's global-route report and +30.2 ps by ``make slack-groups``. The routed
layout took the same settings with the ECO stage's power recovery on, against the grade's own constraints, so it gave
back only setup slack above its 30 ps margin. Nothing had to be burned down, so the table below compares the trial
with the routed layout by group rather than by class of violation.

.. list-table::
   :header-rows: 1

   * - group (setup at SS, ps)
     - trial, global route
     - final, sign-off's SPEF
   * - core inputs
     - +30.2
     - +29.7
   * - core outputs
     - +88.7
     - +97.3
   * - L2 inputs
     - +32.9
     - +33.2
   * - L2 outputs
     - +59.5
     - +46.1
   * - register port inputs, outputs
     - +4,727.3, +4,761.4
     - +4,729.4, +4,768.4
   * - tightest clock-gate enable group (return wave group)
     - +101.7
     - +98.7
   * - compare stage
     - +45.3
     - +48.9
   * - wave counters
     - +37.3
     - +37.4
   * - return credit grant
     - +63.7
     - +77.1

Sign-off reads the worst setup path 1.3 ps lower than ``make slack-groups`` on the same SPEF:

.. code-block:: text

   0.0284 core3_req_size[2] -> u_request_queue_3.g_payload[1].entry_offset[1]   (func, SS)
   0.0049 u_tag_pipe_1.compare_wave[7] -> u_return_path_1.g_wave_group[6].count[29]   (hold, func, FF)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz grade (release 1.4)
     - 1.2 GHz grade
   * - setup at SS, TT, FF (func)
     - +33.1, +142.3, +201.3 ps
     - +28.4, +116.4, +160.5 ps
   * - setup at SS (shift, 10 ns)
     - +4.49 ns
     - +4.56 ns
   * - hold at SS, TT, FF (both modes)
     - +15.5, +10.6, +5.1 ps
     - +5.9, +8.3, +4.9 ps
   * - SLVT (``make checks``)
     - 0.3%
     - 6.0% (3,809 cells)
   * - utilization (``make checks``)
     - 52.1%
     - 52.3%
   * - cells placed, synthesized
     - 62,615, 54,371
     - 63,602, 54,618
   * - clock latency, skew (sign-off figures)
     - 321 ps, 39.9 ps
     - 389 ps, 36.7 ps

Power by role
-------------

Power at TT from ``make power-table`` (the power virus, sign-off's table) and ``make power-typical`` (the random run
over cycles 1,100 to 8,800), in mW. The grade's typical window is 916 to 7,330 ns, the same cycles at 833 ps.

.. list-table::
   :header-rows: 1

   * - role
     - virus, 1.1 GHz
     - virus, 1.2 GHz
     - typical, 1.1 GHz
     - typical, 1.2 GHz
   * - flops
     - 10.106
     - 10.977
     - 
     - 9.326
   * - clock-tree buffers
     - 4.423
     - 5.585
     - 
     - 5.398
   * - repair buffers
     - 1.124
     - 1.440
     - 
     - 1.778
   * - hold buffers
     - 0.241
     - 0.228
     - 
     - 0.282
   * - port buffers
     - 1.501
     - 1.652
     - 
     - 0.962
   * - logic
     - 5.029
     - 5.424
     - 
     - 4.887
   * - standard cells
     - 22.623
     - 25.500
     - 20.000
     - 22.838
   * - SRAM macros (Liberty)
     - 31.452
     - 34.224
     - 31.022
     - 33.737
   * - total, with the SRAM power added for IR
     - 57.204
     - 62.852
     - 
     - 

The 1.1 GHz grade's typical roles are in ``runs/power_recovery.rst``. Standard cells rise 12.7% at the power virus,
more than the 9% of the clock alone, because the grade has 129 more clock buffers, 627 more repair buffers and
SLVT on 6% of its cells.

IR drop and the hot-spot work
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - setup SS / TT / FF (func), shift SS
     - hold SS / TT / FF
     - DRC
   * - without the hot-spot work (``IR_HOTSPOTS=0``)
     - 1.11%
     - 1.71%
     - +26.1 / +114.0 / +159.6 ps, +4,556.9 ps
     - +17.9 / +10.7 / +5.0 ps
     - pass
   * - with it (the grade's layout)
     - 1.06%
     - 1.05%
     - +28.4 / +116.4 / +160.5 ps, +4,555.4 ps
     - +5.9 / +8.3 / +4.9 ps
     - pass
   * - with it, bumps at the largest offset (``make GRADE=1200 ir-offset``)
     - 1.14%
     - 1.15%
     - 
     - 
     - 

At 1.25 times the power-virus power that is 1.32% and 1.31% with the bumps centred and 1.43% and 1.44% at the
largest offset, within the 3%. The same straps, vias and clock-buffer spreading serve as in the 1.1 GHz grade. With them the worst VSS
point moves from an input buffer beside the west tag macro (71.58, 167.94 um) to that macro's clock buffer next to it,
and no new hot spot appears on the maps (``pictures/grade_1200_ir_before_VDD.png`` and ``_VSS``, and the
``_after_`` pair). The run without the work is a layout of its own
(``make GRADE=1200 finish`` with ``IR_HOTSPOTS=0`` into a separate folder, sign-off with ``--only
slack,drc,ir,electrical``). Setup is better at every corner of the functional mode with the work, but hold is
12.0, 2.4 and 0.1 ps lower and shift setup at SS 1.5 ps lower, so the strict reading of "no worse" is not met and
stands in ``signoff/pending`` as ``hotspot-no-worse-1200``, as for the 1.1 GHz grade. Why hold falls at SS was not traced
in this release; every hold figure stays above the limit.

Views of the grade
------------------

``make GRADE=1200 project-checks`` on the working build built the grade's views in ``build/grade_1200/views`` (GDS,
final netlist, SDC of both modes at SS, TT and FF with their clock arrivals, SPEF, LEF and the five Liberty models)
and passed every project check on them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - pins against the 1.1 GHz grade (``check-pins``)
     - pass, 1,817 pins and 1,817 shapes as in ``flow/pins_1200.tsv``; the bad case with one moved pin fails as it must
   * - abstract against the GDS (``check-abstract``), M7 reservation of the abstract
     - pass
   * - models against the block (``views-compare``)
     - pass on 3,606 arcs of each of the five models, none optimistic
   * - two-copy top at 833 ps, budgets from the block's reference (``top-two-copies``)
     - func SS setup +28.6 ps, hold +5.0 ps; func FF setup +160.2 ps, hold +4.2 ps; shift SS and FF hold +5.0 and
       +4.2 ps
   * - scan flush through all 16 chains, four-state reset check, testbench in four states on the RTL and the
       final netlist at 833 ps
     - pass; 11 of 11 runs on each
   * - bump offset, IR at the offset, power table, bad cases of every check
     - pass

Each model is written in a session of its own mode and corner, so no view takes another corner's delays.

What failed or went unchecked
-----------------------------

- The hot-spot comparison's strict reading, above (pending).
- The first sign-off run failed its record check, since the grade had no recorded figures; the ``--record`` run passed.
- The check against the RTL rests 16 of 37,798 compare points on 20,000 random cycles, as it does for release 1.4.
- The mutant survivors are those of release 1.4 (25 and 101), since the RTL and testbench are the same.
