First whole sign-off run (commit 28e1fd0)
=========================================

This is the first time the design went from RTL to GDS and through ``signoff run signoff/algedi_sdc.toml`` whole.
``make build/final/algedi_sdc.def`` built the layout from the committed files of 28e1fd0 in about 8 minutes with 8
threads: synthesis, floorplan, placement, the tree with the scan reorder and both-corner repair, global route, detailed
route, fill, the ECO stage and GDS. The sign-off run then took 20 minutes. Its verdict was SIGNOFF FAIL, with 22 checks
passed and 7 failed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - SS
     - +0.061
     - +0.010
   * - func
     - TT
     - +0.193
     - +0.004
   * - func
     - FF
     - +0.235
     - -0.0025
   * - shift
     - SS
     - +4.543
     - +0.010
   * - shift
     - TT
     - +4.659
     - +0.004
   * - shift
     - FF
     - +4.718
     - -0.0025

Setup TNS is 0 in every mode and corner. Other figures of the run: 64,843 placed cells and 9,369 um2 of cell area,
utilization 47.4%, ``core_clk`` latency 306 ps at SS with 49 ps of skew and a clock slew of 25 ps, port skew 30 ps
against 45 ps allowed, 0 router violations, 0 DRC markers beyond the 47,383 that stock blocks also show, LVS clean,
819 mm of signal wire (61 mm on M7), coverage 99.5% of lines and 98.5% of branches, and 27 of 30 mutants caught
(20 of 20 in control logic).

What passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid,
routing, drc, lvs, corners, clocks, sdc, constrained, exceptions and goals.

What failed, and the cause of each:

.. code-block:: text

   FAIL  structure    unread_input: core0_req_addr[0], core0_req_addr[1], ... (8 inputs)
   FAIL  electrical   slew/func/SS: 10 pins over; worst rebuffer14111/A 0.5684 ns (at most 0.32)
                      capacitance/func/SS: 1 pins over; worst rebuffer6123/Y 26.97 fF (at most 23.04)
   FAIL  parasitics   SS: 28 of 67207 loaded nets have no or partial parasitics: scan_out[0].buffer.out, ...
   FAIL  slack        hold/func/FF: -0.002476 ns, scan_in[3] to u_tag_pipe_1.bank_at1[1]$_SDFF_PP0_/SI
   ERROR power        the parasitics do not fit the layout (net scan_out\[9\].buffer not found)
   ERROR ir           the parasitics do not fit the layout (net scan_out\[9\].buffer not found)
   ERROR record       runs/signoff.csv does not exist yet

- structure: address bits 1 to 0 of each core are ignored by design, since loads are dword aligned. They are now
  listed under ``[[allow]]`` with that reason.
- power, ir and parasitics: the scan reorder named its port buffers ``scan_out[N].buffer`` and their nets
  ``scan_out[N].buffer.out``, which the parasitics reader cannot take. The buffers now have plain names.
- electrical: the ECO's timing repair rebuffered long nets with INVxp33 and INVxp67 cells, because the ECO stage
  loaded the database without the flow's dont-use list. One such inverter drove 15 fF across the congested mouth of
  tag macro 0, a slew of 0.57 ns at SS. The ECO now bars those cells and repeats its round while misses remain.
  Note that the flow's own timing after the ECO saw none of these misses.
- slack: one scan input misses hold by 2.5 ps at FF, which the repeated ECO round is to mend.
- record: no figures had been recorded yet.

Before this run the shift SDC was also changed to hold both resets inactive in shift (commit 28e1fd0), after an
earlier routed layout missed shift-mode hold from ``reg_rst_n`` into its synchronizer by up to 8 ps.

The picture of this layout is ``runs/pictures/final_28e1fd0.png`` and its global-route congestion map is
``runs/pictures/congestion_28e1fd0.png``: 1,052 tracks over the router's derated capacity, almost all horizontal
and at the pin edges of tag macro 0 and the bank macros beside it, none of which left a routing violation.
IR drop and power were not measured in this run.
