Release 1.0 (commit 701af93)
============================

``make signoff`` ran once from a clean clone of commit 701af93 into an empty build folder, with 8 threads: synthesis,
the layout flow to GDS and the whole ``signoff run signoff/algedi_sdc.toml``, then the project checks. The sign-off run
gave SIGNOFF PASS, and its figures equal those of the closure run (runs/closure.rst) to the last digit, since the layout
rebuilds byte for byte.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=47180 ... power_mw=62.624 period_ns=0.909 setup_slack_ns=0.065204 hold_slack_ns=0.005244
   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   drop/VDD 1.0753 % (at most 2.4), 7.53 mV at u_data_bank_0.u_sram_lo.u_macro.clock_buffer (52.704, 118.53)
   drop/VSS 1.4426 % (at most 2.4), 10.1 mV at u_tag_pipe_0.u_tag_sram.u_macro.clock_buffer (71.496, 167.94)
   setup/func/SS 0.065204 ns, u_tag_pipe_1.u_tag_sram.u_macro/rd_out[84] to u_tag_pipe_1.compare_hit$_SDFF_PP0_/D
   hold/func/FF 0.005244 ns, core3_req_addr[40] to u_request_queue_3.g_payload[3].entry_line[34]$_DFF_P_/D

The project checks of that ``make signoff`` were stopped by a stray end of the process group after the sign-off run
had finished, so ``make -k project-checks`` was run again in the same build folder on the same layout. Its results:

.. code-block:: text

   scan flush: PASS                 (all 16 chains, 128 bits each, 0 wrong)
   Vt mix: PASS: SLVT 0.7% of 64251 standard cells, limit 32%
   utilization: PASS: 52.1% of the core, band 40% to 55%
   M7 reservation: PASS             (layout, and the abstract of make views)
   macro power: PASS
   xcheck: PASS                     (four-state reset check)
   bump offset: PASS                (offsets of 0.48 and 2.208 um either way)
   PASS  ir  (sources moved 2.208 um), PASS  ir  (sources in place)
   bad cases of every project check: each failed as it must
   exit=0 seconds=1597

An earlier attempt of the release run found a fault of ``make signoff`` itself, which commit 701af93 fixed (8645526
was a first try that did not): the utilization check read a placed DEF that nothing had built. The sign-off run of the first attempt, at
commit 735dd1a, also gave SIGNOFF PASS with the same figures.

Release 1.0 is not signed off as a whole, because one item of the project stays open in ``signoff/pending``: the IR
hot-spot work, which lowers the worst VSS drop from 1.44% to 1.19% but costs 32 ps of setup (runs/ir_hotspots.rst).
``signoff run --release`` was not run.
