Protocol models
===============

The lookup loop between the arbiter, the tag pipeline, the miss table and the fill path is where the cache can
return wrong data, lose a request or hang, so we check its protocol with two small Murphi models before and beside
the RTL. ``model/messages.m`` follows the messages between the cores, the cache's units, the L2 and the register
port, with every unit acting in one step. ``model/pipeline.m`` follows one tag half edge by edge, with the stages,
reservations and tables that the specification describes (section Pipeline and the ordering rules). Both are checked
with rumur by ``make model``, which is not part of CI.

Running them
------------

``make model`` generates each verifier into ``build/model`` (or ``BUILD``), compiles it with ``-O2 -mcx16`` and
runs it on 8 threads (or ``THREADS``) with a limit of ten minutes. The target fails when rumur is missing, when a
verifier stops on an error or a time limit, or when its report lacks ``No error found``. The logs stay in the build
folder.

.. list-table:: Runs on 4 threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 16,875,726
     - 85,897,532
     - 308 s
     - no error
   * - ``messages_one_way``
     - 10,923,204
     - 55,054,254
     - 179 s
     - no error
   * - ``pipeline``
     - 2,938,186
     - 6,873,904
     - 269 s
     - no error
   * - ``pipeline_one_way``
     - 417,948
     - 928,088
     - 19 s
     - no error

``messages`` never parks a load, so its states are those of the model before the token. It takes a little more
than five minutes on 4 threads and has not been cut down.

``messages_one_way`` and ``pipeline_one_way`` are the two models with one way per set, made by the Makefile. With two
lines, two ways and two entries a miss always finds its line's entry or a free way, so only the one-way runs reach
parked loads and the token.

Message model
-------------

Each core has one queue entry and a budget of two loads, each a small load (one beat) or a 16-dword load (two
beats) of one of two lines in one set. A grant takes one credit per beat and may merge one other core's request to
the same line. The compare, with its tag read and miss-table match, is one step, because those happen on adjacent
edges. A hit sends the return beats, and each beat arriving at the core sends a credit back. A miss merges into the
entry of its line, allocates an entry and a victim way, or parks. The L2 takes requests and sends the two beats of
each id in either order, interleaved with other ids, each only with a fill credit. A beat is written to its bank as
it arrives and returns its credit as a pulse in flight. When both beats are written the tag write installs the line
and wakes the line's waiters. The entry frees once all of them have passed the compare.

A miss parks when it finds no entry of its line and no free entry or no free way, or when another core holds the
allocation token. A parked load is no entry's waiter and no fill wakes it. While any load is parked, only the owner
may allocate, which is the oldest parked load of the token's core. The owner is made ready again and looks up until
its outcome is not a park. The token then moves to another core with a parked load, and it also moves when its own
core has none left. With two cores, round robin is simply the other core. While no load is parked the model leaves
the token undefined, and any core that parks may take it, which covers every core that the token could have stayed
with and keeps the two cores symmetric.

The register port is the four-phase handshake with a synchronizer step each way, a register reset that may drop
the request at any time, and one successful invalidate (by address or of everything) per run. The memory version of
the target line may step from 0 to 1 just before the invalidate starts. A load records, at acceptance, the version
that the last acknowledged invalidate guarantees for its line, and every half it reads must be at least that new.

A message that a unit does not expect stops the run: a fill beat for an id or half that is not outstanding, a credit
into a full counter, a wake-up of a queue entry that is not waiting, an acknowledge with no running command. The
invariants are conservation of both credit loops, one entry per line and per way, an invalid way while its fill is
outstanding, a line waiter only on its own unfilled entry, no parked load counted as a waiter, and a parked load
that looks up only as the owner. Deadlock is checked by the budgets: every run ends, and rumur reports any state in
which no rule can fire unless every unit is idle. A parked load that nothing serves, or a token that stays with a
core without parked loads, leaves such a state.

Left out of the message model:

- the cycles between grant, tag read and compare (the pipeline model has them)
- the wire delay of the fill link and the fill buffer, which only delay the credit
- the release half of the register handshake, which is one step because it touches nothing in the cache
- memory changes that no invalidate follows, since loads may then return either version
- the order of picks within a queue, since each core has one queue entry (the pipeline model follows the order)
- livelock, which needs a liveness proof. Rumur's liveness pass for the one-way model was still running 16 minutes
  after a search of 314 s on 4 threads, far beyond the time limit

Pipeline model
--------------

The pipeline model has two cores with one queue entry each, one tag half with one set of two ways, two lines, two
miss entries, two return credits per core and two fill credits. Each step is one edge of ``core_clk``. Its inputs
are a new request per core (either line, a small load in the second half or a 16-dword load), a fill beat for any
outstanding entry and half, one invalidate by line per run with an optional memory change, and the victim way, which
is chosen freely among the ways that no entry holds. ``QUEUE_DEPTH`` and ``LAST_QUEUE_DEPTH`` set the queue depth of
the first and the second core, and a new load takes the lowest free queue entry.

The stages follow the plan. A request accepted at edge 0 is picked at edge 1, granted at edge 2 and reads the tag
macro at edge 3. At edge 4 the compare uses those tags, the valid bits before the edge and the miss table before the
edge. The first bank is read at edge 5, and bank 1 at edge 6 for a 16-dword load. The grant keeps the reservations
of the plan: the first bank against the previous grant's second read, the return port against a 16-dword grant in
the previous cycle, one credit per beat, and the grant is dropped for a pick whose entry was granted in the previous
cycle (ordering rule 1). Grants go round robin, and a pick passed over four times in a row makes the half grant
nothing else until it is granted. A miss clears its victim's valid bit at the compare (rule 2). A filled entry stays
matchable for two cycles after its tag write, and a compare that matches it replays the request (rule 3). A fill's
tag read and write take two edges and close the tag macro to lookups, one at a time (rule 4). A filled way stays
with its entry until every waiter has passed the compare once (rule 5), and a miss with no free entry or way parks.
Fill bank writes take a bank that no read holds at the next edge, and after two lost cycles the fill path closes the
half to new grants (rule 6). The invalidate clears every way of the set and marks the entries of its
line that are not yet filled. A marked entry installs its line for its waiters and clears the valid bit when the
last of them has compared, and the command is acknowledged when no entry is marked (rule 7 as revised).

Each queue offers its oldest ready entry, woken entries first, and the pick is a register. The queue's
``starved`` flag is registered from its parked entries, and the token follows the flags as the RTL does: it moves
when its owner's lookup is served or when its core's flag is low, to the next core round robin whose flag is high.
The owner is the oldest parked entry of the token's core, and it is made ready one edge after it parks, without the
woken mark. Its pick carries the owner bit to the compare, and while any flag is high only a lookup with that bit
may allocate.

The checks are the data that each hit reads (the line and the guaranteed version), no line valid in two ways, no
request granted twice, no bank read and fill write at one edge, no fill into a way that a hit still reads, no fill
into a valid way, conservation of both credit loops, one entry per line and per way, a line waiter only on its own
unfilled entry, no parked entry counted as a waiter, a parked entry looking up only as the oldest parked entry of its
queue, the owner bit only on lookups of the token's core, and the token with a core that has no parked entry for one
edge at most. The waits are bounded too: a pick may lose 8 cycles, a fill bank write may wait 6 cycles, and a ready
entry may be passed over by its own queue's pick for 12 edges.

Left out of the pipeline model:

- the second tag half, so the rule that the other half stops granting to a starving core is not exercised
- queue depth above one in the runs of ``make model``, see below
- invalidate-all, which the message model covers, to keep the run under five minutes on 4 threads
- loads of 8 dwords or fewer in the first half of a line, which collide with nothing that the other sizes miss
- check bits, the register handshake, resets and the wave counters
- the credit loop to the core, which is one cycle here instead of about eight
- a livelock check for parked loads. They wait for fills, which the L2 may hold back for any time, so their wait
  has no bound here, and rumur's liveness pass is too slow at this size (see the message model)

The order of picks within a queue needs a deeper queue. With three queue entries for core 0, one way, one miss
entry, no invalidate and the pick bound at 6 edges, the search had passed 1.66 million states without an error after
191 s on 2 threads, with 438,000 states still queued, so it is not part of ``make model``. Instead we started that
model (with the bound at 12) in the shape that hung the RTL under the named wait: core 1 misses on line 0 first, and
core 0 then holds two misses on line 1 ahead of a third load of line 0, with no new loads after them. Under the
named wait the two misses of line 1 are woken by line 0's fill and replay in turn from then on, and the model stops
after 63 states because the load of line 0, whose compare would free the way, is passed over by its queue's pick for
12 edges. Under parking and the token the same start runs to its end in 229 states with no error.

At this size the lookups never keep a bank busy long enough to hold a fill back, so the fill path's bound is checked
but never reached. Note also that the tag slots alone keep every compare away from the edge of a tag write and the
edge after it. The window of rule 3 is therefore never used in the model. It can stay in the RTL as a guard, since it
costs two flops per entry and still holds if the tag slot timing changes.

Findings
--------

Register reset while the core side reads the command
   The host raised ``reg_req`` for an invalidate-all, the core side's synchronizer saw it, and a register reset
   dropped the request and cleared the command register before the core side read it. The core side then ran a
   command with no defined address or kind. The command register on the register side is not reset by
   ``reg_rst_n``, so the core side reads the command of the access that raised the request. That command may then
   run once after the register reset, which is harmless because every command is idempotent.

New access before the old acknowledge arrives
   A register reset dropped ``reg_req`` while the core side was running an invalidate. The register side started a
   new access at once, because ``reg_req`` and its synchronized ``reg_ack`` were both low. The core side never saw the
   request fall, finished the old command, raised ``reg_ack``, and the register side took it as the acknowledge of a
   command that had not run. After a register reset the register side starts an access only when the core side has
   seen the request fall and has dropped any acknowledge it raised. The minimum ``reg_rst_n`` length of four
   ``reg_clk`` periods covers the request synchronizer, the core side's return to idle and the acknowledge
   synchronizer, and the model assumes exactly that.

Fill bank write against a hit's read
   A small load in the first half of a line hit and registered its read of bank 0 for the next edge. In the same
   cycle the fill path chose bank 0 for a buffered beat from the reads of the stages as they stood before that edge, which did not yet
   hold the hit, and both fell on one edge. The fill path must take its bank from the reservation table that the
   grants fill, as the specification's section Reservations gives it, never from the stage registers of the cycle.

Owner made ready as the token leaves
   A parked load of core 0 was made ready as the token's owner at the same edge that moved the token to core 1,
   because the owner is decoded from the token register before that edge. The load looked up once without the owner
   bit and parked again. This costs one lookup and nothing else, so the RTL keeps it, and the model lets a parked
   load look up whenever it is the oldest parked load of its queue.

Protocol decisions
------------------

The models needed these decisions, and the specification states them.

- Each fill beat is written to its bank on its own and never waits for the other half of its line. Otherwise half
  lines of different ids could fill the buffer and stop the fill credits.
- A miss to a line whose entry is marked merges into that entry like any other miss, because the request was
  accepted before the acknowledge. Otherwise a second entry would install the line in a second way.
- Line waiters are woken by the tag write. A miss that finds no entry of its line and cannot allocate parks. It is
  no entry's waiter and no fill wakes it.
- While any load is parked, only the token's owner may allocate, which is the oldest parked load of the token's core.
  The owner looks up again without the woken mark, so the woken waiters whose lookups free entries and ways go ahead
  of it, and it repeats until its outcome is not a park. The token then moves round robin to the next core with a
  parked load. It also moves when its core has none left, and it stays put while no load is parked.
- An invalidate at the edge of a tag write clears the valid bit that the write sets, and it marks the entry if the
  entry was not filled before that edge.
- The two halves of a 16-dword load accepted before an invalidate's acknowledge may come from different versions,
  because the L2 reads each beat on its own. Either version is allowed for each half.
- The hits of every member of a merged grant read their data before a marked entry retired at the same compare clears
  its valid bit.

Directed tests
--------------

Each finding, and each rule that a model needs, has a directed test for the top-level testbench. Addresses are byte
addresses. Line A is ``0x1000`` and line B is ``0x3000``. Both map to set 64 in tag half 0, so their halves use banks
0 and 1. Sizes are given in dwords, and cycle offsets count ``core_clk`` edges from the edge that accepts the load
unless a register clock is named.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - check
   * - register reset in an invalidate
     - Fill line A, then change its data in the L2 model. Write ``INV_ADDR`` for line A, then ``COMMAND`` = 2.
       Assert ``reg_rst_n`` for four ``reg_clk`` periods, starting at each ``reg_clk`` edge from the one that raises
       ``reg_req`` to the one that samples ``reg_ack``. After the reset write ``COMMAND`` = 1 as soon as the register
       side allows it.
     - The second access is acknowledged only after an invalidate-all has run. A 16-dword load of line A by core 0
       accepted after that acknowledge returns the new data.
   * - stale acknowledge after a register reset
     - Core 0 misses on line A and the L2 holds the fill, so that an invalidate of line A waits for it. Reset the
       register side while that command runs, release the fill at offsets 0 to 12 ``core_clk`` edges after the reset, and start a ``COMMAND`` = 2 for
       line B as soon as the register side allows it.
     - No ``reg_ack`` comes before the line B command has run. A load of line B accepted after it misses.
   * - fill write against a hit's read
     - Fill line A. Core 0 misses on line B with a 16-dword load, and the L2 returns beat 1 of B at offsets from 8
       edges before to 2 edges after the acceptance of a 4-dword load of ``0x1020`` (line A, half 1) by core 1.
     - Core 1 receives line A's data and core 0 receives line B's, at every offset.
   * - lone load (rule 1)
     - With line A present, core 0 loads 1, 2, 4, 8 and 16 dwords at ``0x1000``, one at a time on an idle cache.
     - One return per load (two beats for 16 dwords) and ``corei_ret_pending`` 0 on its last beat.
   * - victim under a hit stream (rule 2)
     - Fill four lines of set 64, line B among them. Core 1 loads 4 dwords of line B every second cycle while core 0
       misses on a fifth line of the set, ``0x9000``, at offsets 0 to 6 from one of core 1's loads.
     - Every load of core 1 returns line B's data, and core 0 receives its own line.
   * - invalidate against an outstanding fill (rule 7)
     - Core 0 misses on line A with a 16-dword load. Hold the fill, change the L2 data of A, write ``COMMAND`` = 2 for
       line A, then send beat 1 and beat 0.
     - ``reg_ack`` comes after the fill. Core 0's first load may return either version, and a load of line A
       accepted after ``reg_ack`` returns the new data.
   * - miss with no free way (rule 5)
     - Fill four lines of set 64, then miss on a fifth and a sixth line of the set from cores 0 and 1 in the same
       cycle, with the L2 answering the first after 20 cycles.
     - Both loads complete, and no way holds two lines.

Each of these tests runs in the top-level testbench, as the table below shows. The first two take their second line
from set 66, because an invalidate by address clears every way of its set that no miss entry holds and would clear
line B with line A. The test plan (doc/test_plan.rst, section Protocol model counterexamples) gives the details.

.. list-table::
   :header-rows: 1

   * - test
     - bench step
     - run
   * - register reset in an invalidate
     - register reset in an invalidate
     - ``directed_c``
   * - stale acknowledge after a register reset
     - stale acknowledge
     - ``directed_c``
   * - fill write against a hit's read
     - fill against a hit
     - ``directed_a``
   * - lone load (rule 1)
     - lone loads
     - ``directed_a``
   * - victim under a hit stream (rule 2)
     - victim under hits
     - ``directed_a``
   * - invalidate against an outstanding fill (rule 7)
     - invalidate of an outstanding miss, second pass with beat 1 first
     - ``directed_c``
   * - miss with no free way (rule 5)
     - paired misses, and set pressure for the park itself
     - ``directed_a``

We also ran each model with one rule taken out, to make sure that its checks see the fault. Without rule 1 the
pipeline model grants a lone load twice after 949 states. Without the victim's valid clear of rule 2 it finds a
valid reserved way after 16,137 states. Without the marks of rule 7 the message model returns the old version to a
load accepted after the acknowledge. Removing the protection of rule 5 or the fill path's priority of rule 6 is not
seen at these sizes, which is why both keep their directed tests.
