IR hot-spot work
================

The hot-spot work of the specification adds local straps and vias to the grid fixed at floorplan and
spreads the clock buffers that gather at the banks. Both are scripted stages that find their objects by
query. Since commit 534814b they run right after the clock tree, in ``flow/cts_post.tcl``, and they are
on by default (``IR_HOTSPOTS = 1``). ``make finish IR_HOTSPOTS=0`` builds the same flow without them.

- ``flow/ir_hotspots.tcl`` copies every M5 strap pair half a pitch over (2.7 um) inside the four bank
  channels and in the band of cells beside and between the tag macros, with the via stacks down to the
  rails and up to the M6 straps. The M7 landings, M6, M8 and M9 stay as they are. That is 42 straps and
  about 12,900 vias on each net in 7 regions. M5 runs vertically, so no strap takes a track of the
  horizontal crossing bus. A horizontal M4 run that crosses one strap already meets the via pads at every
  rail, so the copies block no further M4 track along it. They take about 5% of M5 in those regions.
- ``flow/clock_spread.tcl`` spreads the clock buffers of the four bank channels (109, with the macros' own
  clock buffers) over the rail runs between those straps. Two buffers in neighbouring rows within 2.7 um of each
  other draw their current through one run of the M1 and M2 rails. Each buffer that shares a run with a buffer
  kept before it moves by an even number of rows to the nearest row where it shares none, and only these buffers
  are legalized. Since commit e667066, 14 buffers move, and those sharing a run fall from 11 to 3 (the step's own
  log line). Until then the step gave each buffer 4 sites of padding and legalized with every cell free.

Layouts and runs
----------------

All layouts are built by make with 8 threads. IR is sign-off's static drop with the bumps' M9 pins as
sources, at the power-virus power measured on each layout's own final netlist. The 1.25 times figures are
scaled, since the drop is linear in the power.

- Before: the release 1.0 layout (commit 701af93, without the hot-spot stages), whole sign-off run
  (runs/release_1.0.rst, runs/closure.rst).
- Same flow without the work: ``IR_HOTSPOTS=0``, which leaves out both stages, so commits 534814b and e667066
  build the same layout. ``signoff run --only slack,electrical,power,ir,routing``. DRC was not run on it.
- After: commit e667066 as committed, whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - before (701af93)
     - same flow, no work
     - after (e667066)
   * - worst VDD drop at the power-virus power
     - 1.075% (7.53 mV), clock buffer of bank 0's west macro
     - 1.09% (7.62 mV)
     - 1.03% (7.19 mV), clock buffer of tag macro 1
   * - worst VSS drop at the power-virus power
     - 1.443% (10.10 mV), clock buffer of tag macro 0
     - 1.49% (10.4 mV)
     - 1.01% (7.04 mV), cells beside tag macro 1
   * - worst drop at 1.25 times, VDD and VSS (limit 3%)
     - 1.34% and 1.80%
     - 1.36% and 1.86%
     - 1.28% and 1.26%
   * - power-virus power
     - 62.6 mW
     - 62.75 mW
     - 62.84 mW
   * - setup WNS, func, SS / TT / FF
     - +65.2 / +193.6 / +234.3 ps
     - +113.5 / +197.0 / +237.0 ps
     - +120.4 / +198.0 / +237.9 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +22.2 / +10.9 / +5.2 ps
     - +27.4 / +13.2 / +7.5 ps
     - +16.7 / +11.9 / +7.7 ps
   * - worst slew, SS (limit 0.32 ns)
     - 0.296 ns
     - 0.281 ns
     - 0.225 ns
   * - router violations; sign-off routing check
     - 0; pass
     - 0; pass
     - 0; pass
   * - DRC
     - pass
     - not run
     - pass
   * - clock buffers in the channels 0 to 3; sharing a rail run
     - 17, 39, 20, 25; not counted
     - 19, 41, 22, 27; 11
     - 19, 41, 22, 27; 3
   * - M7 reservation, M6 and M7 of the bank row
     - pass
     - pass
     - pass; the work adds no M6 or M7 shape

.. list-table:: Maps (``scripts/render_ir_map.py`` from each run's voltage files)
   :header-rows: 1

   * - rail
     - before
     - after
   * - VDD
     - ``pictures/ir_before_VDD_hotspots.png``
     - ``pictures/ir_after_VDD_hotspots.png``
   * - VSS
     - ``pictures/ir_before_VSS_hotspots.png``
     - ``pictures/ir_after_VSS_hotspots.png``

The ten worst regions before the work are the ends of the four bank channels where they meet the tag
band and the south strip (the macros' own clock buffers and the banks' output registers), the north edge
beside each tag macro (the tag macros' clock buffers and the tag pipelines), and the south strip under
channels 1 and 2. After the work the worst VSS drop falls by a third, where the tag band's rails met the
fewest straps, and the worst VDD point moves from bank 0's macro clock buffer to tag macro 1's.

Against the release 1.0 layout every setup figure and the hold figures at TT and FF are better. Hold at
SS is 5.5 ps lower (+16.7 against +22.2 ps), on the input ``l2_fill_data[156]`` into fill slot 2, whose gated
clock arrives 44 ps after the register that the port budgets count from. Hold binds at FF, where it rose
from +5.2 to +7.7 ps.

Timing against the flow without the work
----------------------------------------

Release 1.1 (commit 534814b) read 7.1 ps less setup at SS and 8.5 ps less hold at SS than the same flow
without the work. Five layouts of one netlist and flow, differing only in the hot-spot stages, show where
that came from. Each was timed by sign-off (``--only slack,electrical,power,ir,routing``, or the whole run).

.. list-table::
   :header-rows: 1

   * - layout
     - buffers and hold buffers of the repair after the tree
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - drop VDD / VSS
   * - no hot-spot stages (``IR_HOTSPOTS=0``)
     - 795, 2,845
     - +113.5 / +197.0 / +237.0
     - +27.4 / +13.2 / +7.5
     - 1.09% / 1.49%
   * - straps only (534814b, ``IR_CLOCK_PADDING=0``)
     - 795, 2,843
     - +126.3 / +206.7 / +245.3
     - +18.6 / +9.9 / +5.3
     - 1.03% / 0.96%
   * - straps, padding with every cell free (534814b, release 1.1)
     - 763, 2,777
     - +106.4 / +190.8 / +235.2
     - +18.9 / +15.4 / +10.3
     - 1.02% / 0.98%
   * - straps, padding with the other cells held (a trial script, not committed)
     - 835, 2,867
     - +118.7 / +195.1 / +236.2
     - +22.3 / +13.3 / +7.5
     - 1.02% / 0.95%
   * - straps, buffers spread over rail runs (e667066)
     - 755, 2,860
     - +120.4 / +198.0 / +237.9
     - +16.7 / +11.9 / +7.7
     - 1.03% / 1.01%

The straps cost no timing. They go in after the tree and before the repair, which estimates wires from the
placement, so with the straps alone the repair added the same buffers as without them (two hold buffers
fewer), and setup came out 12.8 ps higher after routing around them. The padding step did change the repair's input. It legalized with
every cell free, and the buffers that it padded moved by 0.43 um at most while cells around them moved
instead. The repair then took another course, with 32 fewer buffers and 68 fewer hold buffers, and ended
7 ps lower at SS. Holding the other cells fixed made the buffers move (79 of 109, up to 2.4 um), but
padding alone only packed them closer, since each jumped to the next free gap: buffers with another clock
buffer within 2 um rose from 31 to 45. The step therefore now spreads by rule, and moves only the buffers
that it spreads.

The layouts spread by about 20 ps of setup at SS and 10 ps of hold at SS for no cause in the design. The
repair after the tree is worked to 80 ps of setup and 5 ps of hold, so any change to its input gives another
set of buffers above those margins. Hold at SS is the clearest case. Across the 19,600 hold endpoints within
300 ps, the mean hold at SS is 61.7 ps with the rail-run spreading and 61.8 ps without the work, and over
the 2,044 fill-slot inputs 52.4 against 52.6 ps. The lower worst figure comes from 3 endpoints under 20 ps
(none without the work), all L2 fill inputs into the late gated clock of the fill slots, where the hold
buffers sized for FF leave the least at SS.

The spreading does not lower the drop. In the layout with straps only, the channels draw 0.23 to 0.84 uW/um2 against 0.60 uW/um2 for the
cells of the whole die, and the 109 buffers draw 1.1 mW of about 63 mW, so the hot spots are where the
tag macros' current meets the tag band's rails, and the straps are what clears them. Every layout with
straps lies within 1.02% to 1.03% on VDD and 0.95% to 1.01% on VSS.

The first attempt and its cost
------------------------------

The first attempt (commit 988a624) put the straps in at the end of the grid step, before placement, and
the setup repair worked only to zero slack. It took the worst VSS drop to 1.19% but left setup at
+33.1 ps at SS, 32 ps under the release, so the release left it out. Three causes were found on that
layout and its stages' logs.

1. The tree builder, run over the new straps, switched to its deep-tree mode (``The tree is deep ...``
   in the tree step's log) and built 815 buffers on ``core_clk`` instead of 594, and 44 on ``reg_clk``
   instead of 15, and gave its latency at SS as 326 to 339 ps instead of 294 to 315 ps. The placed cells
   were nearly the same (the fill slots and the request queues spread over the same area to within
   1 um). With the later tree, the hold repair after it added
   4,478 hold buffers instead of 2,836, 519 of them on the D pins of the fill slots instead of 32. The
   straps are a local addition to the grid, so they now go in once the tree stands. The tree is then the
   same as without them (594 buffers), and the repair adds 2,777 hold buffers.

2. The hold delay landed on port nets whose other loads are setup-critical. The worst path of the first
   attempt ran from ``core2_req_wave[1]`` through three hold buffers between the port and its input
   buffer, which also feeds a wave counter of return path 2, and the next from ``l2_fill_data[248]``
   through eight hold buffers into fill slot 0. Sign-off gave that fill path +97 ps of hold at FF,
   while its setup was +33 ps: the repair's order had left far more delay there than the slot needed.
   The repair had worked setup to zero slack only, so nothing kept such paths apart from the worst.
   ``SETUP_SLACK_MARGIN = 80`` now makes every repair work setup up to 80 ps. With that alone, the
   first attempt's layout rose from +33 to +92 ps at SS (the ECO stage's reading, within 2 ps of
   sign-off's on these layouts).

3. The ECO stage ran a round only on hold below zero, so a routed hold of +1.3 ps at FF went out as it
   was. A round now runs on hold under the ECO's own margin of 5 ps, which took it to +10.3 ps.

.. list-table:: Layouts with the hot-spot stages on, sign-off timing in func mode
   :header-rows: 1

   * - layout
     - setup SS
     - hold SS
     - hold FF
   * - 988a624, straps before placement, setup repaired to 0
     - +33.1 ps
     - +29.6 ps
     - +9.7 ps
   * - straps before placement, setup repaired to 80 ps (flow's own reading)
     - +91.6 ps
     - +29.7 ps
     - +9.4 ps
   * - 534814b, straps after the tree, setup to 80 ps, ECO hold trigger at its margin
     - +106.4 ps
     - +18.9 ps
     - +10.3 ps

On the flow of commit b8c6493
-----------------------------

The comparison was made again on the flow and netlist of the recovered layout (runs/power_recovery.rst). Before
is trial e7, ``make finish IR_HOTSPOTS=0`` of the same commit, timed with ``signoff run --only
slack,electrical,power,ir`` and checked with ``--only drc,antenna``. After is the layout of commit b8c6493 as
committed, whole sign-off run. The maps before and after are ``runs/pictures/ir_before_*_hotspots.png`` and
``ir_after_*_hotspots.png``, rendered from those two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``IR_HOTSPOTS=0``)
     - after (b8c6493)
     - after less before
   * - worst VDD drop at the power-virus power
     - 1.11% (7.79 mV)
     - 1.02% (7.17 mV)
     - -0.09 points
   * - worst VSS drop at the power-virus power
     - 1.32% (9.25 mV)
     - 0.92% (6.43 mV)
     - -0.40 points
   * - power-virus power
     - 57.18 mW
     - 57.20 mW
     -
   * - setup, func, SS / TT / FF (ps)
     - +26.8 / +150.3 / +208.1
     - +33.1 / +142.3 / +201.3
     - +6.3 / -8.0 / -6.8
   * - hold, func, SS / TT / FF (ps)
     - +14.8 / +10.3 / +5.2
     - +15.5 / +10.6 / +5.1
     - +0.7 / +0.3 / -0.1
   * - setup, shift, SS / TT / FF (ns)
     - +4.4874 / +4.6296 / +4.7057
     - +4.4866 / +4.6279 / +4.7055
     - -0.8 / -1.7 / -0.2 ps
   * - hold, shift
     - as func
     - as func
     - as func
   * - DRC
     - pass, no violation
     - pass, no violation
     -

Hold at SS, which release 1.2 lost after the work on three L2 fill inputs into the late gated clock of fill slot
2, is now 0.7 ps higher after it. Release 1.2's hold repair kept slack in hand at ends that already met its margin,
and how much it kept varied between layouts of one netlist, by up to 10 ps at SS on the fill inputs whose gated
clock arrived late. The repair now pads only the ends that miss its margin (``flow/repair.tcl``), and in both
layouts the worst hold sits at the ECO stage's 5 ps margin at FF and near 15 ps at SS. The setup that the ECO stage works to, at SS, is 6.3 ps better after the work.

The strict reading, every figure no worse, still fails. Setup at TT and FF is 8.0 and 6.8 ps lower after the work,
shift setup 0.2 to 1.7 ps lower, and hold at FF 0.1 ps lower. No stage works to the setup of TT and FF, which lies
over 140 ps above its limit: the ECO stage gives back the slack at SS above 30 ps, and the cells it sizes down move
TT and FF by a few ps either way. The 0.1 ps at FF lies within how closely the ECO stage meets its hold margin.
This stands as an open item in ``signoff/pending``.

What remains
------------

The worst VDD point is a macro's own clock buffer, a copy of the register leaf's BUFx12f that drives one
macro pin. Its cell draws 20 uW, of which a BUFx4 would save about 4 uW; a smaller copy was not tried,
since the drop there comes from the region. Hold at SS is 5.5 ps below release 1.0's, for the reason above.
