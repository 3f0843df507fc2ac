Release 1.2 (commit 657a70c)
============================

Release 1.2 spreads the bank channels' clock buffers by rule and moves nothing else in that step
(runs/ir_hotspots.rst). Its layout is that of commit e667066. The later commits change only the views'
make rules and the records, and the layout they build is the same.

``make signoff`` ran once from a clean clone of commit 657a70c into an empty build folder, with 8 threads:
synthesis, the layout flow to GDS, the whole ``signoff run signoff/algedi_sdc.toml`` and every project check. It
took 51 minutes, with a CI run beside it for the first 10, and ended with exit status 0 (``signoff: sign-off run
and project checks passed``). The final DEF and netlist are byte for byte those of the working checkout at commit
e667066, whose whole sign-off run wrote runs/signoff.csv, and the record check of this run passed against it.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=47180 core_area_um2=45270 cell_area_um2=9584.6 ... power_mw=62.835 period_ns=0.909
            setup_slack_ns=0.1204 hold_slack_ns=0.007705
   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   drop/VDD 1.0273 % (at most 2.4), 7.19 mV at u_tag_pipe_1.u_tag_sram.u_macro.clock_buffer (203.58, 167.13)
   drop/VSS 1.0057 % (at most 2.4), 7.04 mV at _063895_ (202.905, 122.04)
   setup/func/SS 0.1204 ns, u_tag_pipe_1.compare_member[1]$_DFF_P_/QN to u_miss_table.waiters[59]$_SDFF_PP0_/D
   hold/func/FF 0.007705 ns, l2_fill_data[156] to u_fill_path.g_slot_data[2].data[156]$_DFF_P_/D
   routing opens 0 of 67627 signal nets open; rules 0 violations; shorts 0 shorts

.. list-table:: Timing, func mode (shift: setup +4.58 ns at SS, +4.69 ns at TT, +4.75 ns at FF; hold as in func)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS
     - +120.4 ps
     - +198.0 ps
     - +237.9 ps
   * - hold WNS, func and shift
     - +16.7 ps
     - +11.9 ps
     - +7.7 ps
   * - worst slew (limit 320 ps)
     - 225 ps
     - 204 ps
     - 203 ps

Hold binds at FF, on the same L2 fill input at every corner. The global route ended with 52 tracks over its
derated capacity, every one on an edge with free tracks, and the detailed route with no violation.

The project checks of the same ``make signoff``:

.. code-block:: text

   scan flush: PASS                 (all 16 chains, 128 bits each, 0 wrong)
   Vt mix: PASS: SLVT 5.2% of 64917 standard cells, limit 32%
   utilization: PASS: 52.1% of the core, band 40% to 55%
   M7 reservation: PASS             (layout, and the abstract of make views)
   macro power: PASS
   xcheck: PASS                     (four-state reset check)
   bump offset: PASS                (offsets of 0.48 and 2.208 um either way)
   PASS  ir  (sources moved 2.208 um)   drop/VDD 1.1144 %, 7.8 mV    drop/VSS 1.1074 %, 7.75 mV
   PASS  ir  (sources in place)         drop/VDD 1.0273 %, 7.19 mV   drop/VSS 1.0057 %, 7.04 mV
   make views: every view built; the abstract passes the M7 reservation check
   bad cases of every project check: each failed as it must

At 1.25 times the power-virus power the moved bumps give 1.39% on VDD and 1.38% on VSS, against the
specification's 3%. The views' comparison with the block (``make views-compare``, not part of ``make signoff``) was
run on the same layout in the working checkout and is recorded in runs/views.rst.

The SLVT share rose from 3.7% to 5.2%, from the repair's other course after the tree.

After that, ``signoff run signoff/algedi_sdc.toml --release`` ran in the same clone at commit 657a70c and gave
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults). Nothing stands in
``signoff/pending``, so release 1.2 is signed off.

``bash .ci/run`` passed in another clean clone of commit 657a70c, with an empty home folder, in 10 minutes
(``ci: 8 passed, 0 failed``).
