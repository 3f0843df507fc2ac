Release 1.3 (commit 48dd088)
============================

Release 1.3 recovers the power that the implementation had added on top of the function
(runs/power_recovery.rst). Its layout is that of commit b8c6493: the RTL with 64 more clock gates and the layout
flow of commit c240577. The later commits change the scan flush's trace and the records, and the layout they
build is the same. The previous signed-off layout is release 1.2, commit 657a70c.

``make signoff`` ran once from a clean clone of commit 48dd088 into an empty build folder, with 8 threads:
synthesis, the layout flow to GDS, the whole ``signoff run signoff/algedi_sdc.toml`` and every project check. It
took 79 minutes, with a CI run beside it for the first 8 and the release run below beside it for the last 30, and ended with exit status 0 (``signoff: sign-off run
and project checks passed``). The final DEF and netlist are byte for byte those of the working checkout at commit
b8c6493, whose whole sign-off run wrote runs/signoff.csv, and the record check of this run passed against it.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: ... synth_cells=54371 die_area_um2=47180 core_area_um2=45270 cell_area_um2=9321 ... power_mw=57.204
   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   drop/VDD 1.0244 % (at most 2.4), 7.17 mV at scan_en_0_441_buffer (51.948, 118.53)
   drop/VSS 0.91857 % (at most 2.4), 6.43 mV at hold8896 (202.959, 167.94)
   setup/func/SS 0.033137 ns, l2_fill_data[183] to u_fill_path.g_slot_data[1].data[183]$_DFF_P_/D
   output_setup/func/SS 0.064414 ns, u_request_queue_1.req_ready$_SDFF_PP0_/QN to core1_req_ready
   hold/func/FF 0.005061 ns, u_request_queue_2.g_payload[3].entry_line[30]$_DFF_P_/QN to u_request_queue_2.pick_line[30]$_DFF_P_/D
   routing opens 0 of 65454 signal nets open; rules 0 violations; shorts 0 shorts

.. list-table:: Timing, func mode (shift: setup +4.49 ns at SS, +4.63 ns at TT, +4.71 ns at FF; hold as in func)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS
     - +33.1 ps
     - +142.3 ps
     - +201.3 ps
   * - hold WNS, func and shift
     - +15.5 ps
     - +10.6 ps
     - +5.1 ps
   * - worst slew (limit 320 ps)
     - 268 ps
     - 209 ps
     - 193 ps

Setup binds at SS on an L2 fill input, whose hold is padded with delay cells, and hold at FF on a request-queue
entry into its pick register. The global route ended with 148 tracks over its derated capacity, every one on an
edge with free tracks, and the detailed route with no violation. Power is 57.204 mW at the power virus against
62.835 mW in release 1.2, of which the standard cells draw 22.62 mW against 28.33.

At 1.25 times the power-virus power the moved bumps give 1.36% on VDD and 1.25% on VSS, against the
specification's 3%. The typical-load power (``make power-typical``, not part of ``make signoff``) was measured on
the same layout in the working checkout (runs/power_recovery.rst). The project checks of the same ``make signoff``:

.. code-block:: text

   scan flush: PASS                 (all 16 chains)
   Vt mix: PASS: SLVT 0.3% of 62615 standard cells, limit 32%
   utilization: PASS: 52.1% of the core, band 40% to 55%
   M7 reservation: PASS             (layout, and the abstract of make views)
   macro power: PASS
   xcheck: PASS                     (four-state reset check)
   bump offset: PASS                (offsets of 0.48 and 2.208 um either way)
   PASS  ir  (sources moved 2.208 um)   drop/VDD 1.09 %    drop/VSS 1.00 %
   PASS  ir  (sources in place)         drop/VDD 1.02 %    drop/VSS 0.92 %
   make views: every view built, functional models at SS, TT, FF and shift models at SS and FF
   make views-compare top-two-copies check-two-copies: two copies: PASS, no endpoint unconstrained
   make power-table: standard cells 22.623 mW, total with the added SRAM power 57.204 mW
   bad cases of every project check: each failed as it must

After that, ``signoff run signoff/algedi_sdc.toml --release`` ran in the same clone: it gave SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults). It judges sign-off's own checks, and the project's items of
``signoff/pending`` below stay open beside it.

``bash .ci/run`` passed in another clean clone of commit 48dd088, with an empty home folder, in 8 minutes
(``ci: 8 passed, 0 failed``).

The items of ``signoff/pending`` are the project's own, none of them a sign-off check: two weaknesses of the
locked testbench, which mutants 97 and 101 survive (doc/test_plan.rst), and the strict reading of "timing no
worse after the hot-spot work", which fails by 8.0 and 6.8 ps of setup at TT and FF, 0.2 to 1.7 ps of shift setup
and 0.1 ps of hold at FF (runs/ir_hotspots.rst).
