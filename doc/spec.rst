Specification of algedi-sdc
===========================

algedi-sdc is the scalar data cache that four GPU compute cores share. It holds 32 KB of read-only data in 64-byte
lines, four ways by 128 sets, and serves wave-uniform loads of 1, 2, 4, 8 or 16 dwords. Hits spread over its four data
banks sustain one 16-dword load per core every second cycle, 32 dwords a cycle in all. Misses go to the L2 as line
requests, and the lines come back as fill beats over a credit link. The chip carries 24 copies, one per four cores, so
the cache is built and signed off as one flat tile in ASAP7 at 1.1 GHz.

What the cores, the L2 and software see is given in the document *Interface of algedi-sdc*. This document explains how
the cache is built and derives its sizes and margins. The lookup pipeline is detailed in *Lookup pipeline*, the
register block in *Register block and resets*, the floorplan in *Floorplan*, and the protocol models in *Protocol
models*.

Organization
------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - note
   * - capacity
     - 32 KB
     - 512 lines of 64 bytes
   * - sets and ways
     - 128 by 4
     - set = address bits 12 to 6
   * - tag
     - 35 bits and 7 check bits
     - address bits 47 to 13, SECDED code
   * - tag halves
     - 2
     - set bit 0 picks the half, each half has one fakeram7_64x256 macro
   * - data banks
     - 4
     - each two fakeram_256x128 macros side by side, 256 bits by 256 rows
   * - valid bits
     - 512 flops
     - one per way and set
   * - pseudo-LRU bits
     - 384 flops
     - three per set, a binary tree over the four ways
   * - request queues
     - 4 by ``REQ_QUEUE_DEPTH``
     - 4 entries, the legal depth nearest the planned cell count
   * - wave counters
     - 4 by 64 by 5 bits
     - outstanding loads per wave
   * - miss table
     - 16 entries
     - one line request each
   * - fill buffer
     - 4 beats of 256 bits
     - fed by the L2 credit link

Address use
~~~~~~~~~~~

Address bit 5 selects the 32-byte half of a line and bits 4 to 2 the dword inside that half. A line's two halves lie in
the two banks of its tag half: bank ``2 * set[0] + addr[5]`` holds half ``addr[5]`` of every line whose set has parity
``set[0]``, at row ``{set[6:1], way}``. A tag macro row holds the four ways of one set, 64 bits a way, of which 42 are
used.

As an example, a 16-dword load of address 0x0000_1234_5640 has set 0x19 (odd, so tag half 1), reads bank 2 at row
``{0x0C, way}`` for its first beat and bank 3 at the same row for its second beat.

Throughput
----------

A 16-dword hit keeps each of the two banks of its tag half busy for one cycle, one cycle apart. So each tag half can
grant a 16-dword hit every cycle, whatever the set, and the four banks read every cycle. Two grants a cycle at 16
dwords each give 32 dwords a cycle. Each core then gets a grant every second cycle and takes one beat a cycle at its
port, which is the port's limit. Peak throughput does not depend on ``REQ_QUEUE_DEPTH``, because a hit leaves its
queue at the compare stage and the queue only has to cover the pick and grant stages. 32 dwords a cycle needs a
16-dword hit of each tag half waiting in every cycle, for example cores 0 and 1 on one half and cores 2 and 3 on the
other, or each core alternating halves.

Return credits
~~~~~~~~~~~~~~

A credit is taken at the grant, edge 2 of a load, and comes back as follows, counting edges from the grant at edge G:

.. list-table::
   :header-rows: 1

   * - edge
     - beat 0
     - beat 1
   * - G
     - credit taken by the grant
     - credit taken by the grant
   * - G + 6
     - loaded into the port register
     - 
   * - G + 7
     - sampled by the core, which raises ``corei_ret_credit``
     - loaded into the port register
   * - G + 8
     - credit counted by the cache
     - sampled by the core, which raises ``corei_ret_credit``
   * - G + 9
     - first grant that can use it
     - credit counted by the cache
   * - G + 10
     - 
     - first grant that can use it

A core at peak is granted at G, G + 2, G + 4 and so on, two beats a grant. When the grant at G + 10 is decided, the
grants at G + 2, G + 4, G + 6 and G + 8 still hold 8 credits, and the new grant needs 2 more. Both credits of the grant
at G are back in time. So a core needs exactly 10 credits to take a beat every cycle, and with 9 it cannot be granted
every second cycle. The peak throughput test runs with 10.

Fill credits
~~~~~~~~~~~~

The fill buffer holds 4 beats, two lines, so the L2 holds 4 fill credits after reset. A beat leaves the buffer when its
bank write is done, and the fill path gets its bank slot within the bounded wait of *Lookup pipeline*. Two lines in the
buffer let one line's beats wait for their slots while the next line arrives.

Hit latency
~~~~~~~~~~~

An uncontended hit is accepted at edge 0, picked at 1, granted at 2, reads its tag at 3, compares at 4, reads its bank
at 5, registers the bank output at 6 and the crossbar at 7, and loads the port register at 8. So its first eight dwords
are at the port 8 cycles after acceptance, which is the limit, and no stage can be added between edges 0 and 8.

Outstanding loads
~~~~~~~~~~~~~~~~~

The wave counters and ``corei_ret_pending`` are 5 bits wide, but a core can never have more than
``REQ_QUEUE_DEPTH`` + 3 loads outstanding (7 at the delivered depth of 4), so a wave's count stays below 16. We count
from the grant at edge ``G`` of a load, as in *Lookup pipeline*.

A load keeps its queue entry from its acceptance until a lookup hits. The outcome of that hit frees the entry at edge
``G + 3``, and the last beat is loaded into the port register at ``G + 6``, or at ``G + 7`` for a 16-dword load and
for a one-beat member that rides on a 16-dword load's second beat. Misses, waits and replays keep their entries. So at
any edge ``E`` the outstanding loads of a core are the loads in its ``REQ_QUEUE_DEPTH`` entries and the hits that were
freed at ``E - 3`` to ``E`` and whose last beat comes after ``E``.

A core is granted at most once a cycle, so its outcomes, and the entries they free, come at most one an edge. An entry
freed at ``E`` is empty after ``E``, since ``corei_req_ready`` is a register and the next load can be accepted at
``E + 1`` at the earliest. So at most three entries hold a new load while the hit that left them is still outstanding,
the ones freed at ``E - 3``, ``E - 2`` and ``E - 1``, and the core has at most ``REQ_QUEUE_DEPTH`` + 3 loads
outstanding, 7 at the delivered depth and 15 at the largest allowed depth of 12. The return slots allow all three: a
hit freed at ``E - 3`` must end at ``E + 1``, which only a 16-dword hit or a second-beat member granted at ``E - 6``
does, and the hits freed at ``E - 2`` and ``E - 1`` end at ``E + 2`` and ``E + 3`` as second-beat members of other
cores' 16-dword loads. The port takes one beat a cycle, and four beats need no more than 4 credits.

.. list-table::
   :header-rows: 1

   * - edge
     - core ``c``
   * - ``E - 8``
     - accepts a 16-dword hit of line X, its queue already holding one waiting miss
   * - ``E - 7``, ``E - 6``
     - accepts a one-dword hit in line half 1 of line Y, then one of line Z; cores ``a`` and ``b`` accept
       16-dword loads of Y and Z on the same edges
   * - ``E - 6`` to ``E - 4``
     - granted X, then Y and Z as second-beat members of the loads of ``a`` and ``b``
   * - ``E - 3`` to ``E - 1``
     - the three hits free their entries
   * - ``E - 2`` to ``E``
     - accepts three misses into the freed entries
   * - ``E``
     - first beat of X with ``corei_ret_pending`` = 7, then 6, 5 and 4 at ``E + 1`` to ``E + 3``

This is an argument from the RTL and not a formal proof. The testbench checks the bound on every edge of every run
and reaches it with the sequence above on every core.

Clocks
------

``core_clk`` runs at 909 ps and clocks all the cache logic, the macros and the core and L2 ports. ``reg_clk`` runs at
10 ns and clocks only the register side of the register block. The two are asynchronous. The only crossings are the
register handshake (request and acknowledge through two-flop synchronizers, with address, data and read data held
stable while the handshake is up) and the state of the core reset seen in ``reg_clk``. In scan shift both clocks run at
10 ns.

Clock gates
~~~~~~~~~~~

Clock gates sit in front of the wide registers: request queue entries, the bank output registers, the crossbar and
port registers, and the fill buffer slots. Each is a kit ICG cell behind the wrapper ``sdc_clock_gate``, with its test
enable on ``scan_en``, so scan shift reaches every flop. No gate's enable comes from an input port, except those of
the wave counters below, because a gate's clock pin is about 190 ps earlier than the registers that the port budgets
count from. A queue entry or fill slot is therefore clocked while it is the next free one, loads whatever the port
shows, and is marked taken only on a transfer.

State that changes rarely is gated as well, in groups. At a typical load (the random run of the testbench) these
registers took the clock in almost every cycle while their data held, and such a flop costs about 1.3 uW at 1.1 GHz
whatever its data does (runs/power_recovery.rst, clock gating report).

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - flops a gate
     - enable, and the registers it is taken from
   * - wave counters
     - 8 per core, one per 8 waves (wave bits 5 to 3)
     - 40
     - reset, an accepted load of a wave of the group (the accept port), or the last beat of such a load (the beat
       descriptor registered at edge 7)
   * - miss-table line and way
     - 16, one per entry
     - 44
     - the allocation of the entry by either half, formed at the compare stage
   * - valid and pseudo-LRU bits
     - 8 per tag half, one per 8 sets (set bits 5 to 3)
     - 56
     - reset, a lookup of the group (the compare register), a fill's tag write (the registered tag read of the fill
       slot), a release clear (the release register) or a walk row (the walk register)

Every register keeps the next-state logic it had without the gate, and each enable is built from the same signals
that make that logic change the register. So while a gate is closed the next state equals the held value and no write
is lost. The lookup term of the valid and pseudo-LRU gates opens for any lookup, hit or miss, which covers the hit
update, the clear of failing ways and the victim clear, since each of these comes only with a lookup. It is taken
from the compare register beside the bits and not from the victim clear, which arrives late from the miss table. An
invalidate of one line clears its set through the walk register, as a walk of one row, so the walk term covers both
commands. The enables of the reset registers include the reset, so the reset loads them at the same edge as before,
and every register that an enable is taken from is reset. The miss-table lines have no reset.

Group sizes follow from the hit stream of the power virus, in which each core takes a sixteen-dword hit at most every
second cycle, so it accepts and retires at most one load every two cycles. At most two of a core's eight wave groups
then open in a cycle. A gate costs about as much as one flop. Groups of four waves would save under 0.1 mW more in
all, for twice the gates and twice the enables that the accept port must reach. Each tag half compares at most one
lookup a cycle, so one of its eight groups is open beside the occasional fill, release or walk row, and groups of four
sets would save about 0.05 mW more for 16 more gates.

The wave counters take their enable from the core port, since a counter counts up at the edge that accepts its load.
Their gates decode only the accepted valid and wave bits 5 to 3. The request-queue gates once missed setup by about
100 ps when they were fed from the port (``runs/grt_first.rst``), because those gates drove deep branches and sat
about 190 ps ahead of their registers. The wave gates drive 40 flops each, and their enable paths are timed by
sign-off like every other path (``runs/power_recovery.rst``).

Resets
------

Each reset input goes through a two-flop synchronizer in its own domain and then acts synchronously, because no ASAP7
scan flop has an asynchronous reset. With ``test_mode`` at 1 the synchronizer is bypassed so that scan test controls the
reset directly.

The first flop samples the reset at edge k1, the second at k2, and the logic resets at k3, the third edge at which the
reset input is low. So the core outputs are quiet from k3. The logic needs the reset at one edge only, but the
register side must also see a core reset, through a second two-flop synchronizer in ``reg_clk``. With ``Tr`` the
``reg_clk`` period and ``Tc`` the ``core_clk`` period, a level of ``4 Tr`` is sampled low by at least three
``reg_clk`` edges whatever the phase, which covers both stages of that synchronizer. The register block adds its own
bound, ``L > 2 Tr + 3 Tc``, so that an acknowledge that the register side has already taken is not answered twice
(*Register block and resets*, section Minimum length of ``core_rst_n``). So ``core_rst_n`` must last at least the longer
of ``4 Tr`` and ``2 Tr + 4 Tc``, which is 40 ns for any ``core_clk`` period up to 5 ns and ``20 ns + 4 Tc`` for a
slower one.

``reg_rst_n`` clears the register side. It takes three ``reg_clk`` edges to act, which drops the handshake request,
and the request stays low until the end of the reset has passed the register side's synchronizer, at least ``L - Tr``
in all. The core side must see that fall through its two-flop synchronizer, which needs the request low for more than
``3 Tc``. So ``reg_rst_n`` must last at least ``4 Tr`` (three edges to act and one period held low) and ``Tr + 3 Tc``,
and it has the same minimum as ``core_rst_n``, which covers both.

Test
----

Scan is full scan with 16 chains, 15 on ``core_clk`` and one on ``reg_clk``, so no chain crosses a domain and no lockup
latch is needed. Flops are swapped for scan flops after the floorplan and stitched by location after global placement.
No chain ends on a synchronizer's first stage. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are
held at 1, and every port is timed against a 5 ns budget. In ``func`` both are held at 0.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``core_clk`` setup
     - 909 ps at SS (0.63 V, 100 C), 27 ps uncertainty, 5% derate on cells and nets
   * - ``core_clk`` hold
     - SS and FF, 8 ps uncertainty
   * - macros
     - 10% derate, since their only timing view is typical
   * - core ports
     - 360 ps outside, 549 ps inside
   * - L2 ports
     - 500 ps outside, 409 ps inside
   * - register port
     - 5 ns on ``reg_clk``
   * - drivers and loads
     - BUFx2_ASAP7_75t_L drives every input, every output carries 5 fF

The compare stage is the tightest. The tag macro's clock-to-output is 218 ps typical, or 240 ps with the 10% derate.
That leaves about 580 ps, after 27 ps of uncertainty, setup and skew, for the check bits, the four-way compare and the
hit. Miss-table matches come from flops, because the line address is known from the grant, so they stay off that path.
The return stage holds the one-cycle update of the wave counter and the credit count, which the architecture does not
allow to be pipelined.

Power and IR drop
-----------------

The static drop limit is 3% per rail at 1.25 times the power-virus power, which is 2.4% at the power-virus power itself
(3% / 1.25). Power is measured at the typical corner on the ``+test=power_virus`` run of the testbench, over the
window between its figures ``power_virus_start_ns`` and ``power_virus_end_ns``. In that window all four cores stream
16-dword hits over all four banks, consecutive beats at a port toggle nearly every data bit, and one load in eight
misses, so fills stream beside the hits (*Test plan* gives the figures). Each data macro
must count 3.5 mW and each tag macro 2.5 mW in that power. The grid is described in *Floorplan*.

Speed grade at 1.2 GHz
----------------------

The tile also comes in a 1.2 GHz grade, with ``core_clk`` at 833 ps at SS. It is the same design: the frozen RTL,
the same outline of 274.752 by 171.720 um, the same pins, power grid, bump lattice and M7 reservation. A top can
therefore put either grade into one slot without changing its floorplan, grid or bus. The limit on the period is the
specification's, and every other bar, budget and goal is the 1.1 GHz grade's.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` period at SS
     - 909 ps
     - 833 ps
   * - uncertainty and derates
     - 27 ps setup, 8 ps hold, 5% OCV, 10% on the macros
     - the same
   * - core ports, 360 ps outside
     - 549 ps inside
     - 473 ps inside
   * - L2 ports, 500 ps outside
     - 409 ps inside
     - 333 ps inside
   * - compare stage after the tag macro's 240 ps
     - about 580 ps
     - about 504 ps
   * - register port, scan shift
     - 5 ns on ``reg_clk``; both clocks at 10 ns in shift, 5 ns at every port
     - the same
   * - SLVT
     - at most 32% of cells
     - the same
   * - peak throughput, hit latency
     - 32 dwords a cycle, 8 cycles
     - the same, in cycles
   * - sign-off configuration
     - signoff/algedi_sdc.toml
     - signoff/algedi_sdc_1200.toml
   * - design file, build folder
     - design.json, build/
     - design_1200.json, build/grade_1200/

The inside budgets are the period less the outside delay (833 - 360 = 473 ps and 833 - 500 = 333 ps). The compare
stage loses the same 76 ps, so it has about 504 ps for the check bits, the four-way compare and the hit.

Both grades read one functional SDC. Its only variable is ``CORE_CLK_PERIOD`` in ps, which is 909 when it is unset
and 833 in the grade's configuration and flow. The crossing bound of the register block and the bound on the two
reset inputs are one ``core_clk`` period, so they follow it. The port budgets keep the clock reference of the 1.1 GHz
grade, the mean clock arrival at the registers (doc/integration.rst).

Synthesis, placement and routing run again for the grade from the same RTL. Only the constraints and the closure
settings in flow/config_1200.mk differ. Both grades place their pins from flow/pins_1200.tsv, the 1.1 GHz grade's
pin shapes as released in release 1.4. Power rises with the clock, so the grade has its own power and IR figures and its own share of
the chip's IR budget (doc/integration.rst).

RTL freeze
----------

The RTL is frozen at commit 2534c33, the last commit that changed rtl/. From then on an RTL change needs a reason from
a report, a review or a failing test, named in its commit. The frozen design has these sizes, from the synthesis of
the same RTL and the floorplan at the specification's outline:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``REQ_QUEUE_DEPTH``
     - 4 (runs/queue_depth.rst)
   * - synthesized cells
     - 54,077, of which 53,972 logic cells and 11,650 registers
   * - standard-cell area at synthesis
     - 7,386 um2, with scan flops counted as the plain flops they replace
   * - macro area
     - 14,348 um2 (8 data and 2 tag macros)
   * - die
     - 274.752 by 171.720 um (47,180 um2), width to height 1.6:1, the specification's outline
   * - core
     - 270.432 by 167.400 um, 50.6% at the start with every flop at its scan size
   * - macro stack
     - tag macros on the north edge (46.8 um), a 2.4 um gap, the bank row (84 um) and the south strip (32.4 um)
   * - bump lattice
     - 6 columns by 4 rows at 50 um, south-west pad (VDD) centred at (12.376, 10.860) um

The RTL changed once after the freeze, for the finer clock gates of *Clock gates*, whose reason is the clock gating
report of runs/power_recovery.rst. The function is unchanged. The changed RTL synthesizes to 54,381 cells (11,650
registers, 99 clock gates against 35), and the outline stays as it is.

The first full pass had a 290.304 by 180.900 um die, set by a taller macro stack. At the specification's outline the
tag macros moved to the north edge, beside the L2 side and the fill buffer, and half of the crossing bus takes the
south strip instead of a north strip. *Floorplan* gives the derivation, the track table and the three arrangements
that were laid out (runs/floorplan_outline.rst).
