IR share at the largest bump offset
===================================

The first layouts of release 1.6 (commit f32e834) left the 1.1 GHz grade's VDD drop at the largest bump offset at
1.17% of the power-virus power, 1.46% at 1.25 times, 0.06 points over the block's part of 1.4%
(``ir-share-1100``). This record finds the cause in the rails of bank channel 0 and gives the fix and its
figures on both grades.

Cause
-----

The worst VDD node was the supply pin of bank 0's low SRAM clock buffer, a BUFx4 at (51.98, 118.53) um, beside a
request-queue flop at the west end of the top row of bank channel 0. The channel runs from 49.228 to 65.228 um, and
its rows start 2 um inside, at the macro's keep-out. The grid's VDD straps on M5 stand every 5.4 um from 45.6 um, so
the strap at 51.0 um lies 0.2 um inside the keep-out, over no row. It has no vias to the rails, and
``flow/ir_hotspots.tcl`` copied only straps that lie in the channel, so its copy at 53.7 um was never made. The
rails at the channel's west end then ran 5.2 um to their first via at 56.4 um, twice the 2.7 um that the hot-spot
work gives every other run, and the clock buffer and the flop at that end drew through the whole run. VSS was the
same, 51.192 um against 51.228 um.

.. code-block:: text

   u_data_bank_0.u_sram_lo.u_macro.clock_buffer,VDD,M1,51.9750,118.5300,0.691832
   u_request_queue_1.pick_offset\[3\]$_DFF_P_,VDD,M1,52.0290,118.5300,0.691832
   ...
   _074825_,VDD,M1,53.8380,118.5300,0.693241

The drop along that one rail falls by 1.4 mV in 1.9 um, a sixth of the worst drop. The other three channels start
0.3, 0.9 and 1.5 um from their first strap, so only channel 0 had the long run.

Fix
---

Where a region's first strap has its west neighbour outside the region, over a keep-out, the script now also
copies that first strap half a pitch west, with its vias from the rails to the M6 straps. That is exactly where the
neighbour's own copy would stand, so the spacing to the other net's straps is that of every other copy. It adds one
strap of each net in bank channel 0 (x = 53.7 um) and one in the band east of tag macro 1 (x = 204.9 um), 44 of
each net against 42. A smaller SRAM clock
buffer there was not tried, since the run's length and not the buffer was the cause.

Both grades were laid out again from their placed databases, and each built the same tree as before (877 and 16
buffers at 1.1 GHz, 982 and 22 at 1.2 GHz). Both were signed off in full on the working build (``signoff run ...
--record``, both SIGNOFF PASS with 28 checks), with ``make ir-offset`` for the offset, and again from a clean
checkout of 026ace1 (``runs/release_1.6.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, f32e834
     - 1.1 GHz, 01c69d7
     - 1.2 GHz, f32e834
     - 1.2 GHz, 01c69d7
   * - IR drop, bumps centred (VDD, VSS)
     - 1.10%, 0.88%
     - 0.83%, 0.84%
     - 1.00%, 0.99%
     - 0.80%, 0.98%
   * - IR drop at the largest offset (VDD, VSS)
     - 1.17%, 0.98%
     - 0.90%, 0.94%
     - 1.08%, 1.10%
     - 0.91%, 1.08%
   * - the same at 1.25 times
     - 1.46%, 1.22%
     - 1.12%, 1.17%
     - 1.35%, 1.37%
     - 1.14%, 1.35%
   * - the block's part at the offset
     - 1.4%
     - 1.4%
     - 1.5%
     - 1.5%
   * - setup at SS, TT, FF (func), ps
     - +27.9, +150.5, +209.5
     - +42.8, +154.4, +211.2
     - +25.4, +126.3, +167.4
     - +34.9, +120.1, +165.1
   * - hold at SS, TT, FF, ps
     - +9.2, +9.9, +5.1
     - +14.6, +9.1, +4.3
     - +11.1, +9.3, +5.2
     - +9.8, +7.7, +5.4
   * - power at the power virus
     - 58.04 mW
     - 58.18 mW
     - 62.28 mW
     - 62.28 mW
   * - DRC, routing, electrical
     - pass
     - pass
     - pass
     - pass

The worst VDD node of the 1.1 GHz grade is still the same clock buffer, now at 5.81 mV centred and 6.29 mV at the
offset against 7.70 and 8.17 mV. The worst VSS node moved to tag macro 0's clock buffer at the east end of the band
west of that macro (71.09, 167.94) um, 6.56 mV at the offset. In the 1.2 GHz grade the worst VDD node at the offset
is a tree buffer under bank 1 (96.93, 32.13) um.

Both grades are now within their parts, so ``ir-share-1100`` leaves ``signoff/pending``. The top's share in
``doc/integration.rst`` is not changed.

Other changes
-------------

The repair after the tree and the ECO stage on the routed database took another course on the new straps. In the
1.1 GHz grade the ECO stage's setup round on the floored control groups ended two wave-counter endpoints with
buffering (456 buffers, 1,133 cells resized, 690 of them to SLVT) where f32e834 needed 17 resizes, so cell area
rises from 9,481 to 9,540 um2, power by 0.14 mW and the SLVT count with it. The worst setup path at SS is now a tag macro read into
the compare, at +42.8 ps, where f32e834's was the request-queue path that the power recovery had sized down to
+27.9 ps (``runs/release_1.6.rst``). Hold at FF ends
at 4.3 ps on a fill-path write into bank 3's high macro: the ECO stage read 5.2 ps there and aims at 5 ps, and
sign-off reads 0.9 ps less on that macro pin. The 1.2 GHz grade keeps its power, and its setup at SS rises by
9.5 ps.

What failed or went unchecked
-----------------------------

- The first sign-off run of the 1.2 GHz grade on the working build was killed by the kernel for want of memory
  while two ``make ir-offset`` runs went beside the two sign-off runs, and was run again alone beside the other
  grade's. The offset runs' centred halves were stopped by hand, as the sign-off runs give the centred figures.
- The hot-spot comparison on the new layouts is in ``runs/release_1.6.rst``.
