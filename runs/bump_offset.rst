Bump offset of abutted copies
=============================

The chip steps copies by 300.096 um in x, 1,563 periods of the M7 reservation, so the bumps drift 0.096 um against
each further copy's pads. In y the step is 200 um, four bump pitches, and nothing drifts. The worst case is all 24
copies in one row, 23 steps or 2.208 um, and a row of six gives 0.48 um. Which way the bumps move depends on the end
of the row where the top aligns its lattice, so both directions were checked. Both runs below are of the final
layout in ``build/final`` (DEF sha256 511f70921777...).

Landing
-------

``scripts/check_bump_offset.py`` reads the VDD and VSS pins on M9 and the M9 straps from the DEF, and fits the pins
to the 50 um lattice of 16 um pads. A bump moved by the offset must lie whole on the die, cover at least two whole
straps of its net among its pad's pins, and cover no pin of the other net.

.. code-block:: text

   $ make check-bump-offset
   die 274.752 by 171.720 um, 6 by 4 pads of 16 um on a 50 um lattice, south-west pad VDD at (12.376, 10.860) um, M9 straps 1.600 um wide
   offset (+0.000, +0.000) um: least landing 100.0% of its pins (VSS, column 5, row 0), every bump 2.860 um or more inside the die
   offset (+0.480, +0.000) um: least landing 88.5% of its pins (VDD, column 2, row 0), every bump 2.860 um or more inside the die
   offset (-0.480, +0.000) um: least landing 88.5% of its pins (VSS, column 5, row 0), every bump 2.860 um or more inside the die
   offset (+2.208, +0.000) um: least landing 76.4% of its pins (VDD, column 1, row 1), every bump 2.168 um or more inside the die
   offset (-2.208, +0.000) um: least landing 76.4% of its pins (VSS, column 5, row 0), every bump 2.168 um or more inside the die
   every bump lands whole on the die, on 2 whole straps of its net and on no pin of the other net for x offsets from -2.512 to +2.513 um
   bump offset: PASS

Each pad's pins are two whole straps of its net and one strap cut by the pad's edge, 0.988 um wide, at the west edge
of a VDD pad and the east edge of a VSS pad. A bump moved 2.208 um east leaves the cut strap of every VDD pad, and one
moved west leaves that of every VSS pad, so 76.4% of the pins stay under it. The second whole strap stays under the
bump up to 2.512 um, 0.30 um past the worst case, which is 26 steps. At 27 steps (2.592 um) the check fails on every
pad of the net that the bumps move away from:

.. code-block:: text

   FAIL: offset (+2.592, +0.000) um: the VSS bump of the pad at column 0, row 1 covers 1 whole M9 strap of VSS, fewer than 2

``tests/cases/bump_offset_edge/final.def`` holds two by two pads on a die cut 0.376 um short of its east pads, and
the check rejects it at every offset that does not move the bumps west:

.. code-block:: text

   $ make check-bump-offset-bad
   FAIL: offset (+0.000, +0.000) um: the VDD bump of the pad at column 1, row 1 reaches 0.376 um past the die
   FAIL: offset (+0.000, +0.000) um: the VSS bump of the pad at column 1, row 0 reaches 0.376 um past the die
   bump offset: FAIL

Static IR drop
--------------

``signoff/algedi_sdc_offset.toml`` includes the main configuration and feeds each rail only where its bumps land at
its worse direction: VDD with the bumps moved 2.208 um east, VSS with them moved 2.208 um west. Each landing, a pin
cut to the moved bump, gets a point every 1.6 um along its strap. Sign-off makes each point a 1.6 um square on the
strap, so the points cover the landings. A third run fed the rails the same way with the bumps in place, to
separate the offset from the change from pin shapes to points. Its configuration was written to ``build/offset``
only.

.. code-block:: text

   signoff run signoff/algedi_sdc.toml --only ir -j 2 --out build/offset/ir_base
   signoff run signoff/algedi_sdc_offset.toml --only ir -j 2 --out build/offset/ir
   signoff run build/offset/algedi_sdc_offset_zero.toml --only ir -j 2 --out build/offset/ir_zero

All three ran on the same DEF, at the power-virus power of 62.6 mW, and passed. The items of their reports:

.. code-block:: text

   ir_base  drop/VDD pass 1.0753 % (at most 2.4), 7.53 mV at u_data_bank_0.u_sram_lo.u_macro.clock_buffer (52.704, 118.53)
   ir_base  drop/VSS pass 1.4426 % (at most 2.4), 10.1 mV at u_tag_pipe_0.u_tag_sram.u_macro.clock_buffer (71.496, 167.94)
   ir       drop/VDD pass 1.1473 % (at most 2.4), 8.03 mV at u_data_bank_0.u_sram_lo.u_macro.clock_buffer (52.704, 118.53)
   ir       drop/VSS pass 1.5466 % (at most 2.4), 10.8 mV at u_tag_pipe_0.u_tag_sram.u_macro.clock_buffer (71.496, 167.94)
   ir_zero  drop/VDD pass 1.075 % (at most 2.4), 7.53 mV at u_data_bank_0.u_sram_lo.u_macro.clock_buffer (52.704, 118.53)
   ir_zero  drop/VSS pass 1.4516 % (at most 2.4), 10.2 mV at u_data_bank_3.u_sram_hi.u_macro.clock_buffer (222.912, 118.26)

.. list-table::
   :header-rows: 1

   * - feed
     - VDD worst (%)
     - VDD mean (mV)
     - VSS worst (%)
     - VSS mean (mV)
     - at 1.25 times the power (%)
   * - pin shapes, bumps in place (main configuration)
     - 1.075
     - 2.57
     - 1.443
     - 3.01
     - 1.34 and 1.80
   * - points on the pins, bumps in place
     - 1.075
     - 2.57
     - 1.452
     - 3.06
     - 1.34 and 1.81
   * - points on the pins, bumps moved 2.208 um
     - 1.147
     - 3.10
     - 1.547
     - 3.67
     - 1.43 and 1.93

The points reproduce the pins' feed within 0.01 points, so the offset alone adds 0.07 points on VDD and 0.10 on VSS
to the worst drop, and about a fifth to the mean. The worst places are the clock buffers of the SRAM macros: VDD at
bank 0's low macro in every run, VSS at tag half 0's macro with the pins' feed and at the offset, and at bank 3's
high macro, 0.1 mV higher, with the points in place. Both rails stay under the specification's 3% at 1.25 times the
power, with 1.07 points to spare on VSS, and the top's own drop down to the bumps comes on top of that.

An earlier pair of runs on the layout before it (DEF sha256 f41d9364a149...) gave 1.076% and 1.452% with the pins'
feed and 1.148% and 1.556% at the offset, the same steps within 0.01 points.

Not done
--------

The drop was run only at the worst offset of each rail, not at 0.48 um. Each rail was taken at its own worse
direction, although one copy sees one direction on both rails, so the figures are an upper bound for any one copy.
The check reads the pads as the block's pins show them. It does not know the top's bump stack and assumes that the
top lands a bump on every pin under it.
