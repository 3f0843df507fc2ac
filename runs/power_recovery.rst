Power by role and clock gating
==============================

Sign-off times the power of one load, the testbench's power virus, and gives a single figure for the block. To
see where the power goes we group its per-instance table by the role of each instance, and we measure a typical
load of our own on the same layout with the same power engine. Every figure here is of the release 1.2 layout
(commit e667066, ``build/final``) at the TT corner.

Roles are found on the final DEF in OpenROAD (``scripts/power_roles.tcl``) rather than from names, with two
exceptions that the layout cannot tell apart. The clock tree is traced from the ports whose nets the DEF marks
as clocks, through buffers, inverters and clock gates (656 nets, exactly the 656 nets of type CLOCK in the DEF).
The scan_en tree is traced the same way from its port. Port buffers are the buffers reached from a port through
buffers alone. Flops are the timer's edge-triggered registers, macros are the BLOCK masters, and cells without
Liberty or signal pins are fill, tap and decap. The hold buffers and the other repair cells are told apart only
by the names the repair gives them (``hold*`` against ``rebuffer*``, ``load_slew*``, ``remap*``). The two
trees take precedence over names, so 13 ``rebuffer*`` and 2 ``load_slew*`` cells inside the scan_en tree count
there. A hold buffer between a port and its port buffer stays a hold buffer. Everything else is logic.

Power virus (sign-off's table)
------------------------------

``make power-table`` groups ``build/signoff/algedi_sdc/power/instances.tsv`` of the whole sign-off run of
e667066, which reads the layout with ``parasitics/TT.spef`` and the activity of ``+test=power_virus`` simulated on
the final netlist.

.. list-table:: Power virus, TT, release 1.2 (mW)
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - internal
     - switching
     - leakage
     - total
   * - SRAM macros
     - 10
     - 14,348
     - 29.64
     - 0.45
     - 1.29
     - 31.38
   * - flops
     - 11,650
     - 4,246
     - 12.38
     - 1.17
     - 0.03
     - 13.59
   * - clock gates
     - 35
     - 9
     - 0.03
     - 0.01
     - 0.00
     - 0.03
   * - clock-tree buffers
     - 619
     - 145
     - 2.10
     - 3.60
     - 0.00
     - 5.69
   * - hold buffers
     - 4,303
     - 349
     - 0.64
     - 0.36
     - 0.00
     - 1.01
   * - repair buffers (``rebuffer*``)
     - 3,910
     - 294
     - 0.22
     - 1.41
     - 0.01
     - 1.64
   * - other repair cells (``load_slew*``, ``remap*``)
     - 624
     - 62
     - 0.04
     - 0.11
     - 0.00
     - 0.15
   * - scan_en tree
     - 304
     - 75
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - port buffers
     - 1,777
     - 132
     - 0.29
     - 1.29
     - 0.00
     - 1.58
   * - logic
     - 41,675
     - 4,271
     - 1.56
     - 3.02
     - 0.06
     - 4.64
   * - fill, tap, decap
     - 109,682
     - 17,361
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     - 174,579
     - 26,945
     - 17.25
     - 10.96
     - 0.12
     - 28.33
   * - total from Liberty
     - 174,589
     - 41,293
     - 46.89
     - 11.41
     - 1.41
     - 59.71
   * - with 0.391 mW added to each of the 8 data macros (``[power] macro_mw``)
     -
     -
     -
     -
     -
     - 62.84

The last row is sign-off's figure (62.835 mW), since sign-off adds 3.128 mW to the data macros by
configuration. Port buffers are the 556 ``input*`` and 1,206 ``output*`` buffers and the 15 scan output buffers.

Typical load (our own run)
--------------------------

Sign-off times only the power virus, so this figure is the project's own. ``make power-typical`` runs
``+test=random`` with seed 1 (the bench's defaults: 1,500 loads per core, 40 lines over 8 sets) on
``build/final/algedi_sdc.v`` with the kit's cell models and the SRAM models, and measures the window from 1,000
to 8,000 ns. Reset ends near 110 ns and the load phase ends at cycle 9,592 (8,719 ns), so the window holds
7,700 cycles of steady traffic with its invalidations and register accesses. The run passes the bench (``BENCH
PASS``, 6,000 loads, 1,298 line requests, the counts of sign-off's gate-level run of the same seed). The SAIF of
the window goes to OpenSTA's per-instance power in OpenROAD with the TT libraries of sign-off's power run, the
parasitics of ``flow/extract.tcl`` (identical to sign-off's ``TT.spef`` after the header) and the drivers and
loads of the functional constraints. Every one of the 273,726 cell pins takes its activity from the simulation,
and none is left without.

.. list-table:: Typical load, TT, release 1.2 (mW; sign-off's power virus beside it)
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
     - power virus
   * - SRAM macros
     - 29.64
     - 0.38
     - 1.29
     - 31.31
     - 31.38
   * - flops
     - 11.55
     - 0.70
     - 0.03
     - 12.28
     - 13.59
   * - clock gates
     - 0.03
     - 0.01
     - 0.00
     - 0.03
     - 0.03
   * - clock-tree buffers
     - 2.02
     - 3.45
     - 0.00
     - 5.47
     - 5.69
   * - hold buffers
     - 0.74
     - 0.38
     - 0.00
     - 1.12
     - 1.01
   * - repair buffers (``rebuffer*``)
     - 0.23
     - 1.50
     - 0.01
     - 1.74
     - 1.64
   * - other repair cells
     - 0.04
     - 0.12
     - 0.00
     - 0.17
     - 0.15
   * - scan_en tree
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - port buffers
     - 0.21
     - 0.80
     - 0.00
     - 1.02
     - 1.58
   * - logic
     - 1.35
     - 2.59
     - 0.06
     - 4.00
     - 4.64
   * - standard cells
     - 16.17
     - 9.55
     - 0.12
     - 25.84
     - 28.33
   * - total from Liberty
     - 45.81
     - 9.93
     - 1.41
     - 57.15
     - 59.71

The typical load draws only 2.6 mW less than the power virus. The macros' typical view charges their energy to
every clock edge whether or not the macro is enabled, so the SRAMs read 31.3 mW at either load, and most of the
flops' power is their clock. The difference is in the port buffers and logic, whose data toggles less.

Clock gating at the typical load
--------------------------------

For each flop the SAIF of the same window gives the rising edges at its clock pin and the changes of its
output. An edge with no change found the data held. The power of those idle edges is estimated per flop as the
internal power of the flop with only its clock toggling (the same engine, with every other pin held still) plus
its clock pin's load charged on each edge, times the share of idle edges. ``scripts/power_gating.py`` groups the
flops by register, with bit and generate indices taken out of the names (``u_return_path_2.wave_count[12][3]``
is ``u_return_path_N.wave_count``), and ranks the groups. A group is gated when a clock gate stands between its
flops and the clock port on the traced tree.

.. list-table:: Top groups by idle-edge power (typical load, window 1,000 to 8,000 ns)
   :header-rows: 1

   * - rank
     - register group
     - clock
     - flops
     - edges per core cycle
     - held share of edges
     - idle-edge power (mW)
   * - 1
     - ``u_return_path_N.wave_count``
     - core_clk, ungated
     - 1,280
     - 1.00
     - 0.999
     - 1.93
   * - 2
     - ``u_miss_table.entry_line``
     - core_clk, ungated
     - 672
     - 1.00
     - 0.999
     - 1.01
   * - 3
     - ``u_tag_pipe_N.valid``
     - core_clk, ungated
     - 512
     - 1.00
     - 0.999
     - 0.77
   * - 4
     - ``u_tag_pipe_N.lru``
     - core_clk, ungated
     - 384
     - 1.00
     - 0.998
     - 0.58
   * - 5
     - ``u_request_queue_N.pick_line``
     - core_clk, ungated
     - 336
     - 1.00
     - 0.950
     - 0.48
   * - 6
     - ``u_fill_path.g_slot_data[N].data``
     - core_clk, gated
     - 1,024
     - 0.24
     - 0.500
     - 0.19
   * - 7
     - ``u_data_bank_N.read_data``
     - core_clk, gated
     - 1,024
     - 0.19
     - 0.546
     - 0.16
   * - 8
     - ``u_return_path_N.line_half``
     - core_clk, gated
     - 1,024
     - 0.20
     - 0.511
     - 0.16
   * - 9
     - ``u_return_path_N.ret_data``
     - core_clk, gated
     - 1,024
     - 0.20
     - 0.504
     - 0.16
   * - 10
     - ``u_miss_table.waiters``
     - core_clk, ungated
     - 96
     - 1.00
     - 0.994
     - 0.14

The 211 ungated groups (6,431 flops) hold their data on 95.6% of their edges, which costs 9.2 mW, and the 18
gated groups (5,219 flops) see an edge on about a fifth of the cycles and hold on half of those, 0.7 mW. The four
ungated groups at the top, ``u_return_path_N.wave_count``, ``u_miss_table.entry_line``, ``u_tag_pipe_N.valid``
and ``u_tag_pipe_N.lru``, change on fewer than one edge in 500 and account for 4.3 mW, which is what a clock
gate on each could recover, less the gates' own power and that of any clock buffers they need. The whole ranking
is in ``build/power/typical_random_1_1000_8000/gating.txt`` and ``gating.tsv``.

How the typical run is made
---------------------------

The simulation is in Verilator (``tools/sim/power_sim.sh``). The simulator of ``tools/README.rst`` was tried
first, and there the bench failed its checks on the RTL as well as on the netlist, so the open simulator stands
in for this step. Two things in
the models had to change, both in copies under the build folder.

- The kit's SRAM models as installed write ``wd_in | mem[addr_in]``, an OR into the old word, which made the bench
  fail on the RTL too (6,959 failed data checks). The copy writes the word as given, as the macro's Liberty and
  sign-off's own model have it.
- With zero-delay cells, a flop whose clock leaf settles a few steps later took the new value of a flop
  upstream, so each flop output and each SRAM read follows its clock by 1 ps.

The SAIF writer counts from time 0 whenever its file is opened, and two writers on one model lose toggles, so
the bench runs twice, to 1,000 and to 8,000 ns, and ``scripts/power_saif.py`` takes the difference. The timer
takes a clock's own activity over the simulation's on every pin the clock reaches, and it sets aside the read
data of a macro whose read arc is a register's, so the power run defines no clock and reads a copy of the macro
views with the read arc combinational, as sign-off's power run does.

.. list-table:: Run times (4 threads at most)
   :header-rows: 1

   * - step
     - time
   * - roles on the DEF, power-virus table
     - 25 s, 1 s
   * - extraction
     - 35 s
   * - Verilator build of the netlist
     - 14 min
   * - two bench runs with the SAIF writer
     - 9 min each
   * - per-instance power and flops with the clock alone
     - 4 min

Not run and open
----------------

Sign-off's tables were not rerun, and the typical load was measured on one seed and one window. The
power-virus activity was not put through our own chain, so our simulation and sign-off's are not compared
pin by pin. The idle-edge power is an estimate from the typical-only SRAM and cell views, and it leaves out the
clock gates and buffers that gating would add. The failure of the bench on the RTL in the other simulator was not traced.

Recovered layout
----------------

The figures of the recovered layout follow.
