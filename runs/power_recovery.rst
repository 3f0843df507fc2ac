Power by role and clock gating
==============================

Sign-off times the power of one load, the testbench's power virus, and gives a single figure for the block. To
see where the power goes we group its per-instance table by the role of each instance, and we measure a typical
load of our own on the same layout with the same power engine. Every figure is at the TT corner. The first
sections are of the release 1.2 layout (commit e667066), and the last one is of the recovered layout.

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

The figures in the sections above were made with an open simulator, which stood in for this step while the
bench failed its checks in the simulator of ``tools/README.rst``. Those failures were later traced to the
OR-write below, and since commit 7427d3e the activity comes from the project's simulator again, four-state
(``tools/sim/power_sim.sh``, last section). Two things in the models had to change, both in copies under the
build folder, and both runs read the same copies.

- The kit's SRAM models as installed write ``wd_in | mem[addr_in]``, an OR into the old word, which made the bench
  fail on the RTL too (6,959 failed data checks). The copy writes the word as given, as the macro's Liberty and
  sign-off's own model have it.
- With zero-delay cells, a flop whose clock leaf settles a few steps later took the new value of a flop
  upstream, so each flop output and each SRAM read follows its clock by 1 ps.

The simulator writes activity from a given start to the end of the run, so the bench runs twice, from 1,000 and
from 8,000 ns, and ``scripts/power_saif.py`` takes the difference and gives every pin the activity of its net in
the netlist. The open simulator's SAIF writer counted from time 0 instead, and its runs went to each end of the
window. The timer takes a clock's own activity over the simulation's on every pin the clock reaches, and it sets
aside the read data of a macro whose read arc is a register's, so the power run defines no clock and reads a copy
of the macro views with the read arc combinational, as sign-off's power run does.

.. list-table:: Run times (4 threads at most)
   :header-rows: 1

   * - step
     - time
   * - roles on the DEF, power-virus table
     - 25 s, 1 s
   * - extraction
     - 35 s
   * - two bench runs in the simulator and the window's pins (since 7427d3e)
     - 47 s
   * - before 7427d3e: build of the netlist in the open simulator, then its two bench runs
     - 14 min, then 9 min each
   * - per-instance power and flops with the clock alone
     - 4 min

Not run and open
----------------

Sign-off's tables were not rerun, and the typical load was measured on one seed and one window. The
power-virus activity was not put through our own chain, so our simulation and sign-off's are not compared
pin by pin. The idle-edge power is an estimate from the typical-only SRAM and cell views, and it leaves out the
clock gates and buffers that gating would add.

Recovered layout
----------------

The recovered layout is that of commit b8c6493: the RTL with the finer clock gates (specification, section Clock
gates) and the layout flow of commit c240577. Its whole sign-off run gave SIGNOFF PASS, and its figures below come
from that run (``build/signoff/algedi_sdc``) and from ``make power-table`` and ``make power-typical`` on it.
Trial layouts of the same flow are named e1 to e8 and listed at the end.

.. list-table:: Standard-cell power by group, release 1.2 against the recovered layout (mW, TT)
   :header-rows: 1

   * - group
     - cells, 1.2
     - cells, recovered
     - power virus, 1.2
     - power virus, recovered
     - typical, 1.2
     - typical, recovered
   * - flops
     - 11,650
     - 11,650
     - 13.59
     - 10.11
     - 12.28
     - 8.58
   * - clock gates
     - 35
     - 99
     - 0.03
     - 0.07
     - 0.03
     - 0.06
   * - clock-tree buffers
     - 619
     - 825
     - 5.69
     - 4.42
     - 5.47
     - 4.21
   * - hold buffers
     - 4,303
     - 1,411
     - 1.01
     - 0.24
     - 1.12
     - 0.28
   * - repair buffers (``rebuffer*``)
     - 3,910
     - 3,932
     - 1.64
     - 1.12
     - 1.74
     - 1.31
   * - other repair cells
     - 624
     - 428
     - 0.15
     - 0.13
     - 0.17
     - 0.19
   * - scan_en tree
     - 304
     - 440
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - port buffers
     - 1,777
     - 1,778
     - 1.58
     - 1.50
     - 1.02
     - 0.89
   * - logic
     - 41,675
     - 42,032
     - 4.64
     - 5.03
     - 4.00
     - 4.46
   * - standard cells
     - 
     - 
     - 28.33
     - 22.62
     - 25.84
     - 19.99
   * - SRAM macros
     - 10
     - 10
     - 31.38
     - 31.45
     - 31.31
     - 31.37

Standard cells draw 20.1% less at the power virus (22.62 against 28.33 mW) and 22.7% less at the typical load
(19.99 against 25.84 mW). The SRAM macros' internal power (29.64 mW) and leakage (1.29 mW) are the same, and
their switching, the load of their read data, rose from 0.45 to 0.53 mW. Sign-off reads 57.204 mW in all against
62.835 mW. The typical load is the same run as above (``+test=random``, seed 1, 1,000 to 8,000 ns), which passes
on the recovered netlist as well.

Causes and fixes
~~~~~~~~~~~~~~~~

Flops and clock gates. The report above names four ungated groups that hold their data on 99.8% of their edges.
They are now gated in groups of 8 waves, one miss-table entry and 8 sets (64 gates). At the typical load their
idle edges now cost 0.17 mW in all against 4.3 mW: a wave group's gate opens on 3.7% of the cycles, a tag group's
on 6.6% and a miss-table entry's on 0.9% (``gating.txt`` of the recovered layout). Flops fell from 13.59 to
10.11 mW at the power virus, and the clock tree from 5.69 to 4.42 mW, because the branches behind the new gates
idle. The gates' own power is 0.04 mW. The wave gates take their enable from the core port, which the review of
the change called a likely setup miss (design review row G1). On the recovered layout the worst enable keeps
+171.7 ps of setup at SS at a wave gate, +115.7 ps at a miss-table gate and +89.8 ps at a tag gate (the timer on
sign-off's SS parasitics).

Hold buffers. Of release 1.2's 4,303 hold buffers about 1,650 sat on input ports, 1,040 on SRAM write data and
address, about 500 on scan links and the rest on short register paths. Three causes were found.

- A port's hold budget counts from the mean clock arrival with the full derate on both clock paths and no common
  path to credit. On ``l2_fill_data[156]`` at FF the reference register's early arrival was 156.0 ps and the fill
  slot's late one 176.8 ps, so every input bit needs about 28 ps of delay besides its port buffer.
- A macro input needs 50 ps of hold, and the macros were clocked with the register leaves.
- Hold repair kept slack in hand at ends that already met its margin. At global route on trial e1 it put 1,147
  of its 1,687 buffers on such ends.

The fix pads only the ends that miss the margin and lets the repair use the platform's delay cells, which give up
to 29 ps in one cell at FF where a BUFx2 gives 11 (``flow/repair.tcl``), and clocks each macro from the nearest net
one stage above the register leaves (``flow/cts_post.tcl``). Two other fixes were tried and dropped. Moving the
gates of registers that take input ports one level up the tree (trial e1) cut the buffers between ports and port
buffers from 1,268 to 429, but the request queue's pick registers, which capture from those entries, then took
656 instead of 134. Tapping each macro's clock two levels above its nearest leaf took a far net, and the macro's
buffer, at the end of a long wire, came out 50 ps slow, so nothing was gained. On the release netlist the fixes
left 1,221 hold buffers (trial e3), and on the recovered layout 1,411, a third of release 1.2's. The hold margin
stays at 5 ps: the ECO stage reads hold within 1.7 ps of sign-off (runs/correlation.rst), and sign-off's worst
hold, +5.06 ps at FF, is the ECO stage's last reading less 0.07 ps.

Setup margin and repair buffers. The 80 ps margin of release 1.2 was set because hold buffers on the port inputs
set the worst setup path. It is now 20 ps, the spread between layouts of one netlist at SS (runs/ir_hotspots.rst),
and the ECO stage, which reads setup within 2 ps of sign-off, gives the slack above 30 ps back for power: on the
recovered layout it sized 2,519 cells down, 256 up and moved 642 between threshold voltages, with the clock tree and
port buffers held. SLVT cells fell from 5.2% to 0.3%. The repair buffers did not halve, and the two groups that
hold them are named here.

- 3,963 ``rebuffer*`` cells come from timing-driven global placement, before the tree. Without it (trial e5) the
  layout kept 2,269, but the repair after the tree then inserted 2,309 buffers and standard cells took 0.33 mW more.
- After the tree the repair of the recovered layout inserted 1,012 buffers and removed 1,015 (its table in
  ``4_1_cts.log``: sizing alone leaves 20 ends failing at -6.4 ps, and its buffering pass mends them), then 99 at
  global route and 103 in the ECO stage. Limited to a few cells at a time (trial e6) it left setup at -59 ps.

Clock tree. The tree of release 1.2 had 594 buffers in 9 levels for 11,566 sinks, 479 leaf buffers, 368 of them
BUFx12f, 22.7 mm of wire and 294 to 315 ps of latency at SS. Its leaves aim at a 32.6 ps slew. A looser aim was
tried twice. At 60 ps on the release netlist (trial e2) the tree fell to 455 buffers, but setup before repair
fell to -116 ps and the older hold repair added 600 buffers. At 50 ps on the recovered netlist (trial e8) the tree
grew to 1,016 buffers, and the ECO stage's recovery took itself back. The stock aim stays. With the new gates the
tree has 803 buffers in up to 12 levels, 29.7 mm of wire and 334 to 357 ps of latency, and it costs 4.42 mW against
5.69.

Port buffers stay, because sign-off's electrical check asks for a buffer at every port that switches.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2
     - recovered layout
   * - standard-cell power, power virus
     - 28.33 mW
     - 22.62 mW (-20.1%)
   * - standard-cell power, typical load
     - 25.84 mW
     - 19.99 mW (-22.7%)
   * - SRAM power (internal and leakage)
     - 30.93 mW
     - 30.93 mW
   * - hold buffers
     - 4,303 (2,860 after the tree)
     - 1,411 (1,159 after the tree)
   * - repair buffers after the tree, inserted
     - 755
     - 1,214, named above
   * - setup at SS, func and shift
     - +120.4 ps, +4.58 ns
     - +33.1 ps, +4.49 ns (at least +20 ps)
   * - hold, worst of every corner and mode
     - +7.7 ps at FF
     - +5.1 ps at FF
   * - IR drop, power virus
     - 1.03% VDD, 1.01% VSS
     - 1.02% VDD, 0.92% VSS
   * - DRC, routing, die, SLVT, peak, hit latency
     - pass, 47,180 um2, 5.2%, 32, 8
     - pass, 47,180 um2, 0.3%, 32, 8

Trial layouts
~~~~~~~~~~~~~

Each trial is the whole layout flow from synthesis, at 8 threads. Sign-off runs of trials were
``--only slack,electrical,power`` (and ``ir`` where given).

.. list-table::
   :header-rows: 1

   * - trial
     - netlist
     - change against the one before
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
     - standard cells (mW)
   * - e1
     - release 1.2
     - margin 20, delay cells, ECO recovery, SRAM taps two levels up, port gates one level up
     - +34.2
     - +10.4
     - 4,030
     - 27.59
   * - e2
     - release 1.2
     - e1 with leaves aimed at 60 ps
     - not timed
     - 
     - 4,613
     - 
   * - e3
     - release 1.2
     - hold padded only where missed, SRAM tap one stage up at the nearest net, port gates back
     - +30.3 (ECO)
     - +5.1 (ECO)
     - 1,221
     - 
   * - e4
     - gated (b8c6493)
     - e3's flow; byte for byte the recovered layout
     - +33.1
     - +5.1
     - 1,411
     - 22.62
   * - e5
     - gated
     - placement not timing-driven
     - +42.4
     - +5.1
     - 1,567
     - 22.95
   * - e6
     - gated
     - repair limited to a few cells at a time
     - stopped at -59 before routing
     - 
     - 
     - 
   * - e7
     - gated
     - e4 without the hot-spot stages (``IR_HOTSPOTS=0``)
     - +26.8
     - +5.2
     - 
     - 
   * - e8
     - gated
     - e4 with leaves aimed at 50 ps
     - +54.2 (ECO, recovery taken back)
     - 
     - 
     - 

Not run: the typical load of the trials, and the whole sign-off of any trial but e4. The clock tree was read as a
whole from the tree builder's report, not per bank channel and tag macro. The idle-edge estimates rest
on typical-only views.

Typical load in the project's simulator
---------------------------------------

Since commit 7427d3e the typical load's activity comes from the simulator of ``tools/README.rst``, four-state,
in place of the open simulator. We ran ``make power-typical`` on the recovered layout (commit b8c6493, the layout
of release 1.3) both ways: with the scripts of 2f38fca, which give the figures of the open simulator again, and
with those of d16836a. The bench passes in both runs (``BENCH PASS``, 6,000 loads). Standard cells read 20.000 mW
against 19.985 mW, and the SRAM macros 31.02 against 31.37 mW.

::

  power sim: PASS, window 1000 to 8000 ns inside the phase from 0 to 8439156 ps
  power_saif: 65470 nets in algedi_sdc_tb/dut, 1024 unknown for part of the window (1.15% of net time)
  power_instances: 269363 pins of cells, 2 without activity from pins.tsv (0.00%)

.. list-table:: Typical load on the layout of b8c6493, TT (mW)
   :header-rows: 1

   * - group
     - open simulator (2f38fca)
     - project's simulator (d16836a)
   * - SRAM macros
     - 31.37
     - 31.02
   * - flops
     - 8.58
     - 8.56
   * - clock gates
     - 0.06
     - 0.06
   * - clock-tree buffers
     - 4.21
     - 4.23
   * - hold buffers
     - 0.28
     - 0.28
   * - repair buffers (``rebuffer*``)
     - 1.31
     - 1.32
   * - other repair cells
     - 0.19
     - 0.19
   * - scan_en tree
     - 0.00
     - 0.00
   * - port buffers
     - 0.89
     - 0.91
   * - logic
     - 4.46
     - 4.46
   * - standard cells
     - 19.99
     - 20.00
   * - total from Liberty
     - 51.35
     - 51.02

Two things move the figures. The bench draws its traffic from the simulator's own random numbers, so seed 1
gives another load in each (1,224 line requests in a load phase of 9,284 cycles against 1,298 in 9,592), and the
pins that no unknown reaches toggle 0.8% more in the new run. The kit's data SRAM model drives its read data to
unknown on every cycle without a read, which is 73% of the window. The project's simulator counts no toggle into
or out of an unknown, while the open one gave the unknown a fixed random word per macro and counted every bit
that changed. The read data and the D pins of ``u_data_bank_N.read_data`` that it feeds toggle 79 times per ns
in all against 491, so the macros' switching falls from 0.45 to 0.10 mW and the internal power of those flops
from 0.47 to 0.39 mW. We ran a copy of the model that holds its read data as an experiment. It gives 276 toggles
per ns, 0.26 mW of macro switching and 20.05 mW for the standard cells, which is what a read port that keeps its
last word would draw. Neither simulator counts zero-width pulses and the cells have no delay, so glitches play no
part. Two full-adder outputs that no net connects take the timer's own activity.

The clock-gating report ranks the same 14 groups first, and the idle-edge power of all flops is 5.81 against
5.79 mW. The typical load was run on seed 1 and one window only, and the power virus was not put through our own
chain.
