Release 1.6: spare cells in both grades
=======================================

Release 1.6 puts spare cells into the base layers of both grades and adds a scripted metal-only ECO stage that
maps a changed netlist onto them (``doc/eco.rst``, qualified in ``runs/eco_qualification.rst``). The RTL, the
testbench, the outline, the pins, the grid, the bumps and the M7 reservation are those of release 1.5 (commit
bfd71be, the previous signed-off release). Both grades were laid out again and closed, each against its own
constraints.

Release 1.6 is commit 7d4161e, whose layouts are those of commit 026ace1 byte for byte. Its first candidate, commit 172b313, was signed off in both grades from a clean
checkout, but the ECO qualification on it left the test change below the 20 ps margin. Commit f32e834 added a
setup floor on the control groups that ECOs touch (``runs/control_floor.rst``), which changes only the layout
flow's ECO stage on the routed database and what follows it, and was signed off in both grades from a clean
checkout, with the 1.1 GHz grade's drop at the largest bump offset 0.06 points over its part. Commit 01c69d7 adds
one hot-spot strap at the west end of bank channel 0 (``runs/ir_share.rst``), which changes the layout from the
tree's hot-spot step on and keeps the placement, the spares and the tree, and 026ace1 records its sign-off
figures. Commit 7d4161e changes only the hand-off views' checks: the timing models' margins are measured with the
clock ports driven, and the two-copy top is timed flat as well (``runs/views.rst``). The sections Release commit
and Views at 7d4161e at the end give the release's figures and its clean-checkout runs. The
sections before it record the first candidate and the floor, except the hot-spot comparison, which is the
release's.

The figures of the sections Spares, Against the releases and Clean checkout of the first candidate come from the
working build at commit 172b313: ``signoff run
signoff/algedi_sdc.toml --record`` and ``signoff run signoff/algedi_sdc_1200.toml --record``, both SIGNOFF PASS with
28 checks (the record check writes rather than compares), ``make ir-offset`` for each grade, ``make power-table``
and ``make check-spares``.

.. code-block:: text

   SIGNOFF PASS algedi_sdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=58.025 period_ns=0.909 setup_slack_ns=0.028586 hold_slack_ns=0.004284
   SIGNOFF PASS algedi_sdc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=62.239 period_ns=0.833 setup_slack_ns=0.024942 hold_slack_ns=0.005169

Spares
------

``flow/spares.tcl`` placed 58 clusters (812 cells) in the 1.1 GHz grade and 59 (826) in the 1.2 GHz grade
(``doc/floorplan.rst``, section Spare cells).

.. code-block:: text

   spare check: PASS, 58 clusters, 812 spares (58 flops), 3,990 control registers, farthest 19.8 um (u_data_bank_3.read_issued$_DFF_P_)
   spare check: PASS, 59 clusters, 826 spares (59 flops), 3,990 control registers, farthest 19.7 um (u_return_path_2.ret_valid$_SDFF_PP0_)

The first layout placed its clusters from the registers' global-placement places. In the 1.2 GHz grade the
legalizer then moved ``u_tag_pipe_1.early_valid[1]`` from (83.2, 110.7) um, inside a halo, to (71.3, 120.8) um,
22.0 um from the nearest full cluster, and the spare check failed there. The script now reads the registers from a
trial legalization and puts every cell back before the flow's own stages, and both grades pass.

The spares draw 0.081 mW in the 1.1 GHz grade and 0.090 mW in the 1.2 GHz grade at the power virus, nearly all of
it the spare flops' clock pins (``make power-table``, role "spare cells").

Against the releases
--------------------

The table compares the first candidate with release 1.4 in the 1.1 GHz grade and release 1.5 in the 1.2 GHz grade.
The section Setup floor carries it to f32e834 and the section Release commit to the release.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, release 1.4
     - 1.1 GHz, 172b313
     - 1.2 GHz, release 1.5
     - 1.2 GHz, 172b313
   * - setup at SS, TT, FF (func), ps
     - +33.1, +142.3, +201.3
     - +28.6, +152.4, +210.4
     - +28.4, +116.4, +160.5
     - +24.9, +126.7, +168.1
   * - setup at SS, TT, FF (shift), ns
     - +4.487, +4.628, +4.706
     - +4.492, +4.631, +4.704
     - +4.555, +4.683, +4.742
     - +4.562, +4.679, +4.739
   * - hold at SS, TT, FF (both modes), ps
     - +15.5, +10.6, +5.1
     - +12.6, +10.0, +4.3
     - +5.9, +8.3, +4.9
     - +9.0, +9.2, +5.2
   * - SLVT share
     - 0.3%
     - 0.8%
     - 6.0%
     - 5.3%
   * - utilization (sign-off's figure)
     - 52.7%
     - 53.1%
     - 53.1%
     - 53.2%
   * - cells placed, synthesized
     - 62,615, 54,371
     - 63,858, 54,371
     - 63,602, 54,618
     - 65,045, 54,618
   * - clock-tree buffers, of them BUFx12f
     - 825, 294
     - 903, 439
     - 954, 565
     - 1,014, 324
   * - clock latency, skew
     - 321 ps, 39.9 ps
     - 325 ps, 30.9 ps
     - 389 ps, 36.7 ps
     - 305 ps, 42.4 ps
   * - power at the power virus
     - 57.20 mW
     - 58.03 mW
     - 62.85 mW
     - 62.24 mW
   * - IR drop, bumps centred (VDD, VSS)
     - 1.02%, 0.92%
     - 1.10%, 0.88%
     - 1.06%, 1.05%
     - 1.00%, 0.99%
   * - IR drop at 1.25 times, bumps at the largest offset (VDD, VSS)
     - 1.36%, 1.25%
     - 1.46%, 1.22%
     - 1.43%, 1.44%
     - 1.35%, 1.37%

The release 1.4 and 1.5 figures are those of their own records (``runs/release_1.4.rst``, ``runs/release_1.5.rst``)
and of their sign-off reports, rebuilt byte for byte at release 1.5.

Causes of the changes:

- Cells: each grade gains its spares (812 and 826). The rest of the rise, 431 and 617 cells, is the tree and the
  repair on a new placement.
- Setup at SS falls by 4.5 and 3.5 ps and hold at SS moves by -2.9 and +3.1 ps. Both lie within the spread of about
  20 ps of setup and 10 ps of hold at SS that layouts of one netlist show for no cause in the design
  (``runs/ir_hotspots.rst``), and the power recovery still gives back whatever lies above 30 ps. Setup at TT and FF
  rises by 5 to 10 ps for the same reason.
- The clock tree: the tree builder took a different mix of buffers on the new placement. In the 1.1 GHz grade it
  used 145 more BUFx12f, and clock-tree power rose from 4.42 to 5.09 mW, which is most of the 0.82 mW rise of the
  grade's power. In the 1.2 GHz grade it used 241 fewer, and clock-tree power fell from 5.59 to 4.98 mW.
- IR drop: the 1.2 GHz grade's first layout of this release read 1.20% on VDD at the tag macro's own clock buffer,
  which the flow had made a copy of the nearest register leaf's driver, there a BUFx12f for one macro pin. Each SRAM
  clock buffer is now a BUFx4 (``SRAM_CLOCK_BUFFER``), and the grade reads 1.00%. In the 1.1 GHz grade the macros'
  buffers were BUFx8 in release 1.4 and are BUFx4 now, but its worst VDD point, the top of bank channel 0 beside
  bank 0's clock buffer, reads 1.10% against 1.02%, with the larger tree around it. At the largest bump offset and
  1.25 times that is 1.46%, 0.06 points over the block's part of 1.4%. The cause was a long rail run at the
  channel's west end, not the tree, and the release's strap there brings it to 1.12% (``runs/ir_share.rst``).

Hot-spot work on the new flow
-----------------------------

Each grade was laid out a second time with ``IR_HOTSPOTS=0`` (``make finish`` into a folder of its own, with the
same spares, SRAM clock buffers and control floor) and run with
``signoff run ... -D layout=nohot --only slack,drc,ir,electrical``. DRC, slack and electrical passed in every run.
The comparison was first made on 172b313's flow, again on f32e834's, with the floor in both layouts, and a third
time for the release, whose only change to the layout flow is in the hot-spot script (``runs/ir_share.rst``).
``IR_HOTSPOTS=0`` leaves that script out, so the layouts without the work are f32e834's. The runs with the work
are the clean-checkout sign-off runs of the release, 026ace1.

.. list-table::
   :header-rows: 1

   * - run
     - VDD, VSS
     - setup SS / TT / FF (func), ps
     - shift setup SS / TT / FF, ns
     - hold SS / TT / FF, ps
   * - 1.1 GHz without the work
     - 1.18%, 1.27%
     - +29.3 / +143.3 / +203.1
     - +4.492 / +4.631 / +4.707
     - +6.8 / +6.6 / +5.04
   * - 1.1 GHz with it
     - 0.83%, 0.84%
     - +42.8 / +154.4 / +211.2
     - +4.494 / +4.635 / +4.706
     - +14.6 / +9.1 / +4.32
   * - 1.2 GHz without the work
     - 1.21%, 1.43%
     - +22.6 / +116.5 / +160.3
     - +4.550 / +4.666 / +4.728
     - +10.3 / +8.4 / +5.21
   * - 1.2 GHz with it
     - 0.80%, 0.98%
     - +34.9 / +120.1 / +165.1
     - +4.566 / +4.678 / +4.736
     - +9.8 / +7.7 / +5.37

The maps are ``pictures/release_1.6_1100_ir_before_VDD.png`` and ``_VSS``, their ``_after_`` pair, and the same four
for ``1200``, drawn from these runs. The work lowers the worst drop on both rails of both grades, and every setup
figure at SS is better. The strict reading, every timing figure no worse, still fails on four figures, each below
2 ps, and the two rows of ``signoff/pending`` carry them. Each worst path was timed in both layouts with
sign-off's own timing setup at that corner and mode:

.. list-table::
   :header-rows: 1

   * - figure, lower by
     - path
     - with the work
     - without it
   * - 1.1 GHz, hold at FF, 0.7 ps
     - ``u_fill_path.g_slot_data[2].data[162]`` to bank 3's high macro, ``wd_in[34]``
     - +4.3 ps
     - +30.1 ps
   * - 
     - ``l2_fill_data[235]`` to ``u_fill_path.g_slot_data[3].data[235]``
     - +17.9 ps
     - +5.0 ps
   * - 1.1 GHz, shift setup at FF, 1.6 ps
     - ``core1_req_valid`` to ``u_request_queue_1.state[7]``
     - +4.7057 ns
     - +4.7235 ns
   * - 
     - ``core0_req_valid`` to ``u_request_queue_0.state[7]``
     - +4.7108 ns
     - +4.7073 ns
   * - 1.2 GHz, hold at SS, 0.5 ps
     - ``l2_fill_data[153]`` to ``u_fill_path.g_slot_data[0].data[153]``
     - +9.8 ps
     - +27.9 ps
   * - 
     - ``core3_req_wave[5]`` to ``u_request_queue_3.g_payload[2].entry_wave[5]``
     - +47.5 ps
     - +10.3 ps
   * - 1.2 GHz, hold at TT, 0.6 ps
     - ``spare_41_flop_0`` to ``u_request_queue_1.g_payload[0].entry_line[37]`` (SI)
     - +7.7 ps
     - +8.9 ps
   * - 
     - ``u_return_path_3.stage_offset[2]`` to ``u_return_path_2.ret_data[174]`` (SI)
     - +11.9 ps
     - +8.4 ps

In every case the worst path of one layout is another path in the other, and the clocks of each pair arrive within
7 ps of each other, from the same tree wired another way. The causes lie in the repair stages, not at the straps:

- 1.1 GHz, hold at FF. Without the work the hold repair put an HB1 on the fill-path write to ``wd_in[34]``. With
  it the ECO stage read 5.2 ps there, above its 5 ps margin, and left the INVx3 driving 21.6 fF into the macro
  pin, and sign-off reads 4.3 ps. The margin holds to within 0.1 ps on flops (``runs/correlation.rst``) but not on
  this macro pin with its long wire.
- 1.1 GHz, shift setup at FF. The core 1 input path's logic takes 228.8 ps with the work and 208.4 ps without it,
  sized down by the power recovery, which gives back slack above 30 ps path by path (``runs/power_recovery.rst``).
  The path lies in request queue 1 on the west edge, far from every strap.
- 1.2 GHz, hold at SS. The L2 fill input's buffer is a BUFx3 SLVT with the work and a BUFx2 LVT without it, sized
  up by the ECO stage's setup round on this input, which is also the grade's worst setup path. Hold above the
  5 ps margin is left as the repairs give it.
- 1.2 GHz, hold at TT. Both are scan links. On the spare flop's link the launch clock arrives 3.6 ps earlier and
  the capture clock 2.4 ps earlier with the work. Hold is repaired at SS and FF and not at TT, and at FF this link
  ends at +5.4 ps, at the margin.

On 172b313's flow the same comparison had found setup at SS 1.6 and 8.1 ps lower, hold at FF 0.5 ps lower in both
grades, and in the 1.2 GHz grade hold at SS 3.8 ps and shift setup up to 5.9 ps lower. On f32e834's it found setup
at SS 1.4 ps and shift setup at FF 4.4 ps lower in the 1.1 GHz grade, and hold at FF 0.04 ps lower in the 1.2 GHz
grade.

Clean checkout of the first candidate
-------------------------------------

Both sign-off commands ran from a clean clone of commit 172b313 into an empty build folder, the
1.2 GHz grade started 20 minutes after the 1.1 GHz grade, and a CI run (``bash .ci/run`` in another clean clone with
an empty HOME) beside them passed (``ci: 11 passed, 0 failed``, 12.4 minutes). The later commits add records,
documents and a fix of the ECO stage's mapping, which neither sign-off command runs.

- ``make signoff`` (1.1 GHz, 66.7 minutes): the final DEF and netlist are byte for byte those of the working build
  above, the sign-off run gave ``SIGNOFF PASS algedi_sdc: 29 passed``, the record check included, and every project
  check passed: the scan flush through all 16 chains, the Vt mix (0.8%), utilization (52.4% on the placed layout),
  the M7 reservation, the macro power, the IR maps, the spare check, the four-state reset check, all 11 testbench
  runs in four states on the RTL and on the final netlist, the bump offset, the views with 5 models of 3,606 arcs
  each and none optimistic, the two-copy top (setup +38.1 ps and hold +14.1 ps at SS, hold +4.6 ps at FF), the
  power table, the bad cases, the abstract against the GDS and the pins against release 1.4.
- ``make signoff-1200`` (63.7 minutes): the final DEF is byte for byte that of the working build, the sign-off run
  gave ``SIGNOFF PASS algedi_sdc_1200: 29 passed``, the record check included, and every project check passed, the
  same list at 833 ps: Vt mix 5.3%, utilization 52.5% on the placed layout, the spare check, all 11 testbench runs in
  four states on the final netlist at 833 ps, 5 models of 3,606 arcs with none optimistic, the two-copy top at
  833 ps (setup +33.8 ps and hold +8.3 ps at SS, hold +4.7 ps at FF), and the pins against release 1.4.

Setup floor, commit f32e834
---------------------------

Commit f32e834 sets the floor: 80 ps at 909 ps and 65 ps at 833 ps on the wave counters, the arbiter, the miss
table and the register block, with the cause and the two rounds in ``runs/control_floor.rst``. Only the ECO stage on
the routed database and the final stage change, so placement, tree, global route and the spares are those of
172b313, and the overflow figures stand.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, 172b313
     - 1.1 GHz, release 1.6
     - 1.2 GHz, 172b313
     - 1.2 GHz, release 1.6
   * - setup at SS, TT, FF (func), ps
     - +28.6, +152.4, +210.4
     - +27.9, +150.5, +209.5
     - +24.9, +126.7, +168.1
     - +25.4, +126.3, +167.4
   * - setup at SS, TT, FF (shift), ns
     - +4.492, +4.631, +4.704
     - +4.509, +4.636, +4.703
     - +4.562, +4.679, +4.739
     - +4.552, +4.677, +4.735
   * - hold at SS, TT, FF (both modes), ps
     - +12.6, +10.0, +4.3
     - +9.2, +9.9, +5.1
     - +9.0, +9.2, +5.2
     - +11.1, +9.3, +5.2
   * - worst end of the floored groups at SS, ps
     - +28.6
     - +84.9
     - +24.9
     - +65.7
   * - SLVT share
     - 0.8%
     - 1.9%
     - 5.3%
     - 7.1%
   * - cells placed, cell area
     - 63,858, 9,480 um2
     - 63,843, 9,481 um2
     - 65,045, 9,550 um2
     - 65,046, 9,558 um2
   * - power at the power virus, of it leakage
     - 58.03, 1.38 mW
     - 58.04, 1.38 mW
     - 62.24, 1.40 mW
     - 62.28, 1.41 mW
   * - IR drop, bumps centred (VDD, VSS)
     - 1.10%, 0.88%
     - 1.10%, 0.88%
     - 1.00%, 0.99%
     - 1.00%, 0.99%
   * - IR drop at 1.25 times, bumps at the largest offset (VDD, VSS)
     - 1.46%, 1.22%
     - 1.46%, 1.22%
     - 1.35%, 1.37%
     - 1.35%, 1.37%

Setup at SS moves by -0.7 and +0.5 ps, since the worst paths of both grades lie outside the floored groups, in the
request queue and the return path. The repair's extra work on the groups moves hold at SS by -3.4 and +2.1 ps,
within the spread of layouts of one netlist, and the ECO stage ends hold at FF at its 5 ps margin in both. The SLVT
share rises by 1.1 and 1.8 points and power by 0.02 and 0.04 mW, the floor's cost. IR drop is unchanged to the
hundredth.

Both sign-off commands ran from a clean clone of f32e834 into an empty build folder, side by side. The 1.1 GHz
grade's first sign-off run was killed by the kernel for want of memory, 200 s in, while ECO runs of the working
build ran beside it; ``make signoff`` then ran again in the same clone, on the layout that the first had built,
beside the other grade's project checks and, later, the sign-off runs of the layouts without the hot-spot work.

- ``make signoff`` (1.1 GHz, 11 minutes to the killed run, then 55 minutes): the final DEF is byte for byte that of
  the working build, the sign-off run gave ``SIGNOFF PASS algedi_sdc: 29 passed``, the record check included, and
  every project check passed: the scan flush through all 16 chains, the Vt mix (1.9%), utilization (52.4% on the
  placed layout), the M7 reservation, the macro power, the IR maps, the spare check (19.8 um), the four-state reset
  check, all 11 testbench runs in four states on the RTL and on the final netlist, the bump offset, the views with 5
  models of 3,606 arcs each and none optimistic, the two-copy top (setup +39.9 ps and hold +14.2 ps at SS, hold +4.2
  ps at FF), the power table, the bad cases, the abstract against the GDS and the pins against release 1.4.
- ``make signoff-1200`` (62 minutes): the final DEF is byte for byte that of the working build, the sign-off run gave
  ``SIGNOFF PASS algedi_sdc_1200: 29 passed``, the record check included, and every project check passed, the same
  list at 833 ps: Vt mix 7.1%, utilization 52.5% on the placed layout, the spare check (19.7 um), all 11 testbench
  runs in four states on the final netlist at 833 ps, 5 models of 3,606 arcs with none optimistic, the two-copy top
  at 833 ps (setup +24.5 ps and hold +10.3 ps at SS, hold +5.0 ps at FF), and the pins against release 1.4.
- ``bash .ci/run`` in another clean clone with an empty HOME: ``ci: 11 passed, 0 failed`` in 10.0 minutes.

``runs/signoff.csv`` took the new slack and power of both grades from ``signoff run ... --only slack,power --record``
on the working build; its cell area and wire length are still 172b313's, within the record check's 2%.

Release commit
--------------

Commit 01c69d7 copies the first M5 strap of bank channel 0 and of the band east of tag macro 1 half a pitch west,
where the grid's own strap stands over a macro's keep-out with no via to the rails (``runs/ir_share.rst``).
The placement, the spares and the tree (877 and 16 buffers in the 1.1 GHz grade) are f32e834's, and the layout
runs again from the tree's hot-spot step. Commit 026ace1 takes both grades' figures into ``runs/signoff.csv`` from
full ``--record`` runs on the working build, SIGNOFF PASS with 28 checks each.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, f32e834
     - 1.1 GHz, release 1.6
     - 1.2 GHz, f32e834
     - 1.2 GHz, release 1.6
   * - setup at SS, TT, FF (func), ps
     - +27.9, +150.5, +209.5
     - +42.8, +154.4, +211.2
     - +25.4, +126.3, +167.4
     - +34.9, +120.1, +165.1
   * - setup at SS, TT, FF (shift), ns
     - +4.509, +4.636, +4.703
     - +4.494, +4.635, +4.706
     - +4.552, +4.677, +4.735
     - +4.566, +4.678, +4.736
   * - hold at SS, TT, FF (both modes), ps
     - +9.2, +9.9, +5.1
     - +14.6, +9.1, +4.3
     - +11.1, +9.3, +5.2
     - +9.8, +7.7, +5.4
   * - SLVT share
     - 1.9%
     - 4.3%
     - 7.1%
     - 7.7%
   * - utilization of the placed layout (``make check-utilization``)
     - 52.4%
     - 52.4%
     - 52.5%
     - 52.5%
   * - cells placed, cell area
     - 63,843, 9,481 um2
     - 64,474, 9,540 um2
     - 65,046, 9,558 um2
     - 64,854, 9,550 um2
   * - power at the power virus
     - 58.04 mW
     - 58.18 mW
     - 62.28 mW
     - 62.28 mW
   * - IR drop, bumps centred (VDD, VSS)
     - 1.10%, 0.88%
     - 0.83%, 0.84%
     - 1.00%, 0.99%
     - 0.80%, 0.98%
   * - IR drop at 1.25 times, bumps at the largest offset (VDD, VSS)
     - 1.46%, 1.22%
     - 1.12%, 1.17%
     - 1.35%, 1.37%
     - 1.14%, 1.35%
   * - global route, tracks over the derated capacity
     - 243
     - 270
     - 159
     - 209

The IR drop falls on both rails of both grades, and both grades are within their parts at the largest offset.
The other changes come from the repair stages on the new straps. In the 1.1 GHz grade the ECO stage's setup round
on the floored control groups ended with buffering (456 buffers, 690 cells to SLVT) where f32e834 needed 17
resizes, which adds 631 cells, 2.4 points of SLVT and 0.14 mW. Setup at SS rises in both grades because their
worst paths are now a tag macro read (1.1 GHz) and an L2 fill input (1.2 GHz) instead of paths that the power
recovery had sized down, and hold at FF of the 1.1 GHz grade ends at +4.3 ps on a macro pin, as the hot-spot
comparison above explains. The 1.2 GHz grade's cells, area and power stay within 0.3%.

Both sign-off commands ran from a clean clone of 026ace1 into an empty build folder, the 1.2 GHz grade started 12
minutes after the 1.1 GHz grade, and a CI run in a third clean clone beside them.

- ``make signoff`` (1.1 GHz, 63 minutes): the final DEF and netlist are byte for byte those of the working build,
  the sign-off run gave ``SIGNOFF PASS algedi_sdc: 29 passed``, the record check included, and every project check
  passed: the scan flush through all 16 chains, the Vt mix (4.3% of 64,474 cells), utilization (52.4% on the placed
  layout), the M7 reservation, the macro power, the IR maps, the spare check (19.8 um), the four-state reset check,
  all 11 testbench runs in four states on the RTL and on the final netlist, the bump offset, the views with 5
  models of 3,606 arcs each and none optimistic, the two-copy top (setup +42.6 ps and hold +15.9 ps at SS, hold
  +5.3 ps at FF), the power table, the bad cases, the abstract against the GDS and the pins against release 1.4.
- ``make signoff-1200`` (61 minutes): the final DEF is byte for byte that of the working build, the sign-off
  run gave ``SIGNOFF PASS algedi_sdc_1200: 29 passed``, the record check included, and every project check passed,
  the same list at 833 ps: Vt mix 7.7% of 64,854 cells, utilization 52.5% on the placed layout, the spare check
  (19.7 um), all 11 testbench runs in four states on the final netlist at 833 ps, 5 models of 3,606 arcs with none
  optimistic, the two-copy top at 833 ps (setup +34.7 ps and hold +9.1 ps at SS, hold +5.1 ps at FF), and the pins
  against release 1.4.
- ``bash .ci/run`` in another clean clone with an empty HOME: ``ci: 11 passed, 0 failed`` in 11.5 minutes.

.. code-block:: text

   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9540.2 wire_length_um=8.3925e+05 power_mw=58.184 period_ns=0.909 setup_slack_ns=0.042787 hold_slack_ns=0.004321
   SIGNOFF PASS algedi_sdc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9550.3 wire_length_um=8.252e+05 power_mw=62.277 period_ns=0.833 setup_slack_ns=0.034892 hold_slack_ns=0.005367

Views at 7d4161e
----------------

Commit 7d4161e measures the models' margins with the constraints' BUFx2 on the clock ports, where 026ace1
measured them with the clocks undriven and left the two-copy top's setup at FF 0.5 ps better than the netlists
read in the 1.1 GHz grade. It also times the two-copy top flat from both copies' netlists and parasitics and holds
the models' top to it (``make top-two-copies-flat``, runs/views.rst). No layout script changed, so both sign-off
commands were run again from a clean clone of 7d4161e into an empty build folder, the 1.2 GHz grade started 8
minutes after the 1.1 GHz grade.

- ``make signoff`` (1.1 GHz, 60 minutes): the final DEF is byte for byte that of the clean checkout of 026ace1,
  the sign-off run gave ``SIGNOFF PASS algedi_sdc: 29 passed`` with the same figures, and every project check
  passed, the new ones included: 5 models of 3,606 arcs each and none optimistic, the models' top (setup +42.3 ps
  and hold +16.6 ps at SS, hold +5.9 ps at FF) and the flat top (setup +42.81 ps and hold +17.20 ps at the ports
  at SS, hold +6.59 ps at the ports and +4.32 ps inside each copy at FF), with the models no better than the
  netlists on any figure, and the flat check's bad case.
- ``make signoff-1200`` (60 minutes): the final DEF is byte for byte that of 026ace1's clean checkout, the
  sign-off run gave ``SIGNOFF PASS algedi_sdc_1200: 29 passed`` with the same figures, and every project check
  passed: the models' top (setup +34.7 ps and hold +9.2 ps at SS, hold +5.7 ps at FF) and the flat top (+34.89
  and +9.79 ps at SS, hold +5.88 ps at the ports and +5.37 ps inside each copy at FF).
- ``bash .ci/run`` in another clean clone, at be947de, which adds the flat top to an ECO's views, with an empty
  HOME: ``ci: 11 passed, 0 failed`` in 8 minutes.

.. code-block:: text

   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9540.2 wire_length_um=8.3925e+05 power_mw=58.184 period_ns=0.909 setup_slack_ns=0.042787 hold_slack_ns=0.004321
   two copies flat: pass, 4 modes and corners
   SIGNOFF PASS algedi_sdc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=9550.3 wire_length_um=8.252e+05 power_mw=62.277 period_ns=0.833 setup_slack_ns=0.034892 hold_slack_ns=0.005367
   two copies flat: pass, 4 modes and corners

In the same clean clone the ECO stage then ran the test change on both grades' release layouts, one grade after
the other (``runs/eco_qualification.rst``). Both ECO sign-off runs passed their 10 checks, at +42.8 ps of setup at
SS and +4.3 ps of hold at FF in the 1.1 GHz grade and +33.3 and +5.0 ps in the 1.2 GHz grade, and the views, the
flat two-copy top, the frozen check's bad case and the stage's own bad cases passed in both. The 1.2 GHz grade's
ECO no longer leaves a spare out.

At 264a9ca ``bash .ci/run`` ran in a clean clone from a shell whose environment held only ``PATH`` and an empty
``HOME``, and stopped at its first step: the system's Python refuses ``pip install`` into its own environment.
With matplotlib taken from apt (1ad995d) it stopped at synthesis, which found no libraries without the flow's
install path in the environment. With that path's default in the make include (55c9659) the same run passed
(``ci: 11 passed, 0 failed``, 8 minutes), and so did a run from the usual environment with an empty ``HOME``
(9.5 minutes). No layout or sign-off input changed.

What failed or went unchecked
-----------------------------

- The strict hot-spot comparison of both grades, as above: 0.7 ps of hold and 1.6 ps of shift setup at FF in the
  1.1 GHz grade, 0.5 ps of hold at SS and 0.6 ps at TT in the 1.2 GHz grade (``signoff/pending``).
- The 1.1 GHz grade's hold at FF, +4.3 ps, is below the ECO stage's 5 ps aim, on a fill-path write into a bank
  macro where the stage read 5.2 ps. ``make timer-correlation`` traced the difference to the two timers' delay
  calculation on that macro's clock buffer net, with the same libraries, parasitics and corner in both
  (``runs/correlation.rst``). Elsewhere the stage's timer reads at most 0.17 ps more than sign-off's, and up to
  8.5 ps less.
- The first layouts of release 1.6 (172b313, then f32e834) were signed off in both grades and replaced, as
  described above. In 172b313's and f32e834's clean-checkout runs the 1.1 GHz grade's first full sign-off run was
  killed by the kernel for want of memory while other runs went beside it, and was run again on the same layout.
  At 01c69d7 the 1.2 GHz grade's first ``--record`` run on the working build was killed the same way beside two
  ``make ir-offset`` runs, and ran again.
- The layouts without the hot-spot work are f32e834's, since the release's only layout change is in the script
  that ``IR_HOTSPOTS=0`` leaves out. They were not laid out again at 026ace1.
- The views of 026ace1's clean checkout held models 0.5 ps optimistic on the two-copy top's setup at FF in the
  1.1 GHz grade, which the flat top found and 7d4161e removed (``runs/views.rst``). The flat top has no wire, tree
  or grid of its own, so each scan link joins its two port nets at one node, and it runs at SS and FF only, as the
  models' top does. The ECO qualification ran again in the clean checkout of 7d4161e, on both grades, and passed
  its sign-off runs, views and bad cases (``runs/eco_qualification.rst``).
- The floor's groups are the plan's four and the register block. The layouts with the 45 ps floor in the 1.1 GHz
  grade were checked with slack, electrical and power only, and replaced (``runs/control_floor.rst``).
