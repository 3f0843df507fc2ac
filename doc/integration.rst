Integration notes
=================

algedi-sdc is placed 24 times on the chip, once for every four compute cores. Each copy is the same flat block, with
the same grid and the same abstract. This page collects what the chip top must do so that every copy works as the
block was signed off.

Placement of copies
-------------------

The block is 290.304 by 180.900 um. Copies must step by a multiple of 0.192 um in x, which is the period of the M7
tracks that the block leaves free for the shader-array bus (one in three, on a 64 nm pitch). The chip's bumps sit at a
50 um pitch in a VDD and VSS checkerboard, so the bump lattice repeats every 100 um. Both conditions hold together only
at multiples of 600 um, so in x the top steps by the multiple of 0.192 um nearest to the wanted multiple of 100 um. A
step of 300.096 um (1,563 periods), for example, moves the bumps 0.096 um against the block's pads at each copy, and
0.48 um across a row of six. The top must check, at the largest offset it builds up, that every bump still lands whole
on its pad and on its net's M9 straps, and must run the static IR drop there. In y the block sets no track constraint,
and copies step by multiples of 100 um. The floorplan document gives the derivation.

The M8 and M9 layers over the block carry only its power straps and pads. The top's signals cross the block on the
reserved M7 tracks only, which the block's abstract leaves open.

Clocks and resets
-----------------

``core_clk`` must reach every copy at 909 ps or slower, and the copy's port budgets assume that the cores and the L2
sample and drive relative to the mean clock arrival at the block's port registers. ``reg_clk`` is asynchronous and may
be shared by all copies. ``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs with a minimum length of 40 ns each.
The cores and the L2 slice of a copy must be reset together with its ``core_rst_n``, because both credit counts restart
at reset.

Credits
-------

Each core must hand over at least 10 return credits after reset for full throughput, and at least 2 to receive 16-dword
loads. The L2 holds 4 fill credits after reset. The interface document gives the rules.

Test
----

``scan_en`` and ``test_mode`` must be tied to 0 in functional use. The 16 scan chains of each copy run from
``scan_in`` to ``scan_out``, chain 15 on ``reg_clk`` and the rest on ``core_clk``, and shift at 10 ns.

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times the power-virus power. The block's share of it is signed off with
the chip's bumps as the feed points, so the top's own drop down to the bumps must be added to the block's figure.
