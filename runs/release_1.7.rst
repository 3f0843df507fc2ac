Release 1.7: parked misses and the full power virus
===================================================

Release 1.7 mends a hang of the lookup loop and signs both grades off again on a power-virus run at the activity
that the specification asks for. The outline, the pins, the grid, the bumps, the M7 reservation and the spare cells
are those of release 1.6 (commit 7d4161e, the previous signed-off release). The RTL change needs new base layers,
so both grades were laid out again from the new synthesis rather than by the metal-only ECO stage.

Release 1.7 is commit fa2f0c1. Its figures come from the clean-checkout runs that the section Layouts and sign-off
lists, unless the text names another run.

The hang
--------

A miss that found no free miss-table entry or no free way used to wait on a named unfilled entry as one of that
entry's counted waiters. The entry's tag write woke it together with the loads of the entry's own line. Woken, it
still found every way and entry held, because each entry keeps its way until its counted waiters have compared
again, and once no unfilled entry was left its outcome was a replay. The request queue marked every outcome woken,
replays included, and offered the oldest woken ready entry of each half first. Two such loads in one queue took
that queue's pick of their half in turn, so the younger loads of the same queue, the counted waiters of the filled
entries, never looked up. Their entries never freed, and the replays never found a way or an entry.

Three load sequences showed it. In case A one core's four held misses of set 0x46 are followed by loads of two
more lines of the set and of the first four from each other core. In case B a set is refetched under ``CTRL`` bit
1 and then bit 1 is cleared. In case C every core streams misses to new lines at ``REQ_QUEUE_DEPTH`` 12. Taking the
woken mark off a replay mends A and B, but in case C a load then waited more than 2,000 cycles while newer misses
took the entries that freed, so a load that finds no entry or way also needs a bounded wait.

The fix (commit e321e78, *Lookup pipeline*, section Allocation token) parks such a miss. It counts on no entry and
is not woken. While any load is parked the miss table holds an allocation token for one core, and only that
core's oldest parked load may allocate. That load looks up again without the woken mark, so the woken waiters of
its queue stay ahead of it, and the token moves round robin over the cores with parked loads once its owner is
served. The owner bit travels with the pick like the counted bit.

Tests
~~~~~

``+test=hang`` runs cases A, B and C at the delivered depth, and ``make bench-depth12`` runs them at
``REQ_QUEUE_DEPTH`` 12 in the simulator, in CI and in the project checks. Each load must return within 3,000 cycles
of the case's last input. The directed_d step with fourteen held misses now expects the probe that misses with no
free entry to take the first entry that frees (``doc/test_plan.rst``). With the RTL of commit 54fd935 and the new
testbench:

.. code-block:: text

   hang_a: 12 loads not returned 3000 cycles after the last input at edge 61 (12 outstanding, 0 not accepted);
     last return at edge 85, last line request at edge 13, 0 requests outstanding, the L2 holds 4 fill credits
   hang_b: 16 loads not returned 3000 cycles after the last input at edge 625 (16 outstanding, 0 not accepted);
     last return at edge 0, last line request at edge 326, 0 requests outstanding, the L2 holds 4 fill credits
   hang_c: 56 loads not returned 3000 cycles after the last input at edge 3999 (48 outstanding, 8 not accepted)
     (REQ_QUEUE_DEPTH 12, +seed=6)
   parked miss: queue entry 0 at d 2: X waited for the held fills

With the fix every case passes at both depths, ``hang_c`` also over 36,000 cycles with seeds 1 to 8 at depth 12,
and ``hang_b`` with seeds 1 to 30. Cases B and C depend on the seed, and only some seeds hang the old RTL (24 of
30 for B, 2 of 12 for C), so the runs name the seeds that do. The protocol models now park misses and model the
token (``doc/protocol_models.rst``). From the hang's own start state the old rule's pipeline model fails after 63
states and the new one passes, but a full search at a size that holds the hang's shape did not end within five
minutes.

Cost
~~~~

While a load is parked, entries are taken one at a time by the token's owner, which must look up after the entry
has freed, and a core whose turn comes is often a few cycles from its next lookup. That costs little while the L2
takes tens of cycles to answer: the random runs, whose L2 answers after up to 120 cycles, finish within 1% of the
cycles that they took before. In a stream of misses alone with an L2 that answers at once, the entries cycle fast
and the owner's lookups set the pace. Case C at the delivered depth then completes 694 loads in 4,000 cycles
against 1,094 before, and the power virus's preload of 384 lines takes about 900 cycles longer.

.. list-table::
   :header-rows: 1

   * - run (simulator, delivered depth)
     - RTL of 54fd935
     - RTL of e321e78
   * - ``+test=random +seed=1``, cycles
     - 9,878
     - 9,823
   * - ``+test=random +seed=2`` (L2 latency up to 120), cycles
     - 24,614
     - 24,669
   * - ``+test=random +seed=3``, cycles
     - 13,537
     - 13,537
   * - ``+test=hang_c``, loads offered in 4,000 cycles
     - 1,094
     - 694
   * - ``+test=power_virus``, whole run in cycles
     - 6,416
     - 7,339

Power virus
-----------

The old run sent 1,000 sixteen-dword loads from each core with one in eight a miss to a new line, and the misses
throttled the hit stream. It moved 14.2 dwords a cycle in its virus phase, and sign-off averaged the whole run,
preload and checks included, at 10.4 dwords a cycle. The locked limits of both grades now set the power window between
the ``power_virus_start_ns`` and ``power_virus_end_ns`` figures that the run prints.

The new run (commit 8a8e732, ``doc/test_plan.rst``) fills all four ways of sets 0 to 95 first. Cores 0 and 1 then
stream 16-dword hits through the even sets and cores 2 and 3 through the odd sets, so each tag half always has a
16-dword hit waiting and every bank reads in every cycle. One load in eight of each core is a 16-dword miss to a
new line of sets 96 to 127 in the core's own half, so the misses never evict a hot line and the L2 answers at once.
Half 1 of every line is the complement of half 0, and every line shares one pattern but for the low 4 bits of each
dword, so every beat on a port differs from the one before in every dword. The window is 4,000 cycles.

.. code-block:: text

   power_virus: window of 4000 cycles, 5012 loads accepted, 626 line requests, 1252 fill beats, hit ratio 0.8751
   power_virus: 10021 beats, 96.9% of data bits toggled against the port's beat before, 0 beats with an unchanged dword
   FIGURE power_virus_dwords_per_cycle 20.04
   FIGURE power_virus_fill_beats_per_cycle 0.313

The hit streams alone give 32.00 dwords a cycle. A filled line costs its tag half about five lookup slots, which is
about 77 dwords a line: the miss's own lookup, the bank 0 write that leaves no bank 0 for a 16-dword hit in that
cycle, the bank 1 write that holds 16-dword hits back a cycle while bank 1 is reserved, and the two cycles of the tag
read-modify-write, in which the half takes no lookup. So the hits lose more than the bank slots of the fill writes,
and 20 dwords a cycle is what the design sustains with the fill buffer holding a beat in 96% of the window's cycles.
On the RTL before the fix, one miss in sixteen gave 24.7 dwords a cycle but left the fill buffer empty a third of the
time, and one-dword misses gave 17.7.

The power-virus figures above are the simulator's, on the RTL of the release. Sign-off's own bench in Verilator
prints 19.98 dwords a cycle, 624 line requests and 1,248 fill beats over 4,000 cycles at 909 ps, and 20.05, 626
and 1,253 at 833 ps.

Layouts and sign-off
--------------------

Both grades were synthesized and laid out by the unchanged flow. In the first 1.2 GHz layout the scan reorder
ended chain 5 on spare flop ``spare_34_flop_0``, whose output drives nothing else, and gave ``scan_out[5]`` no
buffer, because the script buffered a port only when the chain's last flop also drove logic. Sign-off's electrical
check failed there:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]

Commit b9d7bab buffers every port that a chain's last flop drives. In the 1.1 GHz layout of that time every chain
ended on a flop that drives logic, and its DEF came out the same size as before the change.

The first clean checkout, of commit c7b7704, passed every check but the record in the 1.1 GHz grade, which held the
old run's window edges and power (SIGNOFF FAIL, 28 passed). It also stopped its project checks at the IR maps, since
this machine's Python had no matplotlib. The record was renewed for the power-virus figures and power of both grades
(``signoff run --only bench,power --record``, commit c8053c8), and matplotlib was installed as ``.ci/run`` installs
it. The same clone, pulled to c8053c8, then gave SIGNOFF PASS (29 checks) in the 1.1 GHz grade, and a second clone
of c8053c8 with an empty build folder ran ``make signoff-1200``.

The 1.1 GHz grade's project checks then failed at the pins against release 1.4:

.. code-block:: text

   FAIL: pin scan_en is at M5 235.776 0.000 235.800 0.084, not M5 29.856 0.000 29.880 0.084
   pin check: FAIL, 1232 of 1817 pins differ

That grade took its pins from the flow's pin placer, which follows the netlist, and the parked-miss netlist moved
them. The 1.2 GHz grade already puts every pin back from the released table before global placement. Commit
fa2f0c1 does the same in the 1.1 GHz grade (``flow/config_1100.mk``) and leaves each grade's settings file out of
the other grade's layout stamp, so the 1.2 GHz grade's stamps are the same at c8053c8 and fa2f0c1 (compared file
for file) and its layout and runs stand. The clone of the 1.1 GHz grade was pulled to fa2f0c1 and ran
``make signoff`` again, which laid the grade out anew from the same synthesis.

.. code-block:: text

   SIGNOFF PASS algedi_sdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=66.290 period_ns=0.909 setup_slack_ns=0.03235 hold_slack_ns=0.004547
   SIGNOFF PASS algedi_sdc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=71.878 period_ns=0.833 setup_slack_ns=0.030552 hold_slack_ns=0.005077

Every project check passed in both grades (``signoff: sign-off run and project checks passed``, exit 0 after 6,905 s
for the 1.1 GHz grade and 6,735 s for the 1.2 GHz grade), among them the scan flush, the Vt mix, the spare check,
the four-state bench on the RTL and on the final netlist (12 of 12), ``make bench-depth12``, the views (5 models,
3,606 arcs, none optimistic), the two-copy top from the models and flat, and the pins against release 1.4:

.. code-block:: text

   pin check: pass, 1817 pins and 1817 shapes as in flow/pins_1200.tsv
   two copies flat: pass, 4 modes and corners

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, release 1.6
     - 1.1 GHz, release 1.7
     - 1.2 GHz, release 1.6
     - 1.2 GHz, release 1.7
   * - setup SS / TT / FF (func), ps
     - +42.8 / +154.4 / +211.2
     - +32.3 / +171.0 / +219.1
     - +34.9 / +120.1 / +165.1
     - +30.6 / +112.9 / +156.5
   * - shift setup at SS, ns
     - +4.494
     - +4.504
     - +4.566
     - +4.561
   * - hold SS / TT / FF, ps
     - +14.6 / +9.1 / +4.3
     - +10.5 / +7.5 / +4.5
     - +9.8 / +7.7 / +5.4
     - +7.0 / +7.7 / +5.1
   * - cells at synthesis, placed
     - 54,371, 64,474
     - 54,584, 64,279
     - 54,618, 64,854
     - 54,936, 64,839
   * - SLVT share
     - 4.3%
     - 2.0%
     - 7.7%
     - 5.7%
   * - power at the power virus (sign-off's window)
     - 58.18 mW (whole run)
     - 66.29 mW
     - 62.28 mW (whole run)
     - 71.88 mW
   * - worst drop at the power virus, bumps centred (VDD, VSS)
     - 0.83%, 0.84%
     - 1.04%, 1.02%
     - 0.80%, 0.98%
     - 1.21%, 1.14%
   * - the same at 1.25 times, bumps at the largest offset (block's part)
     - 1.12%, 1.17% (1.4%)
     - 1.43%, 1.46% (1.4%)
     - 1.14%, 1.35% (1.5%)
     - 1.68%, 1.58% (1.5%)
   * - spare check, farthest control register
     - 19.8 um
     - 18.4 um
     - 19.7 um
     - 18.0 um

Setup at SS in the 1.1 GHz grade runs from ``u_request_queue_1.granted_index[6]$_DFF_P_/QN`` to
``u_request_queue_1.pick_long[0]$_DFF_P_/D``. The spare step placed 53 clusters (742 cells) in the 1.1 GHz grade and
60 (840) in the 1.2 GHz grade, against 58 and 59 in release 1.6, since it covers the control registers where they are
placed. The 1.1 GHz layout's power rose from 65.71 to 66.29 mW with the pins back in place, within the record check's
2% of the recorded figure.

Block's part of the IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full power virus raises the power by 13% in the 1.1 GHz grade and 15% in the 1.2 GHz grade over the old whole-run
averages, and the drop with it. With the bumps at the largest offset of a row of 24 copies (``make ir-offset``), the
1.1 GHz grade drops 1.140% on VDD and 1.170% on VSS at the power virus, 1.43% and 1.46% at 1.25 times, above the
block's part of 1.4% that the integration notes publish. The 1.2 GHz grade drops 1.344% on VDD and 1.266% on VSS
there, 1.68% and 1.58% at 1.25 times, above its part of 1.5%, and with its top share of 1.5% its rails would add to
3.18% and 3.08%. Both stand in ``signoff/pending`` (``ir-share-1100``, ``ir-share-1200``) with these figures. The
parts and the top's shares in the integration notes stay as published, so with the top's share of 1.6% the 1.1 GHz
grade's rails would add to 3.03% and 3.06% at 1.25 times. The locked limit, 2.4% at the power virus with the bumps
centred, holds in both grades. The worst points now lie on the return path's line registers south of the bank row and
on the clock leaves beside them, where the crossbar and rotator toggle at the full rate
(``pictures/release_1.7_1100_ir_after_VDD.png``). No strap was added for this release.

Hot-spot work on the new flow
-----------------------------

Each grade was laid out again with ``IR_HOTSPOTS=0`` in a clone of the release's RTL and layout flow (commit fa2f0c1
for the 1.1 GHz grade, 649a5a1 for the 1.2 GHz grade, whose layout stamp is the release's), and run with
``signoff run ... --only slack,drc,power,ir,electrical``. DRC, slack and electrical passed in both. The runs with the
work are the release's clean-checkout runs.

.. list-table::
   :header-rows: 1

   * - run
     - VDD, VSS
     - setup SS / TT / FF (func), ps
     - shift setup SS / TT / FF, ns
     - hold SS / TT / FF, ps
   * - 1.1 GHz without the work
     - 1.08%, 1.49%
     - +34.3 / +166.6 / +218.7
     - +4.505 / +4.640 / +4.713
     - +11.66 / +8.39 / +5.07
   * - 1.1 GHz with it
     - 1.04%, 1.02%
     - +32.3 / +171.0 / +219.1
     - +4.504 / +4.642 / +4.715
     - +10.55 / +7.54 / +4.55
   * - 1.2 GHz without the work
     - 1.38%, 1.69%
     - +36.5 / +114.5 / +157.8
     - +4.564 / +4.678 / +4.743
     - +10.2 / +8.8 / +5.10
   * - 1.2 GHz with it
     - 1.21%, 1.14%
     - +30.6 / +112.9 / +156.5
     - +4.561 / +4.680 / +4.744
     - +7.0 / +7.7 / +5.08

The maps are ``pictures/release_1.7_1100_ir_before_VDD.png`` and ``_VSS``, their ``_after_`` pair, and the same four
for ``1200``. The work lowers the worst drop on both rails of both grades, by 0.04 and 0.46 points in the 1.1 GHz
grade and by 0.17 and 0.55 points in the 1.2 GHz grade. The strict reading, every timing figure no worse, fails on
more figures than in release 1.6. In the 1.1 GHz grade setup at SS is 1.9 ps lower with the work, shift setup at SS
1.4 ps, and hold 1.1 ps at SS, 0.9 ps at TT and 0.5 ps at FF, while setup at TT and FF and shift setup at TT and FF
are higher. In the
1.2 GHz grade setup is lower at every corner with the work, by 5.9 ps at SS, 1.6 ps at TT and 1.3 ps at FF, shift
setup at SS by 2.9 ps, and hold by 3.2 ps at SS, 1.1 ps at TT and 0.02 ps at FF. The two rows of ``signoff/pending``
carry these figures. The falling paths were not timed in both layouts for this release.

CI
--

``bash .ci/run`` passed in a clean clone of c8053c8 with an empty HOME (``ci: 12 passed, 0 failed``, 20 minutes
beside the sign-off runs), and again in a clean clone of fa2f0c1 (12 passed, 17 minutes).

What was not run
----------------

- The ECO stage's qualification (``runs/eco_qualification.rst``) was not run on the release 1.7 layouts. Its
  results are those of release 1.6 (commit 7d4161e), whose base layers differ.
- The timer correlation (``make timer-correlation``) was not run on the new layouts.
- The hot-spot comparison's falling paths were not timed path by path, as they were for release 1.6.
- No strap or other change was tried against the block's IR parts.
