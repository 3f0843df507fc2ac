Closure at the outline (commit eb99faf)
=======================================

This is the whole ``signoff run signoff/algedi_sdc.toml`` on the layout of commit eb99faf, built by make from a clean
worktree with 8 threads (``make build/final/algedi_sdc.def``). The layout files have not changed since, apart from
the hot-spot stages, which the release leaves off (runs/ir_hotspots.rst). The run passed 28 checks and failed only
``record``, because the figures had moved from the first pass; ``runs/signoff.csv`` was then renewed with
``--record`` on the same layout.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       15 of 19 items passed
   SIGNOFF FAIL algedi_sdc (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +65.2 ps (tag macro 1 into its compare)
     - +193.6 ps
     - +234.3 ps
   * - hold WNS, func
     - +22.2 ps
     - +10.9 ps
     - +5.2 ps (``core3_req_addr[40]`` into a queue entry)
   * - setup WNS, shift
     - +4.52 ns
     - +4.66 ns
     - +4.72 ns
   * - hold WNS, shift
     - +22.2 ps
     - +10.9 ps
     - +5.2 ps
   * - worst slew (limit 0.32 ns)
     - 0.296 ns on the ``scan_en`` tree
     - 0.218 ns
     - 0.189 ns

TNS is 0 in every mode and corner. IR drop is 1.08% on VDD and 1.44% on VSS at 62.6 mW, router violations 0, DRC
and LVS pass, die 47,180 um2.

Violations by class
-------------------

Correlation. The ECO stage had timed on estimates and never saw the ``scan_en`` slews. It now extracts as sign-off
does and agrees within 1.7 ps of hold and 0.5 ps of slew (runs/correlation.rst). On this layout it found nothing to
repair; on the first routed layout at the outline and on the hot-spot layout it repaired 8 slew misses in one round.

Hold at FF. The first pass missed by 0.3 ps on ``core0_req_addr[3]``. The binding path now is a core request
input into a queue entry. With a minimum input delay of 0 at the mean clock arrival (154 ps at FF here), the entry's
register is clocked 31 ps later, behind the entry's clock gate, so its input needs at least 43 ps of delay. The held
port buffer, an inverter pair and one hold buffer give 48 ps, and the ECO sizes that repair against the extraction
that sign-off reads.

.. code-block:: text

   Startpoint: core3_req_addr[40] (input port clocked by core_clk)
   Endpoint: u_request_queue_3.g_payload[3].entry_line[34]$_DFF_P_
       0.1541 ^ u_fill_path.g_slot_data[0].data[95]$_DFF_P_/CLK   (reference of the budget)
       0.1854 ^ u_request_queue_3.g_payload[3].entry_line[34]$_DFF_P_/CLK
       0.0052   slack (MET)

Slew on ``scan_en``. The design repair had built one long net with a branch from the north strip into the bank row
(0.3229 ns). ``flow/scan_enable.tcl`` now builds the tree by place (floorplan document, The scan_en tree), and the
worst slew on it is 0.296 ns.

Global-route overflow. The first pass's 1,300 tracks at the tag macros' pin edges came from two pin edges facing one
gap. At the outline the tags face outward on the north edge, and 55 tracks remain in the south strip under tag 0,
every one on an edge with free tracks (runs/floorplan_outline.rst). Detailed routing was started with them and left
no violation.

Scan reorder. The first whole run of this layout failed ``equiv``, ``rtl`` and the gate-level ``directed_c``: the
walk back from ``scan_out[7]`` had rewired a port buffer that also drove logic. The fix is in ``flow/scan_order.tcl``,
and the netlist after the reorder was proved equal to the RTL before this run.

Setup, capacitance, fanout, antennas and DRC brought nothing new at the outline. The kit has no antenna rules.
