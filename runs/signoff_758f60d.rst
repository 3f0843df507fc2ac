Sign-off of the routed layout, and the IR baseline (commit 758f60d)
===================================================================

This run follows the first whole sign-off run (``signoff_28e1fd0``) after its fixes: plain names for the scan port
buffers, the ECO barred from weak cells and repeated while misses remain, the final stage made to redo on a new route,
the port buffers held in the ECO, a slew margin in its electrical repair, and 0.391 mW added to each data macro in the
power analysis. ``make build/final/algedi_sdc.def`` rebuilt the layout from the committed files, and
``signoff run signoff/algedi_sdc.toml --record`` took 24 minutes with 8 threads. The verdict was SIGNOFF FAIL, with
26 checks passed and two failed by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - SS
     - +0.077
     - +0.017
   * - func
     - TT
     - +0.200
     - +0.009
   * - func
     - FF
     - +0.238
     - -0.002
   * - shift
     - SS
     - +4.538
     - +0.017
   * - shift
     - FF
     - +4.716
     - -0.002

.. code-block:: text

   FAIL  electrical   slew/func/SS: 4 pins over; worst u_data_bank_1.u_output_gate.u_icg/SE 0.323 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.002024 ns, core0_req_addr[3] to u_request_queue_0.g_payload[0].entry_offset[1]/D
   PASS  ir           drop/VDD 1.1463 % (at most 2.4), 8.02 mV at u_tag_pipe_0.u_tag_sram.u_macro.clock_buffer
                      drop/VSS 1.1051 % (at most 2.4), 7.74 mV at u_tag_pipe_1.u_tag_sram.u_macro.clock_buffer
   PASS  power        63.34 mW on the run test=power_virus, mode func, corner TT; 100 % of 273407 pins annotated
   PASS  drc, lvs, routing (0 violations), parasitics, crossings, equiv, rtl, gatesim, mutants, coverage, clocks

Both misses are at the edge of the limits: the slew on four clock-gate test-enable pins on ``scan_en`` is 3 ps over
0.32 ns, and one request-port path misses hold at FF by 2 ps. The flow's own extraction read these nets about 10%
better than sign-off's, so the ECO now aims 30% inside the slew limit and 15 ps past the hold limit (commit 1b92e82).

IR baseline before the hot-spot work
------------------------------------

This run's static drop is the baseline before any hot-spot work. It is measured at the power-virus power with the
grid fixed at floorplan, the bump pads as the block's supply pins, and each SRAM macro counted at its Liberty figure
plus the project's addition (3.51 to 3.66 mW a data macro, 3.11 mW a tag macro).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.7 V
     - limit at this power
     - where
   * - VDD
     - 8.02 mV
     - 1.15%
     - 2.4%
     - clock buffer of tag macro 0, (133.8, 48.9) um
   * - VSS
     - 7.74 mV
     - 1.11%
     - 2.4%
     - clock buffer of tag macro 1, (157.4, 48.6) um

At 1.25 times this power the drop would be 1.43% and 1.38%, within the 3% of the specification. The worst spots sit in
the tag band between the two tag macros, where the clock buffers cluster (431 of 740 below y = 60 um in the first
clock tree) and where the macros' own clock buffers hang. The maps of the next run, ``signoff_1b92e82``, whose drop differs by
0.01 mV, are drawn by ``scripts/render_ir_map.py`` from the sign-off run's voltage files and kept as the baseline.

The project's own checks on this layout (``make checks``) all passed:

.. code-block:: text

   SCAN FLUSH PASS                  16 chains, 128 bits each, 0 wrong
   Vt mix: PASS: SLVT 0.9% of 64782 standard cells, limit 32%
   utilization: PASS: 47.8% of the core, band 40% to 55%
   M7 reservation: PASS
   macro power: PASS                each data macro 3.51 mW or more, each tag macro 3.11 mW

Not done: the hot-spot work itself (local straps and the spreading of the clock buffers at the banks and tags), and
the check at the largest bump offset of abutted copies.
