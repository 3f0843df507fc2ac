Release 1.4 (commit b5e009d)
============================

Release 1.4 closes the open weaknesses of the release 1.3 hand-off and moves no speed, power or area. The testbench
specifies and checks the replacement policy and reaches the largest count of outstanding loads, it passes in the
four-state simulator on the RTL and the routed netlist, the abstract is held to the GDS, and the timing models are
held to the block on every arc. The previous signed-off layout is release 1.3, commit 48dd088, with the layout of
commit b8c6493.

``make signoff`` ran once from a clean clone of commit b5e009d into an empty build folder, with 8 threads:
synthesis, the layout flow to GDS, the whole ``signoff run signoff/algedi_sdc.toml`` and every project check. It
took 46 minutes, with a CI run (``bash .ci/run`` in another clean clone, ``ci: 10 passed, 0 failed``) beside it for the first 17, and ended with exit
status 0 (``signoff: sign-off run and project checks passed``). The final DEF and netlist are byte for byte those of
the working checkout, and the record check passed against runs/signoff.csv. ``signoff run signoff/algedi_sdc.toml --release``
then ran in the same clone and also gave SIGNOFF PASS (29 checks). It judges sign-off's own checks, and the one
item of ``signoff/pending`` stays open beside it.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   lines 99.648 % (at least 90), 1132 of 1136 covered
   branches 99.096 % (at least 90), 329 of 332 covered
   all 96.667 % (at least 85), 29 of 30 caught
   control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   setup/func/SS 0.033137 ns, l2_fill_data[183] to u_fill_path.g_slot_data[1].data[183]$_DFF_P_/D
   hold/func/FF 0.005061 ns, u_request_queue_2.g_payload[3].entry_line[30]$_DFF_P_/QN to u_request_queue_2.pick_line[30]$_DFF_P_/D
   drop/VDD 1.0244 % (at most 2.4), 7.17 mV
   drop/VSS 0.91857 % (at most 2.4), 6.43 mV

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func, SS / TT / FF
     - +33.1 / +142.3 / +201.3 ps
     - +33.1 / +142.3 / +201.3 ps
   * - hold, SS / TT / FF
     - +15.5 / +10.6 / +5.1 ps
     - +15.5 / +10.6 / +5.1 ps
   * - setup, shift, SS
     - +4.4866 ns
     - +4.4866 ns
   * - static drop at the power-virus power, VDD / VSS
     - 1.02% / 0.92%
     - 1.02% / 0.92%
   * - power at the power virus
     - 57.204 mW
     - 57.204 mW
   * - die
     - 274.752 by 171.720 um
     - the same
   * - line and branch coverage
     - 99.47% / 98.49%
     - 99.65% / 99.10%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - testbench runs in four states, RTL and routed netlist
     - random run failing (38,794 checks)
     - 11 of 11 pass on both
   * - abstract against the GDS
     - not checked (fails: no cut obstruction, eight pins without metal)
     - pass
   * - timing models short of the block
     - up to 8.3 ps of hold (six port groups compared)
     - no arc, of 3,606 a model

What the tests found
--------------------

No RTL bug was found. The replacement checks, the directed_e run, the outstanding-load bound checked in every run
and the four-state runs all passed on the RTL of b8c6493, which is unchanged, so there was no functional ECO. The
layout is that of release 1.3 with one change for the abstract check: the ECO stage gives the eight pins whose nets
have no wire (bits 1 and 0 of the four request addresses) drawn metal of their own shape (``flow/pin_metal.tcl``).
The netlist is unchanged and the DEF differs only in those eight nets, so every sign-off figure equals release
1.3's. These tests ran on the layout:

- sign-off's bench and gate simulation, eleven runs each, on the synthesized and the final netlist from four
  start states, with the replacement model and the outstanding-load bound in every run,
- the eleven runs in four states on the RTL and on the final netlist (``make bench-4state-rtl``, ``make
  bench-4state-netlist``) and the four-state reset check,
- the scan flush through every chain, equivalence of the synthesized and placed netlists with the RTL, and the
  sign-off check against the RTL.

The four-state failures of release 1.3 came from the kit's data SRAM model, which ORs write data into the old
word: every unwritten word is unknown there, and the OR keeps its zero bits unknown (tools/README.rst).

Hot-spot comparison
-------------------

The layout's placement and routing did not move, and every figure of the comparison in runs/ir_hotspots.rst is the
same on it, so the comparison stands as made on b8c6493 and its strict reading stays in ``signoff/pending``:
setup at TT and FF 8.0 and 6.8 ps lower after the work, shift setup 0.2 to 1.7 ps lower and hold at FF 0.1 ps lower.

Project checks
--------------

Every project check passed in the same run. Against release 1.3 the list gained the testbench in four states on
the RTL and the final netlist with the bad cases of its script, the model check of each view, the abstract check
with its bad case, and the bad cases of the typical-load activity's window.

.. code-block:: text

   scan flush: PASS
   Vt mix: PASS: SLVT 0.3% of 62615 standard cells, limit 32%
   utilization: PASS: 52.1% of the core, band 40% to 55%
   macro power: PASS
   xcheck: PASS
   bench rtl: 11 passed, 0 failed
   bench netlist: 11 passed, 0 failed
   bump offset: PASS
   M7 reservation: PASS
   model check: PASS, 3606 arcs, none optimistic   (each of func SS, TT, FF and shift SS, FF)
   two copies: PASS
   abstract against GDS: PASS (19 s)
   standard cells   22.623 mW at the power virus (make power-table)

The two-copy top read setup +32.6 ps at SS and hold +17.7 ps at SS and +6.6 ps at FF, with no endpoint
unconstrained.

Not run here: ``make power-typical`` (runs/power_recovery.rst has its figures on this layout's netlist) and the
Murphi models (``make model``), which lie outside ``make signoff``.
