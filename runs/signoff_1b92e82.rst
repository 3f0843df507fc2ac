Sign-off of the first full pass (commit 1b92e82)
================================================

This is the last layout of the first full pass. The ECO now aims 15 ps past the hold limit and 30% inside the slew
limit. A clean clone of commit 5ab2f79, which has the same RTL, constraints and flow files, built the layout with
``make build/final/algedi_sdc.def`` in about 6 minutes with 8 threads. Its final DEF was byte for byte that of the
project build judged here (sha256 fed3880f...). ``signoff run signoff/algedi_sdc.toml --record`` then took 19 minutes
and wrote ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, with 26 checks passed and two failed. The four failing
items now stand in ``signoff/pending``. With them, ``signoff run signoff/algedi_sdc.toml --only slack,electrical``
on the same layout reported ``OPEN  electrical`` and ``OPEN  slack``, each failing item marked open with its reason,
and no other item failing.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - SS
     - +0.084
     - +0.020
   * - func
     - TT
     - +0.199
     - +0.009
   * - func
     - FF
     - +0.239
     - -0.0003
   * - shift
     - SS
     - +4.539
     - +0.020
   * - shift
     - TT
     - +4.665
     - +0.009
   * - shift
     - FF
     - +4.718
     - -0.0003

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst u_data_bank_1.u_output_gate.u_icg/SE 0.3229 ns (at most 0.32)
                      slew/shift/SS: the same 2 pins
   FAIL  slack        hold/func/FF: -0.000319 ns, core0_req_addr[3] to u_request_queue_0.g_payload[0].entry_offset[1]/D
                      hold/shift/FF: the same path
   PASS  ir           drop/VDD 1.1471 % (at most 2.4), 8.03 mV at u_tag_pipe_0.u_tag_sram.u_macro.clock_buffer
                      drop/VSS 1.1057 % (at most 2.4), 7.74 mV at u_tag_pipe_1.u_tag_sram.u_macro.clock_buffer
   PASS  power        63.37 mW on the run test=power_virus, mode func, corner TT
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
         grid, routing, parasitics, drc, lvs, corners, clocks, sdc, constrained, exceptions, goals

Other figures: 65,266 placed cells with 9,603 um2 of cell area, utilization 47.8%, ``core_clk`` latency 306 ps at
SS with 48 ps of skew and a clock slew of 26 ps, port skew 29 ps, 817 mm of signal wire of which 61 mm on M7, 0 router
violations and no DRC marker beyond the 47,514 that stock blocks also show.

Against the last run (``signoff_758f60d``) the hold miss at FF shrank from 2.0 to 0.3 ps and the slew misses from 4
pins to 2, both by 3 ps. Neither is visible to the flow's own extraction after the ECO, which reads the hold path
15 ps better than sign-off and finds no slew over the limit, so the ECO's margins do not reach them. The two slew
pins are the test-enable inputs of clock gates on a long branch of the ``scan_en`` tree that runs from the north
strip into the bank row.

The IR maps of this run are the baseline before the hot-spot work: ``runs/pictures/ir_vdd_1b92e82.png`` and
``runs/pictures/ir_vss_1b92e82.png``.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.7 V
     - at 1.25 times the power
     - where
   * - VDD
     - 8.03 mV
     - 1.15%
     - 1.43%
     - clock buffer of tag macro 0, (133.8, 48.9) um
   * - VSS
     - 7.74 mV
     - 1.11%
     - 1.38%
     - clock buffer of tag macro 1, (157.4, 48.6) um

The project's own checks on this layout all passed: scan flush through all 16 chains (128 bits each, none wrong),
SLVT 0.9% of 65,266 cells, utilization 47.8%, the M7 reservation, and the macro power (3.50 to 3.66 mW a data macro,
3.11 mW a tag macro).

Not done: the hot-spot work, the check at the largest bump offset of abutted copies, and the hand-off views beyond
the GDS, netlist and DEF.
