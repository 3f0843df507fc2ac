Test plan
=========

The top-level testbench ``algedi_sdc_tb`` (``tb/algedi_sdc_tb.sv``) drives every port of ``algedi_sdc`` and checks
every output against the reference model in ``tb/sdc_reference_model.sv``. Both are written from the interface
description (doc/interface.rst), never from the RTL. The bench has no DPI, writes no files, does not look inside the
design and overrides no parameter in its runs, so the same runs serve the RTL and the netlists. Each run ends with ``BENCH PASS``
only when every check passed, and with ``BENCH FAIL`` otherwise.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns=`` (0.909 ns at sign-off). ``reg_clk`` runs at 10 ns with its
first edge at 3.7 ns, so the two clocks drift through every phase against each other. The bench samples outputs on
the rising edge and changes its inputs an eighth of a period after it. Flops behind a clock gate see the edge a delta
cycle late, and inputs that changed on the edge itself would reach them one cycle early.

.. list-table::
   :header-rows: 1

   * - part
     - what it does
   * - core agents (four)
     - offer loads from a per-core list with random or forced valid patterns, drive random values on the request
       while valid is low, give each load a destination register that no outstanding beat of that core uses, hand
       over the core's credit budget after reset and return one credit per beat after a random delay (0 in the peak
       and power runs, which is the earliest the interface allows); a test can make a core keep its credits for a
       while
   * - L2 agent
     - takes line requests with random back-pressure, captures the line's data when it accepts the request, and
       sends the two beats of each fill after a random latency, in random order and interleaved with other fills,
       only while it holds one of its four fill credits; tests can hold a line's fill, hold all fills, or force an
       exact beat order
   * - register host
     - runs the four-phase handshake on ``reg_clk``, with a time-out, and gives up an access when ``reg_rst_n``
       falls
   * - reference model
     - keeps the memory image, the outstanding loads, the per-wave counts, the credits, the register map and the
       expected counters, and judges every beat

Line data is a hash of the line address, the dword index and a version number. A line's version changes only where
the interface allows it, that is while no request for the line is outstanding and always followed by an invalidate
that covers the line. One directed test also changes it while a miss is outstanding, after the L2 has read it. In the
power run half 1 of every line is the complement of half 0, and the upper 28 bits of every dword of half 0 hold one
pattern for all lines, so consecutive beats at a port toggle every data bit but the four low bits of each dword, which
hold the hash.

Checks
------

These checks run in every run, on every cycle.

- Every beat matches exactly one outstanding load of its core by wave and destination, and no beat comes for a load
  that has already finished.
- The whole 256-bit ``ret_data`` equals the line half rotated as the interface states, for a version of the line that
  was fetched and is not older than the version at the last acknowledged invalidate before the load was accepted.
- ``ret_count`` is the load's size (8 for both beats of a 16-dword load), and the second beat of a 16-dword load
  carries ``dest + 8`` in the cycle right after the first.
- ``ret_pending`` equals the wave's outstanding loads after the beat, counting loads accepted on the edge that loaded
  the port register and not those accepted one edge later.
- No core receives more beats than the credits it has given since the last core reset, and the first beat of a
  16-dword load comes only while the cache holds both of its credits.
- The bench never sends a 16-dword load from a core that gives fewer than 2 credits, which the interface forbids.
  The reference model fails the run if it does.
- While ``ret_valid`` is low every ``ret_*`` output holds its last value.
- ``l2_req_valid`` stays high with address and ID unchanged until the transfer, an ID is not reused before both beats
  of its fill were sent, no line is requested while a request for the same line is outstanding, and no more fill
  credits come back than the four the L2 holds.
- ``reg_ack`` rises only for a raised request and falls only after the request has fallen. Reads of listed registers
  return no error, accesses to other addresses return an error, and writes return read data 0.
- From the third ``core_clk`` edge that samples ``core_rst_n`` low, every ``req_ready``, ``ret_valid``,
  ``l2_req_valid`` and ``l2_fill_credit`` is low, no load or line request transfers, and every ``req_ready`` rises
  exactly on the third edge that samples the reset high. From the third ``reg_clk`` edge that samples ``reg_rst_n``
  low, ``reg_ack`` is low.
- No core has more than 7 loads outstanding, in all its waves together or in one wave (interface, section Return
  beats). The counts are checked after the beats of each edge and before its acceptances, when they equal the
  cache's own after the edge before.
- Every hit and every line request agrees with the replacement policy (see Replacement checks below).
- A watchdog ends the run with a failure after 400,000 cycles, or after 20,000 cycles without any transfer.

At the end of every run the cache is brought to rest and an invalidate-all must be acknowledged within 60 register
cycles, since no miss is outstanding for it to wait on. A miss-table entry whose waiter count never returns to 0 would
hold that acknowledge back forever. ``HIT_COUNT`` must then equal the loads completed and
``MISS_COUNT`` the line requests since the last clear or core reset, ``TAG_ERROR_COUNT`` the expected errors, ``ID``
its fixed value and ``CTRL`` the value last written. All four fill credits must be back with the L2. A counter read
during traffic must lie between the counts at the start and at the end of the access.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it runs
   * - ``+test=random +seed=1``
     - 1,500 loads per core of random size over 40 lines in 8 sets (many hits, merges and evictions), a burst of
       same-line loads from two to four cores in one cycle about every 60 cycles, random credits from 2 to 31 per
       core, L2 ready 70% and latency 4 to 40 cycles, and register traffic alongside (counter reads, ``CTRL``
       writes, invalidates of both kinds after memory changes)
   * - ``+test=random +seed=2 +lines=600 +sets=128 +l2_ready_pct=40 +l2_latency_max=120 +credits_min=2
       +credits_max=6 +credit_delay=10 +valid_pct=50``
     - the same over 600 lines in every set, so most loads miss, the miss table and the queues fill, and credits,
       the L2 request port and the fill link all stall
   * - ``+test=random +seed=3 +lines=12 +sets=3 +merge_gap=20 +credits_min=2 +credits_max=3``
     - the same over 12 lines in 3 sets with a same-line burst about every 20 cycles and 2 or 3 credits per core,
       so most loads merge or meet a filling line and most grants wait for credits
   * - ``+test=peak``
     - preloads 512 lines, measures the latency of lone hits of every size in both halves and both tag halves, then
       lets every core stream 16-dword hits over consecutive lines at exactly 10 credits returned at the earliest
       allowed time, and prints ``FIGURE peak_dwords_per_cycle`` over 1,000 cycles of steady state and
       ``FIGURE hit_latency_cycles``; a miss in the stream fails the run
   * - ``+test=power_virus``
     - preloads the four ways of sets 0 to 95, then cores 0 and 1 stream 16-dword hits through the even sets and
       cores 2 and 3 through the odd sets, so every bank reads in every cycle; one load in eight of each core is a
       16-dword miss to a fresh line of sets 96 to 127, which the L2 answers at once; over a window of 4,000 cycles
       from 200 cycles into the stream it prints ``FIGURE power_virus_start_ns`` and
       ``FIGURE power_virus_end_ns`` at the edges, and ``power_virus_dwords_per_cycle``,
       ``power_virus_line_requests`` and ``power_virus_fill_beats``; a hot line requested again fails the run
   * - ``+test=resets``
     - the reset sequence below
   * - ``+test=directed_a``
     - lone loads, victim under hits, lookups around a fill (in entry 0 and in an odd entry), interleaved fills, set
       pressure, paired misses, fill against a hit
   * - ``+test=directed_b``
     - error injection, fills under hits, bank fairness, credit fairness, one-credit misses, hits beside waiting
       loads
   * - ``+test=directed_c``
     - register map, invalidate of an outstanding miss (with the fill's beats in random and in reverse order),
       invalidate-all of sixteen outstanding misses, pending cut-off, abandoned command, register reset in an
       invalidate, stale acknowledge
   * - ``+test=directed_d``
     - parked miss beside a waking entry, waits beside streams, 16-dword loads on two credits
   * - ``+test=directed_e``
     - replacement policy, largest wave count, replay after a fill
   * - ``+test=hang``
     - hang cases A, B and C in turn, each after a core reset with its own credits; a case whose loads do not
       return is reported and ended by the next reset

At commit 95518bf the eleven runs take 7.9 s together in the sign-off bench check (3.1 s before the replacement
model and directed_e), against the 40 s allowed.

The three hang cases also run alone as ``+test=hang_a``, ``+test=hang_b`` and ``+test=hang_c``, where ``+seed=``
draws the random choices of B and C and ``+cycles=`` sets the length of C's stream (4,000 by default). Every load of
a case must return within 3,000 cycles of the case's last input, or the run fails with the count of loads left, the
last return and line request, and a list of the loads.

Deeper request queue
~~~~~~~~~~~~~~~~~~~~

The bench has a parameter ``REQ_QUEUE_DEPTH`` (4 by default) that sets the outstanding limit of the checks to the
depth plus 3. It reaches the design only in an RTL build that defines ``QUEUE_DEPTH_OVERRIDE``, since a netlist has
no parameters. ``make bench-depth12`` runs ``+test=hang_c +seed=6``, ``+test=hang_a`` and ``+test=hang_b +seed=2``
in the simulator with 12 entries a queue.

The hit latency is counted in edges from the accepting edge to the edge that loads the port register, and the peak
figure is the number of dwords written to all four ports in the window divided by 1,000.

The power-virus figures count the dwords written to all four ports, the line requests and the fill beats in its
window. Every line that a miss brings in costs its tag half about five grant slots, and each slot is a 16-dword hit
lost. They are the miss's own lookup, the bank 0 write, which leaves no bank 0 for a 16-dword pick in its cycle, the
bank 1 write, which holds 16-dword picks back for a cycle while bank 1 is reserved, and the two cycles of the tag
read-modify-write. The replay of the missed load is a 16-dword hit like the others. One-dword misses cost more
(17.70 dwords a cycle at the same rate), because the replay then takes a whole slot for one dword.

.. list-table::
   :header-rows: 1

   * - figure, on the RTL
     - value
   * - dwords a cycle in the window
     - 19.96 (32.00 with no misses)
   * - line requests and fill beats in the window
     - 624 and 1,248 (0.312 beats a cycle)
   * - loads accepted in the window, hit ratio
     - 4,991, 0.875
   * - cycles in which the fill buffer holds a beat
     - 86%
   * - data bits that toggle from one beat to the next at a port
     - 96.9%
   * - whole run
     - 6,416 cycles, window 3,640 ns

The lost dwords come to about 77 per line. One miss in sixteen loads gives 24.71 dwords a cycle, but the fill buffer
is then empty in a third of the cycles, and one in eight keeps about one line in the fill path at all times.

Reset sequence
~~~~~~~~~~~~~~

Each reset below is 40 ns long, which is the minimum of the interface for both at the testbench's 909 ps clock, unless
a longer one is named.
While the core domain is in reset the core agents keep ``req_valid`` high and the L2 agent keeps ``l2_req_ready``
high, so a transfer there would be seen.

#. ``core_rst_n`` alone in the middle of random traffic, after return beats were seen, then a load from every core
   in the first cycle after the reset, which must transfer on the fourth edge that samples the reset high.
#. ``core_rst_n`` alone, then a ``CTRL`` write in the first register cycle after it ends. It may end with an error
   and no effect, or run.
#. ``reg_rst_n`` alone in each of eight register cycles of an ``ID`` read, while core traffic goes on, and each
   time a read in the first register cycle after the reset, which must succeed.
#. Both resets together in mid-traffic, then a load and a register read at once.
#. ``core_rst_n`` in each of ten register cycles of a ``CTRL`` write, at three phases of ``core_clk``. The write
   must not end with an error. If it was acknowledged before the reset ended, ``CTRL`` must read 1 (the reset
   value), and if it was acknowledged more than 10 ns after, the write must have run.
#. A 100 ns core reset with a ``CTRL`` write starting 1 to 8 register cycles after it falls. A write that starts
   40 ns or more into the reset must end with an error and leave ``CTRL`` at 1.
#. ``test_mode`` high with ``scan_en`` low, which bypasses the reset synchronizers. A ``core_rst_n`` fall on an idle
   cache must bring every ``req_ready``, ``l2_req_valid`` and ``l2_fill_credit`` low one edge after it, and a
   ``reg_rst_n`` fall while the acknowledge of an ``ID`` read is still high must bring ``reg_ack`` low one edge after
   it. Without the bypass both would take three edges. ``test_mode`` is changed only while each reset port agrees
   with its synchronizer, and it is back at 0 before either reset ends, so the release follows the normal rule.
#. A core reset with core 3's credit budget at 0. Its load must not return for 150 cycles, and must return once it
   gives two credits.

Directed tests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - test
     - run
     - case and expected outcome
   * - lone loads
     - directed_a
     - each size from each core on an idle cache, once missing and once hitting; one return each, pending 0,
       ``HIT_COUNT`` one higher after each
   * - victim under hits
     - directed_a
     - line B is least recently used in a full set; a miss to a new line of that set is accepted and three cores
       load B starting 6 cycles before to 6 cycles after it; every return has B's data, and B must be evicted in
       at least one of the 13 offsets
   * - lookups around a fill
     - directed_a
     - a miss's fill is released with both beats back to back and three cores load the line from 4 cycles before to
       17 cycles after; the line is requested once and every load returns its data
   * - lookups around a fill, odd entry
     - directed_a
     - the same sweep while a held miss of tag half 0 takes the lowest miss-table entry, so the swept lines of half 0
       are in entry 1 (those of half 1 are already in entry 15); cores 1 to 3 send four loads each per offset
   * - interleaved fills
     - directed_a
     - two misses to one full set with their four beats in four orders (for example beat 0 of X, beat 0 of Y,
       beat 1 of X, beat 1 of Y); afterwards all six lines return their own data
   * - set pressure
     - directed_a
     - five lines of one set loaded by all cores, 25 loads each, in each tag half; then 17 misses with every fill
       held, of which exactly 16 are requested until fills are released, and all complete
   * - paired misses
     - directed_a
     - in sets 64 and 65, four lines are loaded and cores 0 and 1 then miss on a fifth and a sixth line of the set,
       both accepted on one edge; the first fill is sent 20 cycles after its request and the second once the first
       load has returned; both loads complete, and a load of each new line afterwards hits, so each line has a way
       of its own
   * - fill against a hit
     - directed_a
     - line A (``0x1000``) is present and core 0 misses on line B (``0x3000``) with a 16-dword load; beat 1 of B
       reaches the fill port from 8 edges before to 2 edges after the accepting edge of core 1's 4-dword load of
       ``0x1020``, with beat 0 sent about 30 cycles earlier or after core 1's load has returned; at each of the 22 cases
       core 1 gets A's data and hits, core 0 gets B's data, and B is requested once
   * - error injection
     - directed_b
     - with ``CTRL`` = 3 a missing load's line is filled with a bad check bit, so it must be requested again and
       ``TAG_ERROR_COUNT`` must rise; after ``CTRL`` = 1 the load completes, ``TAG_ERROR_COUNT`` equals the
       requests of that line less one, and the line then hits
   * - fills under hits
     - directed_b
     - three cores stream 16-dword hits while core 0 mixes 20 misses into its hits; every load of core 0 completes
       within 400 cycles
   * - bank fairness
     - directed_b
     - cores 0 and 1 stream 16-dword hits to even sets, in even and odd cycles; a one-dword hit of core 2 to an
       even set with ``addr[5]`` = 1 completes within 200 cycles while the streams go on
   * - credit fairness
     - directed_b
     - core 3 holds 2 credits and streams one-dword hits to even sets with one 16-dword hit to an odd set among
       them; the 16-dword load completes within 400 cycles while the stream goes on
   * - one-credit misses
     - directed_b
     - core 0 with 1 credit sends 30 missing loads of 1 to 8 dwords, and core 3 with 2 credits 10 missing
       16-dword loads; all complete
   * - hits beside waiting loads
     - directed_b
     - in each tag half, core 3 streams 300 one-dword hits alone and then again while cores 0 to 2 fill their
       request queues with loads of one line whose fill is held; the second stream may take at most one eighth
       longer than the first, because loads waiting on a fill take no lookups, and the held line is requested once
   * - register map
     - directed_c
     - reset values, writable bits of ``CTRL``, ``INV_ADDR_LO`` and ``INV_ADDR_HI``, ``COMMAND`` reads 0, writes
       to ``ID`` change nothing, five unlisted addresses give an error both ways and change nothing, ``COMMAND``
       values 0, 3 and 8 invalidate nothing, an invalidate written twice causes one miss, and counters clear on
       command and not on read
   * - invalidate of an outstanding miss
     - directed_c
     - core 0 misses on line X, the L2 reads X, then memory changes and core 2 loads X; ``INV_ADDR`` and
       ``COMMAND`` = 2 are written while the fill is held, core 3 loads X in that window, and the fill is released
       160 cycles later; the acknowledge must come after the fill and after the loads of cores 0 and 2 returned,
       and core 1's load after the acknowledge must miss and return the new data; it runs once with the beats in
       random order and once with beat 1 sent before beat 0
   * - invalidate-all of outstanding misses
     - directed_c
     - sixteen misses to lines in sixteen sets fill every miss-table entry with all fills held; ``COMMAND`` = 1 is
       written and the fills are released 150 cycles later; the acknowledge must come after the release and after
       every load returned, and a load of each of the sixteen lines after the acknowledge must miss
   * - pending cut-off
     - directed_c
     - load A (4 dwords, then 16 dwords) of wave 5 on an idle cache and load B of wave 5 accepted 1 to 16 edges
       later; pending must count B exactly when B was accepted on or before the edge that loaded A's last beat,
       and the sweep must hit both that edge and the next one
   * - abandoned command
     - directed_c
     - an invalidate-all waits on a held fill, line Y is loaded and filled during it, and ``reg_rst_n`` abandons
       the access; memory of Y changes and ``COMMAND`` = 2 for Y is written; its acknowledge must come after the
       held fill is released, and the load of Y accepted right after it must miss and return the new data
   * - register reset in an invalidate
     - directed_c
     - lines A and ``0x3080`` are present and their memory changes; ``COMMAND`` = 2 for A is written and a 40 ns
       ``reg_rst_n`` starts just after each ``reg_clk`` edge from the one that raises ``reg_req`` to the one that
       samples ``reg_ack`` (six edges, measured on an undisturbed access); ``COMMAND`` = 1 follows in the first
       register cycle after the reset and must be acknowledged without error, and 16-dword loads of both lines by
       core 0 after it must miss and return the new data
   * - stale acknowledge
     - directed_c
     - ``COMMAND`` = 2 for A waits on the held fill of core 0's miss and is abandoned by a 40 ns ``reg_rst_n``;
       the fill is released 0 to 12 edges after the reset ends, while the host at once writes ``INV_ADDR`` for
       line ``0x3080``, whose memory has changed, and ``COMMAND`` = 2; the abandoned access must not be
       acknowledged, the first acknowledge after the reset must come after core 0's load returned, and a load of
       ``0x3080`` after the command must miss and return the new data
   * - parked miss beside a waking entry
     - directed_d
     - fourteen held misses of tag half 1 take miss-table entries 15 to 2, line L of half 1 takes entry 1, and core
       1's one-dword miss on line X of half 0 takes entry 0 (the L2 request IDs are checked); with ``CTRL`` = 3 both
       fills get a bad check bit, so core 1 misses again once X has filled, with no entry free, and parks; X's beats
       go at edges T and T + 1 and L's at T + d and T + d + 1, for d from 2 to 7 with the probe in entry 0 of core
       1's request queue and d of 4 and 5 with the probe in entries 1, 2 and 3; the probe must take the first entry
       that frees, so X must be requested again before the held fills are released in every round, every load must
       complete within 3,000 cycles of the release, and ``TAG_ERROR_COUNT`` must rise by 2 a round
   * - waits beside streams
     - directed_d
     - in each tag half, cores 0 and 1 and then cores 2 and 3 stream 16-dword hits on even and odd edges; the third
       core (2, then 0) sends one-dword hits to each bank at four phases, and misses whose beat 1 is sent at four
       phases once beat 0 is written; a bank 1 hit must load the port register within 13 edges of its acceptance, a
       bank 0 hit within 10, and ``l2_fill_credit`` for the bank 1 beat must come within 7 edges of the beat (see
       Wait bounds)
   * - 16-dword loads on two credits
     - directed_d
     - core 0 gives exactly 2 credits and returns each at the earliest; a lone 16-dword hit has its first beat in
       the port register within 8 edges, a stream of twelve has first beats exactly 10 edges apart, and one sent
       behind a one-dword hit whose credit the core keeps for 0, 1, 2, 6 or 40 cycles has its first beat in the
       port register exactly 7 edges after the edge that counts that credit, with the second beat right after
   * - replacement policy
     - directed_e
     - in set 96 (tag half 0) and set 97 (tag half 1), for each of the 24 orders: an invalidate clears the set,
       four lines fill its ways, they are touched in that order (the third touch by two cores on one edge, which
       may share a lookup), a fifth line misses, and all five are loaded again; the loads go one at a time on a quiet
       cache, and before each one the model, which must hold a single state for the set, predicts a hit or a miss
       with its victim; the load must make exactly the predicted line requests
   * - largest wave count
     - directed_e
     - for each core ``c``, with ``a`` = ``c`` + 1 and ``b`` = ``c`` + 2 (mod 4): ``c`` waits on a held miss, takes
       a 16-dword hit at ``E - 8`` and one-dword hits in line half 1 at ``E - 7`` and ``E - 6``, which join the
       16-dword loads of ``a`` and ``b`` as second-beat members, and three held misses at ``E - 2``, ``E - 1`` and
       ``E``; the held fills are then released one at a time, and ``corei_ret_pending`` of the wave must read 7,
       6, 5, 4, 3, 2, 1 and 0 on its eight beats
   * - replay after a fill
     - directed_e
     - with ``CTRL`` = 3, in each tag half, a line's two beats are released back to back and cores 1 to 3 load it
       2 to 9 edges after the last beat, so that a lookup reads the tag row right after the tag write, matches the
       filled entry and is replayed (the match, filled outcome of *Lookup pipeline*); all loads complete once
       ``CTRL`` is back at 1
   * - hang case A
     - hang, hang_a
     - with 10 credits a core, each returned in the cycle after its beat, core 0 loads lines A to D of set 0x46
       (``0x177e3bfedc6``, ``0x216a440de46``, ``0x1bef0ca03c6``, ``0x09ccfc7a546``) at edges 0 to 3, which take
       every way of the set while their fills are held; cores 1 to 3 load E (``0x20701bb53c6``), F
       (``0x14af8733fc6``) and then A to D again at edges 15, 16, 20 and 21; the eight beats of A to D are sampled at
       edges 48 to 51, 55, 57, 59 and 61; all sixteen loads must return
   * - hang case B
     - hang, hang_b
     - credits 10, 6, 4 and 2; an invalidate empties a random set, and each core sends four loads of random size to
       line A or B of it while the L2 holds ``l2_req_ready`` low; 150 cycles later ``CTRL`` = 2, the L2 takes the
       requests and answers at once, and 300 cycles later ``CTRL`` = 0; all sixteen loads must return
   * - hang case C
     - hang, hang_c
     - with 16 credits a core, every core offers a load in every cycle, each to a new line (consecutive line
       addresses) of random size and wave, and the L2 takes every request and sends both beats at once; every load
       must return, at depth 4 and at depth 12

Wait bounds
~~~~~~~~~~~

The fairness rules of *Lookup pipeline* (sections Reservations, Fairness bound and Fill slots) limit how long a pick or
a fill write can wait, and waits beside streams checks those limits at the ports. Two cores stream 16-dword hits in
one tag half, one granted on even and one on odd cycles, so every cycle's grant holds bank 1 for the first reads of
the next cycle's grants. Edges are counted from the accepting edge, as for the hit latency.

- A one-dword hit of bank 1 is first decided at edge 2. Bank 1 is held by the previous cycle's 16-dword grant at
  every decision, so the pick fails at edges 2 to 5 and is starving from edge 6. At edge 6 bank 1 is still held by
  the grant of edge 5, but the half grants no 16-dword pick in that cycle, so the hit is granted at edge 7 and loads
  the port register at edge 13.
- A one-dword hit of bank 0 meets only the cycle's own primary pick, since a 16-dword grant holds bank 0 for its own
  cycle alone. Round robin over the three cores with picks grants it by edge 4, and it loads the port register by
  edge 10.
- A fill beat's bank write request is loaded one edge after the beat is sampled and is granted at the next edge. The
  bank write and ``l2_fill_credit`` come 3 edges after the grant, and the L2 samples the credit one edge later, 6
  edges after the beat on an idle cache. A bank 1 write waits one cycle at most for the previous cycle's 16-dword
  grant, and with no starving pick in the half nothing holds it longer, so the credit comes within 7 edges.

On the RTL the longest waits are 13 edges for bank 1 hits, 9 for bank 0 hits and 7 for the fill credits, so both
bounds that bank 1 sets are reached.

The figures of 16-dword loads on two credits come from the table of the specification (section Return credits). A
credit counted at edge K serves a grant at K + 1, whose first beat loads the port register at K + 7. The second credit
of a 16-dword grant at G is counted at G + 9, so a core with 2 credits is granted again at G + 10.

The one-credit rule of the interface was settled by a single run at the ports, outside the runs above, in which core
0 gave 1 credit and sent a 16-dword hit. The load did not return, core 0's later loads in both tag halves waited
behind it, and misses of other cores in its tag half waited with their beats held in the fill buffer. Once the buffer
was full, misses in the other half waited too, while hits of other cores went on. A second credit some 470 cycles
later released every load, and the 16-dword load returned both beats back to back. A run that sent the same load
while core 0 gave 1 credit throughout ended with the watchdog.

Replacement checks
~~~~~~~~~~~~~~~~~~

The reference model keeps, for every set, the states that the policy of the interface (section Replacement)
allows, given what the ports have shown so far. A state holds the line and valid bit of each way, the miss that
holds a way, and the three pseudo-LRU bits with those that are known. The model takes the times of its events from
the windows of the interface: a hit from its first beat, a miss from the first appearance of its line request, a
tag write from the fill beats and the first hit of the line after them, the end of a hold from the hits of the
loads that may have waited, and an invalidate from its register access. Events whose windows may interleave are
run in every order and spacing that the windows allow, and both outcomes of each free case are kept. A state in
which a hitting line is not valid, or in which a requested line is still present, is dropped, and the run fails
when no state is left. The model settles its events whenever the testbench waits for a quiet cache, and at the
end of every run.

A set is left open, and its hits and requests go unchecked, after any of these:

- a register write of unknown outcome, that is one abandoned by a register reset,
- a fill that may carry a bad check bit, because ``CTRL`` bit 1 may have been set during its tag write window,
- a line request whose fill is never seen to hit,
- more than 16 states, or a search beyond its limits (12 events with uncertain edges or 400 placed ones in one
  group, or 2,048 combinations of edges).

An open set is known again after a core reset, or after an invalidate that covers it while none of its lines is
outstanding. Its ways are then invalid and its bits unknown, and the next fills make them known.

The directed test replacement policy needs a single state before every load, so there the model predicts each
outcome outright. In the random runs the model checks the policy wherever the windows fix it, and leaves free the
two free cases of the interface and the sets that it leaves open.

At commit 95518bf the runs check these shares of their hits and line requests against the policy (the rest fall in
open sets). All runs pass.

.. list-table::
   :header-rows: 1

   * - run
     - hits checked
     - line requests checked
   * - ``+test=random +seed=1``
     - 132 of 6,000
     - 42 of 1,298
   * - ``+test=random +seed=2 ...``
     - 3,683 of 6,000
     - 888 of 1,623
   * - ``+test=random +seed=3 ...``
     - 40 of 6,000
     - 11 of 36
   * - ``+test=peak``
     - 4,088 of 4,192
     - 504 of 512
   * - ``+test=power_virus``
     - 3,838 of 4,384
     - 1,019 of 1,115
   * - ``+test=resets``
     - 368 of 368
     - 25 of 25
   * - ``+test=directed_a`` to ``directed_d``
     - 7,703 of 8,162
     - 856 of 996
   * - ``+test=directed_e``
     - 768 of 832
     - 382 of 438

The random runs leave most of their sets open for two reasons. Their sets see a lookup every few cycles, so the
windows of misses and fills chain beyond the limits of the search, and 15 or more misses are often outstanding,
when a miss of another line may wait on an entry and hold it, so those holds stay open until the cache is quiet at
the end of the run. In directed_e the open sets are those of the error-injection step. The counts of resets leave
out the requests that its core resets dropped.

A separate simulation, outside the testbench and the repository, printed the design's internal edges beside the
model's windows for every run of ``design.json`` at commit 95518bf: the tag reads of misses that took an entry, the
tag writes, the ends of holds, the taken invalidates and the tag reads that hit. Every edge fell inside its window.
The exceptions are invalidates of accesses that a register reset abandoned (directed_c) and requests that a core
reset dropped (resets), which the model does not time but leaves open or forgets. The same comparison had first
found four holds in directed_a that ended one or two edges after a narrower window, because misses of other lines
waited on their entries. Commit 95518bf widened those holds.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - row
     - covered by
   * - R1
     - ``+test=peak`` (``peak_dwords_per_cycle``, goal at least 32)
   * - R2
     - lone loads (directed_a)
   * - R3
     - victim under hits (directed_a)
   * - R4
     - lookups around a fill (directed_a)
   * - R5
     - interleaved fills (directed_a)
   * - R6
     - set pressure (directed_a)
   * - R7
     - error injection (directed_b); the start from random and all-ones memories is the sign-off gate simulation,
       not this bench
   * - R8
     - ``+test=power_virus`` and fills under hits (directed_b)
   * - R9
     - ``+test=resets``, items 2, 4, 5 and 6
   * - R10
     - no bench test, the floorplan's track table and the first global route cover it
   * - R11
     - one-credit misses (directed_b), 16-dword loads on two credits (directed_d)
   * - R12
     - ``+test=peak`` at exactly 10 credits
   * - R13
     - the reset output check, which runs on every edge after each fall of ``core_rst_n`` in every run
   * - R14
     - no bench test, the IR run covers it

.. list-table::
   :header-rows: 1

   * - ordering case
     - covered by
   * - a load accepted after an invalidate-by-address of a line with an outstanding miss returns new data, and the
       entry's waiters are served
     - invalidate of an outstanding miss (directed_c)
   * - ``ret_pending`` cut-off on the edge that loads the last beat
     - pending cut-off (directed_c)
   * - fairness against two 16-dword streams, and against one-beat loads taking each returned credit
     - bank fairness and credit fairness (directed_b), with the bounds of waits beside streams (directed_d)
   * - a command after a register reset is not acknowledged by the abandoned one
     - abandoned command and stale acknowledge (directed_c)

Protocol model counterexamples
------------------------------

The protocol models list seven directed tests (doc/protocol_models.rst, section Directed tests). Every one of them
runs in the bench. Tests 1 to 3 are new steps, and tests 4 to 7 are covered by steps that were already there, with
the beat order of test 6 and the same-cycle pair of test 7 added.

An invalidate by address clears every way of its set that no entry holds. Lines A and B share set 64, so an
invalidate of either would also clear the other. Tests 1 and 2 therefore take their second line from set 66
(``0x3080``), where only the command under test can invalidate it. In the same way test 3 invalidates B before it
loads A, so that A is present for core 1's hit.

.. list-table::
   :header-rows: 1

   * - model test
     - bench step (run)
     - notes
   * - 1, register reset in an invalidate
     - register reset in an invalidate (directed_c)
     - new; the second line shows that the invalidate-all has run and not only the abandoned invalidate of A
   * - 2, stale acknowledge after a register reset
     - stale acknowledge (directed_c)
     - new; target line ``0x3080`` in place of B
   * - 3, fill write against a hit's read
     - fill against a hit (directed_a)
     - new; both places of beat 0 are run at every offset, and the accepting edge and the beat's edge are checked
   * - 4, lone load (rule 1)
     - lone loads (directed_a)
     - every size from every core, missing and hitting, at random offsets in lines of both tag halves
   * - 5, victim under a hit stream (rule 2)
     - victim under hits (directed_a)
     - three cores load the victim at offsets from 6 cycles before to 6 after the miss, and the victim must be evicted
       at one offset at least
   * - 6, invalidate against an outstanding fill (rule 7)
     - invalidate of an outstanding miss (directed_c)
     - the second pass with beat 1 sent first is new
   * - 7, named wait (rule 5)
     - paired misses (directed_a), with interleaved fills and set pressure
     - the same-cycle pair is new; with four ways, two misses to a full set always find victim ways, so a parked miss
       is reached by the seventeenth miss of set pressure, which finds no free entry

All seven pass on the RTL.

Mutation survivors
------------------

The sign-off mutation check left six survivors with the earlier bench. Five were then caught by new checks, and the
sixth cannot change any output. With ``+test=directed_d`` in the runs, the check caught 29 of the 30 mutants drawn
over all modules and all 20 drawn in control logic, with survivor 25 left. Since misses with no free entry or way
park, survivor 18 cannot change any output either.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 0
     - A lookup that matches an outstanding entry always counts it as filled, so loads of a line whose miss is
       outstanding replay instead of waiting.
     - Hits beside waiting loads (directed_b). The replays take lookups of tag half 1, and the stream took 1,054
       cycles against 606 alone. Caught.
   * - 13
     - The bypass of the register-domain reset synchronizer is lost in test mode.
     - Reset item 8 (resets). ``reg_ack`` stays high for two more edges. Caught.
   * - 18
     - When a half 0 outcome makes a load of core 1 wait on entry ``e``, the queue checks the wake-up of entry
       ``e`` with bit 0 cleared.
     - Cannot change any output since misses with no free entry or way park instead of waiting on a named entry.
       The check matters only when a wait outcome lands in the very cycle that its entry wakes. Rule 3 rules this
       out for a match, and a tag write closes its own half to the lookups that could reach that cycle, and a wait
       on an allocated entry never meets its wake-up. The named wait on an entry of the other tag half was the only
       way there.
   * - 20
     - One core's 16-dword pick ignores a waiting bank 1 fill write and a starving pick that needs bank 1.
     - Waits beside streams (directed_d). When that core's turn falls in the cycle in which the half holds 16-dword
       picks back, it is granted and bank 1 stays taken for one more cycle. The bank 1 hit then takes 14 edges and
       the bank 1 fill credit 8, one over each bound of Wait bounds, in the streams of cores 2 and 3 in half 0.
       Caught.
   * - 25
     - When entry ``i`` of core 0's queue is picked, the counted flags gathered from the entries before it are
       dropped.
     - Not caught, and no test can catch it. Only the oldest candidate is selected, so the flags gathered before
       the selected entry are always 0. A real loss of the flag would leak a waiter count, which the invalidate-all
       at rest at the end of every run would show.
   * - 109
     - An invalidate marks the entries that it does not cover, so an invalidate-all marks none.
     - Invalidate-all of outstanding misses (directed_c). A line that was outstanding hit after the acknowledge.
       Caught.

On the RTL with the finer clock gates (commit b8c6493) the mutants are drawn anew. The check catches 29 of the 30
mutants drawn over all modules, with survivor 25 again, and 18 of the 20 drawn in control logic, and it proves two
more equivalent: each keeps a clock gate open in more cycles than it must, which cannot change a register. The two
control survivors were answered once the testbench could be changed.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 97
     - Tag half 0 updates its pseudo-LRU bits at every lookup, as if each were a hit on the way of the compare
       register (drawn as ``compare_hit`` stuck at 1 in the condition of the update).
     - Caught. The bits of half 0 move on misses and on cycles without a lookup, so later misses take other ways
       than the policy allows. The replacement model finds no state that explains the line requests in
       ``+test=power_virus``, the first run that the check tries. Rerun by hand at commit 95518bf, the same mutant
       also fails ``+test=directed_e`` (replacement policy in set 96, where a load predicted to miss hit) and
       ``+test=random +seed=1``, and passes ``+test=random +seed=2``. A hand-made copy that updates the bits at
       every lookup, built outside the repository at commit d881d47, failed directed_e in the same way.
   * - 101
     - Bit 4 of a wave counter of core 2 (wave 16) is stuck at 0.
     - Not caught, and no input can catch it. A core has at most 7 loads outstanding at the delivered depth
       (specification, section Outstanding loads), so no wave counter reaches 16 and its bit 4 is never set. Largest
       wave count (directed_e) brings one wave of every core to 7 and checks ``ret_pending`` on every beat down to 0,
       and every run fails if a core or a wave ever has more than 7 loads outstanding. The bound is an argument from
       the RTL and was not proved formally. The sign-off check does not settle it within its minute and keeps the
       mutant as a survivor.

With the new bench the sign-off mutation check of commit 95518bf catches 29 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic, and proves two more equivalent (the clock-gate mutants above).
The survivors are 25, which no test can catch, and 101, which no input reaches.

With misses that find no free entry or way parked, the check of commit 649a5a1 draws anew and catches 28 of the 30
mutants drawn over all modules and 19 of the 20 drawn in control logic, proving one more equivalent. None of the
three survivors can change an output:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 19
     - The same-cycle wake-up check of queue 1 reads entry ``outcome_entry[0]`` with bit 0 cleared.
     - Not caught. It acts only when a wait outcome meets its entry's wake-up in the same cycle, which no input
       reaches since misses park (see Coverage, request queue line 212).
   * - 26
     - In queue 0's pick, the counted bits gathered from the entries before the selected one are dropped.
     - Not caught. The selected entry is the only one, since the pick selects exactly one entry, so the bits
       gathered before it are always 0.
   * - 102
     - Bit 4 of a wave counter of core 2 (group 2 of its wave counters) is stuck at 0.
     - Not caught, as survivor 101 above: no wave counter reaches 16.

Coverage
--------

The sign-off coverage check of commit 95518bf reaches 99.65% of lines (1,132 of 1,136) and 99.10% of branches
(329 of 332), up from 99.47% and 98.49% before the directed_e run. Replay after a fill (directed_e) covers the
replay of a lookup that matches a filled entry, in the miss table (line 166) and in the request queue (line 198),
which no run had reached.

The three branches left are in the core side of the register block, and no input reaches them. The access
request that the core side synchronizes comes from a ``reg_clk`` register, so it stays high for at least one
``reg_clk`` period, 11 ``core_clk`` cycles, and never falls during the single cycles of the execute and issue
states (lines 243 and 255). The issue state never finds the command engine busy (line 258), because the access
stays in the busy state until the engine reports its command done, and both sides share the core reset.

Since misses that find no free entry or way park (commit e321e78), the check of commit 649a5a1 reaches 99.66% of
lines (1,173 of 1,177) and 98.81% of branches (333 of 337). The fourth branch left is the request queue's wake-up of
an entry in the very cycle of its wait outcome (line 212). Only the named wait of a miss with no free entry reached it:
a wait on a newly allocated entry cannot meet its wake-up, and a matched entry's tag write closes its half to the
lookups that could reach that cycle. The branch is kept, since a lost wake-up would hang its load.

Four-state reset check
----------------------

``tb/algedi_sdc_xcheck_tb.sv`` is a small separate bench for a four-state simulator. It holds both resets for 60 ns
with every input at a known value and then checks on 60 cycles that no ``req_ready``, ``ret_valid``,
``l2_req_valid``, ``l2_fill_credit``, ``reg_ack`` or ``reg_error`` is unknown. It ends with a fatal error when any is.
The script that runs it is in ``tools/sim``.

Four-state runs of the bench
----------------------------

Every run of the bench also passes in the four-state simulator, on the RTL and on the routed netlist
(``make bench-4state-rtl``, ``make bench-4state-netlist``). There a register or SRAM word that was never written
stays unknown, while sign-off's runs give it some value. The reference model and the register host take two-state
values and would read an unknown bit as 0, so the bench fails a return beat, a line request or a register reply
with unknown bits at the edge where it samples them. With the kit's data SRAM model as installed, whose write ORs
into the unknown word, this check fails first, at 107 ns of the random run.

Not checked
-----------

- Whether the cache merged loads. ``CTRL`` bit 0 changes only performance, so the bench checks the data and the
  register value, not the merge itself.
- That a write to a read-only register, or of a ``COMMAND`` value that does nothing, completes without
  ``reg_error``. Only the lack of effect of a write to ``ID`` is checked.
- A random start state of the design, which the sign-off gate simulation covers.
- More than 31 credits held in the cache, which the interface forbids.
- The replacement choice in the cases that the interface leaves free, and in sets that the replacement model leaves
  open (see Replacement checks). Most sets of the random runs are left open.
- Whether a core can have more than ``REQ_QUEUE_DEPTH`` + 3 loads outstanding (7 at the delivered depth) by some
  sequence that the argument of the specification misses. Every run checks the bound, but it was not proved formally.
- Three branches of the register block and one of the request queue that no input reaches (see Coverage).
