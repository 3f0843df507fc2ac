Release 1.1 (commit e95264e)
============================

Release 1.1 takes in the IR hot-spot work (runs/ir_hotspots.rst). Its layout is that of commit 534814b, since
commit e95264e changes only records and documents.

``make signoff`` ran once from a clean clone of commit e95264e into an empty build folder, with 8 threads:
synthesis, the layout flow to GDS, the whole ``signoff run signoff/algedi_sdc.toml`` and every project check. It
took 88 minutes, with another sign-off run beside it for most of that time, and ended with exit status 0
(``signoff: sign-off run and project checks passed``). The final DEF is byte for byte the one that the whole
sign-off run in the working checkout had timed at commit 534814b; the GDS differs only in its header's date.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=47180 core_area_um2=45270 cell_area_um2=9630.3 ... power_mw=62.87 period_ns=0.909
            setup_slack_ns=0.10641 hold_slack_ns=0.010336
   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   drop/VDD 1.0247 % (at most 2.4), 7.17 mV at u_tag_pipe_1.u_tag_sram.u_macro.clock_buffer (203.58, 167.13)
   drop/VSS 0.97929 % (at most 2.4), 6.86 mV at _063895_ (202.905, 122.04)
   setup/func/SS 0.10641 ns, u_tag_pipe_0.compare_lookup$_SDFF_PP0_/QN to u_miss_table.waiters[83]$_SDFF_PP0_/D
   hold/func/SS 0.018875 ns, l2_fill_data[65] to u_fill_path.g_slot_data[0].data[65]$_DFF_P_/D
   hold/func/FF 0.010336 ns, u_arbiter.member_dest[54]$_DFF_P_/QN to u_tag_pipe_1.read_count[8]$_DFF_P_/SI
   routing opens 0 of 67782 signal nets open; rules 0 violations; shorts 0 shorts

.. list-table:: Timing, func mode (shift at SS: +4.57 ns setup)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS
     - +106.4 ps
     - +190.8 ps
     - +235.2 ps
   * - hold WNS, func and shift
     - +18.9 ps
     - +15.4 ps
     - +10.3 ps
   * - worst slew (limit 320 ps)
     - 277 ps
     - 207 ps
     - 179 ps

The global route ended with 50 tracks over its derated capacity, every one on an edge with free tracks, and the
detailed route with no violation.

The project checks of the same ``make signoff``:

.. code-block:: text

   scan flush: PASS                 (all 16 chains, 128 bits each, 0 wrong)
   Vt mix: PASS: SLVT 3.7% of 65091 standard cells, limit 32%
   utilization: PASS: 52.1% of the core, band 40% to 55%
   M7 reservation: PASS             (layout, and the abstract of make views)
   macro power: PASS
   xcheck: PASS                     (four-state reset check)
   bump offset: PASS                (offsets of 0.48 and 2.208 um either way)
   PASS  ir  (sources moved 2.208 um)   drop/VDD 1.1119 %, 7.78 mV   drop/VSS 1.0809 %, 7.57 mV
   PASS  ir  (sources in place)         drop/VDD 1.0247 %, 7.17 mV   drop/VSS 0.97929 %, 6.86 mV
   make views: every view built; the abstract passes the M7 reservation check
   bad cases of every project check: each failed as it must

At 1.25 times the power-virus power the moved bumps give 1.39% on VDD and 1.35% on VSS, against the
specification's 3%. The views' comparison with the block (``make views-compare``, not part of ``make signoff``) was
run on the same layout in the working checkout and is recorded in runs/views.rst.

The SLVT share rose from 0.7% to 3.7%, since every repair now works setup up to 80 ps.

After that, ``signoff run signoff/algedi_sdc.toml --release`` ran in the same clone at commit e95264e and gave
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults). Nothing stands in ``signoff/pending``, so release 1.1 is signed off.
