Design review
=============

The plan of algedi-sdc was reviewed before design work by readers who had no part in it and got only the requirements
and the plan. Each fault below was shown with a concrete failing case. Rows R1 to R14 come from the first review of the
plan, and rows S1 to S5 from a second review of the plan and the requirements. Rows F1 to F7 come from a review of the
floorplan at the specification's outline, by a reader given only the requirements and the floorplan document. Row T1
is a weakness that a directed test found, and row T2 a hang that three load sequences showed, now directed tests. Rows
G1 to G6 come from a review of the finer clock gating of the wave counters, miss-table lines and tag bits
(specification, section Clock gates), by a reader given only the requirements and the changed plan. Rows P1 to P3 come
from a review of the 1.2 GHz grade's plan (specification, section Speed grade at 1.2 GHz), by a reader given only the
requirements, the plan and the released design's records, hunting faults against the budgets. Rows E1 to E5 come from
a review of the spare cells and the metal-only ECO stage (``doc/floorplan.rst``, section Spare cells, and
``doc/eco.rst``), by a reader given only the requirements, the plan, the sign-off tool's notes and the released
design's records, hunting faults against the budgets, limits and mode changes. The last column names the test or run
that covers the row, as it stands in the testbench and run records now.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the bank chosen by set bits 1 to 0, a 16-dword hit held one bank for two cycles. Four cores streaming
       consecutive lines reached about 25.6 dwords a cycle, and deeper queues did not help.
     - serious
     - Bank ``{set[0], addr[5]}`` at row ``{set[6:1], way}``. A line's halves sit in the two banks of its tag half, so
       each bank is busy one cycle per grant and a half can grant every cycle.
     - ``+test=peak``: 32 dwords a cycle at exactly 10 credits (goal bench_peak_dwords_per_cycle at least 32)
   * - R2
     - The pick registered at edge 2 still showed the entry granted the cycle before, so a lone 4-dword load was granted
       twice, returned twice and wrapped its wave counter.
     - serious
     - Ordering rule 1: the grant stage drops a pick whose entry it granted or merged in the previous cycle.
     - lone loads of each size on an idle cache, one return each and the right count (``+test=directed_a``); pipeline model
   * - R3
     - The victim's valid bit stayed set until the tag write, so a hit on the old line granted just before the fill read
       the new line's data.
     - serious
     - Ordering rule 2: the victim way is invalidated at the compare of the miss that reserves it.
     - hit stream on a line while a miss evicts its way (``+test=directed_a``); pipeline model
   * - R4
     - A lookup that read the tag row just before a fill's tag write either waited on an entry that had already woken
       its waiters, or allocated a second entry and filled the line into a second way.
     - serious
     - Ordering rule 3: an entry stays matchable for two cycles after its tag write, and a compare that matches a filled
       entry replays the request at once.
     - lookups of a filling line in each cycle around the tag write (``+test=directed_a``); pipeline model
   * - R5
     - Two fills to one set overlapped their tag read-modify-writes, and the second wrote back the first way's old tag
       as valid.
     - serious
     - Ordering rule 4: one tag read-modify-write at a time in each tag half.
     - two fills to one set with interleaved beats (``+test=directed_a``); pipeline model
   * - R6
     - With all four ways reserved, retrying misses took each freshly filled way before its own waiters compared, so no
       load to that set completed.
     - serious
     - Ordering rule 5: a filled way is protected until its waiters have compared once, woken requests go first, and a
       miss with no free way or entry parks until the allocation token serves it (R15).
     - five lines in one set from all cores, and more outstanding lines than miss-table entries (``+test=directed_a``); pipeline model
   * - R7
     - Tag macros hold random data after reset. Treating any failing way as a miss refilled one line into every way and
       counted false errors.
     - serious
     - Only valid ways are checked and compared. A failing valid way is invalidated and counted, and the access hits if
       another valid way matches.
     - check-bit error injection through ``CTRL`` bit 1 (``+test=directed_b``); the sign-off gate simulation, every run from three random starts and from all ones on the synthesized and the final netlist (runs/signoff_758f60d.rst)
   * - R8
     - Every tag and bank slot went to lookups at peak, the fill buffer filled, the L2 stopped and the power-virus run
       hung.
     - serious
     - Ordering rule 6: the fill path asks each half's arbiter for its bank-write and tag slots and wins after a bounded
       wait.
     - ``+test=power_virus`` and fills under a full hit stream (``+test=directed_b``)
   * - R9
     - The register side could not see a core reset, so ``reg_ack`` stayed low through it and the command ran late,
       possibly twice.
     - serious
     - The core reset state is synchronized into ``reg_clk``. An access started during it ends with ``reg_error`` and
       no effect, a raised access waits and runs after it, every command is idempotent, and ``core_rst_n`` lasts at
       least four ``reg_clk`` periods.
     - core reset in each cycle of a register handshake and an access in the first cycle after each reset (``+test=resets``)
   * - R10
     - With M1 to M4 blocked over the macros, M6 carried about 84% of its usable tracks at a cut through a tag macro and
       the bank row, and hot-spot straps on M6 overflowed it.
     - serious
     - Half the crossing bus runs through a strip of cells beside the bank row (the south strip at the outline), M6
       straps stay sparse over the bank row, and hot-spot work uses M5, M8 and vias.
     - the track table of the floorplan document, and the global route of runs/floorplan_outline.rst (layout 6), whose
       55 tracks over the derated capacity sit in the south strip, none in the bank row; detailed routing leaves no
       violation
   * - R11
     - A 16-dword grant reserved one credit for two beats, and a miss kept its reservation.
     - minor
     - One credit per beat is reserved at the grant and released at the compare on a miss.
     - a core with one credit and a stream of misses (``+test=directed_b``)
   * - R12
     - The credit loop length was not stated, so a core with fewer than about ten credits capped throughput unnoticed.
     - minor
     - The specification derives the minimum of 10 credits, the interface states it, and the peak test runs with
       exactly 10.
     - ``+test=peak`` at exactly 10 credits; the derivation is in the specification, section Return credits
   * - R13
     - Core outputs stay live for two or three cycles after ``core_rst_n`` falls, because the reset is synchronized.
     - minor
     - The interface states that the outputs are low from the third edge that samples the reset low.
     - every run checks the core outputs on each edge after each fall of ``core_rst_n``
   * - R14
     - A VDD bump at (25, 25) on a 280 by 175 um outline cut nine pads at the edges, and abutted copies changed phase.
     - minor
     - The bump phase is chosen from the final outline so that every pad is whole, and copies step by multiples of
       100 um.
     - the bump lattice of the floorplan document, with every pad whole inside the die; the IR run of runs/signoff_758f60d.rst feeds the grid at those pads
   * - S1
     - Core 0 misses on line X and the L2 reads the old data. Memory changes, and an invalidate of X marks the entry and
       is acknowledged at once. Core 1 then loads X, joins the marked entry and receives the old data. Waiters had no path
       to a fill that was not installed.
     - serious
     - A marked entry's fill installs the line for its waiters, the valid bit is cleared when the last waiter has
       compared, and either kind of invalidate is acknowledged only then.
     - invalidate of an outstanding miss (``+test=directed_c``)
   * - S2
     - ``ret_pending`` showed 0 for a wave whose load B was accepted on the edge that loaded the last beat of its load A,
       so the core could read B's register early. The cut-off edge was not stated.
     - serious
     - The count includes loads accepted on the edge that loads the port register. A load accepted on the core's
       sampling edge is not counted, and the core adds it.
     - pending cut-off, load B swept from 1 to 16 edges after load A (``+test=directed_c``)
   * - S3
     - Two cores streaming 16-dword hits to even sets in alternate cycles always reserved bank 1 ahead of a one-dword
       load of a third core, which starved. Singly returned credits starved a 16-dword load the same way.
     - serious
     - A pick that loses its turn four times in a row for want of a bank, a return slot or credits blocks the grants
       that would take them until it is granted.
     - bank fairness and credit fairness (``+test=directed_b``)
   * - S4
     - Stepping copies by 100 um moves the tile's reserved M7 tracks off the top's track grid, because 100 um is not a
       multiple of the 192 nm reservation period. Block sign-off sees one copy and passes.
     - serious
     - The integration notes require a step in x that is a multiple of 0.192 um, and a check of pad overlap and IR drop
       at the largest bump offset that this gives.
     - the integration notes; the outline width is a multiple of 0.192 um; the bump-offset check and the IR run with the
       sources moved 2.208 um, the offset of 24 copies in a row (runs/bump_offset.rst, ``make check-bump-offset``,
       ``make ir-offset``)
   * - S5
     - An invalidate-all waits on fills. A ``reg_rst_n`` alone drops the request, software starts an invalidate by
       address, and the old command's acknowledge completes the new one, which never ran.
     - serious
     - When the synchronized request falls before the acknowledge, the core side abandons the command and never
       acknowledges it. The next access waits for the abandoned one to clear. ``reg_rst_n`` lasts long enough for the
       fall to be seen.
     - abandoned command after ``reg_rst_n`` alone (``+test=directed_c``)
   * - F1
     - The track table counted all of M4 in the south strip, but every M5 strap drops a via stack to each rail of
       its net, whose M4 pads take about a third of M4 along a long run: 928 tracks, not 1,139. It also left out the
       far side's queue heads and hit results that cross a tag macro, about 200 nets. The worst cut then carries about
       1,580 nets on 2,214 usable tracks (71%), and the tag band about 92%.
     - minor
     - The track table counts M4 at two thirds in bands of rows and lists those nets.
     - the global route of layout 6 in runs/floorplan_outline.rst: 55 tracks over, all in the south strip, and detailed
       routing without a violation (runs/closure.rst)
   * - F2
     - The floorplan document gave the height as 318 rows; it is 636 rows of 0.27 um (318 pairs).
     - minor
     - Corrected in the floorplan document.
     - the floorplan step prints the die, 274.752 by 171.720 um
   * - F3
     - The floorplan document gave M8 and M9 a resistance of 8.4 and 8.9 mohm per um, which would hide most of the drop;
       the values set are 8.4e-3 and 8.9e-3 in the platform's kohm, so 8.4 and 8.9 ohm per um.
     - minor
     - Corrected in the floorplan document. Sign-off's IR check takes the kit's resistances whatever the flow sets.
     - the IR run of runs/closure.rst
   * - F4
     - The reader found from the router's source that it reads M7's capacity about 1% high, not the 8% that the larger
       M7 derating takes back, so M7 would be derated about 6% too far.
     - minor
     - None. The router's own resource report reads M7 at 851,691 against 1,576,415 on M5, which has exactly twice the
       block's M7 tracks, so it counts M7 8.1% above two tracks in three, and the derating stands.
     - the global-route resource table of each run (runs/floorplan_outline.rst)
   * - F5
     - The integration notes asked that every bump land whole on its pad at the largest accumulated offset. With a
       16 um bump on a 16 um pad that fails for every copy but the aligned one.
     - minor
     - The check asks that each bump land on whole M9 straps of its own net and on none of the other net's, which
       holds for offsets of -2.5 to +5.6 um.
     - runs/bump_offset.rst
   * - F6
     - The floorplan check's rule "off the 2.16 um grid" would reject the plan's own macro places in x, none of which is
       a multiple of 2.16 um.
     - minor
     - The rule applies in y only, as the check does; the document now says so.
     - the floorplan check in CI
   * - F7
     - The block's share of the 3% IR limit was not stated, so the grid could not be judged against a number.
     - minor
     - The README gives the block's own drop at 1.25 times the power-virus power, and the integration notes leave the
       rest of 3% to the top.
     - the IR run of runs/closure.rst
   * - T1
     - A 16-dword load that finds one credit waits for the second, and the fills of its tag half wait with it, so a core
       whose credit comes back late holds up the misses of every core; with only 1 credit the load is never granted.
     - minor
     - The RTL is frozen. The interface forbids a 16-dword load from a core that gives only 1 credit and states that
       the wait bound does not hold while such a load waits; the reference model checks it.
     - 16-dword loads on two credits with the second credit late by 0 to 40 cycles (``+test=directed_d``)
   * - T2
     - A miss that found no free miss-table entry or way waited on a named unfilled entry as one of its counted
       waiters, was woken by that entry's tag write and, still finding nothing free, replayed as a woken request.
       Two such loads in one queue took the queue's pick of their half in turn, so the younger loads of that queue,
       the counted waiters whose lookups free the entries and ways, never looked up, and the cache hung. One core's
       four held misses of set 0x46, then loads of two more lines of the set and of the first four from each other
       core, hung in about one try in 25; so did a set refetched under ``CTRL`` bit 1, and every queue at
       ``REQ_QUEUE_DEPTH`` 12.
     - serious
     - A miss with no free entry or way parks and counts on no entry. While a load is parked, only the oldest parked
       load of the core that holds the allocation token may allocate. It looks up again without the woken mark, so
       it stays behind the waiters, and the token moves round robin over the cores with parked loads (*Lookup
       pipeline*, section Allocation token).
     - hang cases A, B and C (``+test=hang``, and ``make bench-depth12`` at ``REQ_QUEUE_DEPTH`` 12); parked miss
       beside a waking entry (``+test=directed_d``); pipeline model
   * - G1
     - The wave-counter gates take their enable from the core request port. With the gate's clock pin about 190 ps
       ahead of the registers, as the request-queue gates once were, the enable keeps about 300 ps for the port's
       buffer, the accept and a wave decode, and those gates missed setup by about 100 ps.
     - serious
     - None in the RTL. A wave gate drives 40 flops and hangs near the leaves, so its clock pin is not 190 ps early. The
       enables are timed by sign-off with the other paths, and the specification names the exception.
     - sign-off setup at every wave gate's enable on the recovered layout (runs/power_recovery.rst)
   * - G2
     - The valid-bit gate's terms named no invalidate of one line. Built from the list, a clear of one line's set in an
       idle group is lost, and a load accepted after the acknowledge hits the old line.
     - minor
     - An invalidate of one line clears its set through the walk register as a walk of one row, which the walk term
       covers. The specification now says so.
     - invalidate of a resident idle line and of an outstanding miss, each followed by a load that must miss
       (``+test=directed_c``); invalidates in ``+test=random``
   * - G3
     - The plan did not name the register behind each enable term. Read as the port register, the last-beat term
       opens one edge late, the counter never falls to 0 and the wave never completes.
     - minor
     - Each enable is built from the signals that change the register's next state, and the specification names them
       (the beat descriptor registered at edge 7 for the last beat).
     - every random and directed run of the testbench, which checks each ``ret_pending``
   * - G4
     - The group sizes were argued from one accepted and one retired load a cycle per core, but the power virus
       takes a 16-dword hit every second cycle.
     - minor
     - The specification now states half a load a cycle. The choice of eight waves a gate stands.
     - power tables of runs/power_recovery.rst
   * - G5
     - The miss-table gate's enable is the allocation decision, formed late at the compare stage, against a gate clock
       that may be early.
     - minor
     - None. Sign-off times it.
     - sign-off setup at every miss-table gate's enable on the recovered layout (runs/power_recovery.rst)
   * - G6
     - An enable taken from an unreset register stays unknown after reset in four-state simulation.
     - minor
     - Every register that an enable is taken from is reset, and the reset term opens the gates of the reset
       registers.
     - four-state reset check (``make xcheck``) and sign-off's gate simulation from random starts
   * - P1
     - The top's IR share overflows in a shared slot. The 1.1 GHz grade gives the top 1.6% of the 3% per rail, and at
       about 63 mW the 1.2 GHz grade was expected to drop about 1.50% at 1.25 times with the bumps at the largest
       offset, so block and top would add to 3.1%.
     - serious
     - The integration notes give each grade's share from its own drop at the largest offset, and a slot that may
       take either grade uses the faster grade's share. Measured: 1.43% and 1.44% at 1.25 times, so 1.5%.
     - ``make GRADE=1200 ir-offset`` on the grade's final layout; doc/integration.rst, section Static IR drop
   * - P2
     - Headroom taken from the wrong design. Release 1.2's figures came from fewer clock gates and a shorter tree, and
       on release 1.4's layout ``core1_req_ready`` reads -11.6 ps at 833 ps.
     - serious
     - The headroom is read from a trial layout of the frozen RTL at 833 ps with the recovery off, by port group and
       clock-gate enable group. The trial met timing with +30.2 ps on the core inputs and +88.7 ps on the core outputs.
     - runs/grade_1200_trial.rst; the grade's sign-off slack (runs/release_1.5.rst)
   * - P3
     - The L2 fix undercounted. ``l2_fill_data[183]`` and ``core3_req_valid`` sit at release 1.4's +30 ps floor,
       which its power recovery leaves on every path, and need 63 ps at 833 ps.
     - medium
     - The recovery runs against the grade's own constraints, and registers move to their pins only where the trial
       shows a placement cause. The trial showed none, and the L2 inputs closed at +33.2 ps with no register moved.
     - runs/grade_1200_trial.rst and runs/release_1.5.rst, by port group
   * - E1
     - Spare scan flops created before detailed placement with SE tied and in no chain break the project's scan checks,
       which count every ``SDF*`` cell as a scan flop and fail on an SE off ``scan_en`` and a flop in no chain.
     - serious
     - The spare flops are created before the chains are stitched, with the clock on ``core_clk``, so the stitch takes
       them, the tree puts each on its nearest leaf and SE is on ``scan_en``. An ECO rewires only D and QN.
     - ``make check-floorplan`` and the scan flush through all 16 chains on both grades' final layouts
       (runs/release_1.6.rst); ``make check-spares`` checks each spare flop's SE, clock and chain links
   * - E2
     - The cone mapping cannot place a real change. A fix in a wave counter's decrement resynthesizes into gates that no
       cluster has, and since gate names differ between syntheses the changed register's fan-in cone is the whole
       counter, far more than a cluster holds.
     - serious
     - The stage cuts at nets proved equal in both netlists and resynthesizes only the differing logic, in the spare
       functions alone. NAND2, NOR2 and inverters can build any patch.
     - the ECO qualification on both grades, with what the mapping could not place (runs/eco_qualification.rst)
   * - E3
     - A spare within reach costs more slack than the recovery left. At 833 ps the wave counters read +37.4 ps and the
       core inputs +29.7 ps, and a patch gate with about 4 fF of wire each way on an x1 driver adds about 40 ps.
     - serious
     - Spares at x2 drive and a reach of 20 um. The qualification measures what a changed control path loses at each
       grade's period, and the recovery's floor on the control groups is raised only where that leaves less than 20 ps.
       The qualifications lost up to 59.3 ps at 909 ps and 44.3 ps at 833 ps, so the floor on the wave counters,
       arbiter, miss table and register block is 80 and 65 ps (doc/eco.rst, Limits).
     - the qualification's slack of the changed paths at 909 and 833 ps, before and after the floor
       (runs/eco_qualification.rst); each grade's sign-off slack and power with the floor (runs/release_1.6.rst)
   * - E4
     - The router re-routes more than the touched nets. It moves neighbours and clock trunks, and a moved trunk shifts
       the reference arrival that every port budget counts from, with +4.2 ps of hold left in the two-copy top.
     - medium
     - Every other net is held with the held-net method, M8 and M9 are frozen layers, and each ECO rebuilds the views and
       reruns their checks.
     - the qualification's frozen check and view checks (runs/eco_qualification.rst)
   * - E5
     - Count, flop type and reach do not fit. 650 cells make only 46 clusters of 14, SDFHx1 is on the layout's dont-use
       list, a 25 um grid cannot reach a queue register at a macro edge within 25 um, and the arbiter sits between the
       tag macros.
     - medium
     - 58 clusters of 14 in the 1.1 GHz grade and 59 in the 1.2 GHz grade, placed by a greedy cover of the control
       registers' legalized places, SDFHx1 taken by name, every control register within 20 um.
     - ``make check-spares`` on both grades' final layouts, which measures the reach (runs/release_1.6.rst)
