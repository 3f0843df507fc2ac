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
