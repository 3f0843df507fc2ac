Correlation of the ECO stage with sign-off
==========================================

After the first full pass the ECO stage read hold about 15 ps better and slew about 10% lower than
sign-off (runs/signoff_1b92e82.rst), so its margins of 15 ps and 30% were set by trial and still
missed by a few ps. Three causes were found by timing one routed database both ways.

1. The router tool's extraction hands nothing to its timer: it says so itself, and the timer gets
   extracted nets only through ``write_spef`` and ``read_spef``. The stage extracted after each round
   but timed on the global-route estimates, 70 ps optimistic on setup and 39 ps pessimistic on hold
   on layout A below.
2. Read through a SPEF, the router tool's own extraction gives about 5% more wire capacitance than
   the open extractor that sign-off runs, with the same rules file: 19 ps pessimistic on the worst
   setup path of layout A, the same path in both.
3. The functional constraints hold ``scan_en`` and ``test_mode`` at 0, and the timer then gives their
   nets no slew. Sign-off checks the slew limit on them in both modes, so the eight pins of the
   ``scan_en`` tree over the limit on layout A were never seen by the stage.

The stage now writes a DEF each round, extracts it with ``flow/extract.tcl`` in the open tool
(sign-off's rules and via resistances), reads the SPEF for each corner, sources the constraints again
on the extracted tree so that the port budgets follow it, and reads the SPEF once more for the loads
that the constraints set. Slew and capacitance are counted and repaired with the two test inputs let
free, and the constraints then hold them again.

Layout A is the first routed layout at the outline (layout 3 of runs/floorplan_outline.rst, routed
with the ECO stage of commit cc61729). Each flow reading below is the ECO stage's first timing of that
routed database, before any repair. Sign-off is ``signoff run --only slack,electrical`` on the same
layout.

.. list-table:: Layout A, func mode
   :header-rows: 1

   * - reading
     - setup, SS (ps)
     - hold, FF (ps)
     - slew over the limit, SS
   * - ECO stage of commit cc61729 (global-route estimates)
     - +103.1
     - -31.6
     - none seen
   * - the router tool's extraction through a SPEF
     - +13.8
     - +7.9
     - 2 pins, none of ``scan_en``
   * - the open extractor through a SPEF
     - +32.1
     - +7.2
     - none seen
   * - the same, test inputs free for the limits
     - +32.1
     - +7.2
     - 8 pins
   * - sign-off
     - +33.0
     - +7.2
     - 8 pins, worst 0.4258 ns on the ``scan_en`` tree

Layout B is the final layout of runs/closure.rst. The ECO stage found nothing to repair there, so its
reading and sign-off's are of the same database.

.. list-table:: Layout B, func mode
   :header-rows: 1

   * - figure
     - ECO stage
     - sign-off
     - difference (ps)
   * - setup, SS
     - +72.9 ps
     - +73.3 ps
     - -0.4
   * - hold, SS
     - +22.3 ps
     - +20.6 ps
     - +1.7
   * - setup, FF
     - +237.7 ps
     - +237.2 ps
     - +0.5
   * - hold, FF
     - +5.2 ps
     - +5.3 ps
     - -0.1
   * - worst slew, SS
     - 0.2967 ns
     - 0.2963 ns
     - +0.4
   * - worst slew, FF
     - 0.1886 ns
     - 0.1886 ns
     - 0
   * - worst capacitance, SS
     - 2.9 fF
     - 2.907 fF
     -

The flow times only func at SS and FF. Sign-off's shift mode has the same hold paths, and its TT
corner held +10.8 ps of hold and +195 ps of setup on layout B.

Margins
-------

The largest difference left is 1.7 ps of hold at SS, on a core port path, where the stage is the
more hopeful. At FF, where hold binds, the two agree within 0.1 ps, and slews agree within 0.5 ps.
The ECO stage now aims at 5 ps of hold (``ECO_HOLD_MARGIN``), the same as the earlier stages, which
covers 1.7 ps with room, and at 10% under the slew and capacitance limits (``ECO_SLEW_MARGIN``), which
is twenty times the difference.

The hold gap at a bank macro in release 1.6
-------------------------------------------

Release 1.6's 1.1 GHz layout ends hold at FF at +4.3 ps in sign-off, on the fill-path write from
``u_fill_path.g_slot_data[2].data[162]`` into bank 3's high macro (``wd_in[34]``), where the ECO stage had read
5.2 ps and so left the path alone. ``make timer-correlation`` times every register's D and SI pin and every
SRAM input at one corner in both timers, on the final DEF with the parasitics and sequential-cell libraries of the
grade's sign-off run and only that corner's libraries loaded (``scripts/hold_ends.tcl``,
``scripts/compare_timers.py``). It ran on the final DEFs of 7d4161e with the parasitics of that commit's
clean-checkout sign-off runs, whose inputs name the same DEFs. Worst hold into each macro at FF (ps):

.. list-table::
   :header-rows: 1

   * - macro
     - 1.1 GHz, open timer
     - router tool's timer
     - 1.2 GHz, open timer
     - router tool's timer
   * - bank 0, low, high
     - 5.47, 9.34
     - 5.46, 9.30
     - 9.58, 15.12
     - 5.60, 9.04
   * - bank 1, low, high
     - 11.00, 11.04
     - 5.36, 6.52
     - 11.56, 9.38
     - 5.42, 9.26
   * - bank 2, low, high
     - 21.43, 12.10
     - 14.11, 7.31
     - 12.43, 12.27
     - 12.42, 6.10
   * - bank 3, low, high
     - 6.38, **4.32**
     - 6.08, **5.33**
     - 23.54, 11.40
     - 18.01, 5.55
   * - tag half 0, 1
     - 11.06, 9.70
     - 11.08, 9.74
     - 6.24, 11.08
     - 6.22, 10.27

Over the 11,708 registers of the 1.1 GHz grade the router tool's timer reads on average 0.02 ps less, at most
8.5 ps less (a request queue entry's ``entry_half``) and at most 0.17 ps more, and the 12 worst registers agree
within 0.08 ps. The 1.2 GHz grade gives the same picture (at most 9.4 ps less and 0.13 ps more). So the router
tool's timer is the more cautious one everywhere but at one net. On bank 3's high macro it reads the macro's clock
0.77 ps early: its ``BUFx4`` clock buffer, loaded with 25.3 fF through a wire of 0.33 fF, gives a slew of
40.8 ps where the open timer gives 42.5 ps, while the nine other macro buffers, with the same load, agree within
0.1 ps. With the capture clock early, hold reads 1.0 ps better. Libraries, parasitics and the loaded corners are
the same in both readings, so the difference lies in the two timers' delay calculation on that net. The open
timer's other delay calculators give the same 42.5 ps.

The ECO stage's 5 ps hold margin therefore covers the timers' difference on registers, by 0.17 ps to spare, but not
on this one macro clock net. The release's layouts are not changed for it. A later layout can give the stage's
hold repair 1 ps more margin on SRAM inputs, where the readings part.
