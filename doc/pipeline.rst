Lookup pipeline
===============

A load goes through the lookup loop of the cache: its core's request queue, the arbiter, one of the two tag pipelines
and, on a miss, the miss table and the fill path. This section describes that loop as the RTL implements it, cycle by
cycle, with its tables, its stalls and bypasses, and how it keeps the eight ordering rules. The units
are ``sdc_request_queue`` (four instances), ``sdc_arbiter``, ``sdc_tag_pipeline`` (two instances, one per tag half),
``sdc_miss_table`` and ``sdc_fill_path``.

Edges are counted from the edge that accepts the load (edge 0), as in the interface. A tag half is ``set[0]``, and a
bank is ``2 * set[0] + addr[5]``, so half 0 owns banks 0 and 1 and half 1 owns banks 2 and 3. Within its half a bank
is called bank 0 (``addr[5]`` = 0) or bank 1.

Normal operation
----------------

The table gives what happens to an uncontended load that hits. Every stage after the grant sits a fixed number of
cycles from it, so nothing after the grant can stall.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - what the edge registers
   * - 0
     - accept
     - the load in a free queue entry, ready for a pick
   * - 1
     - pick
     - the queue's oldest ready entry for each tag half, woken entries first, in the queue's pick register
   * - 2
     - grant
     - the arbiter's grant register of the half: line, primary pick and merged members, fill slot; each queue
       registers its own grant
   * - 3
     - tag read
     - the tag macro samples row ``set[6:1]``, and the valid and pseudo-LRU bits of that set are registered beside
       it; the line and members move to the tag read register; the queue marks the granted entries as in flight
   * - 4
     - compare
     - hit, hit way and failing ways from the macro output; beside them the miss table registers its match,
       victim and free entry for the line
   * - 5
     - outcome and bank read
     - the first half's bank samples row ``{set[6:1], way}``; queue entries, miss table, credits, valid and
       pseudo-LRU bits take the outcome of the compare
   * - 6
     - bank out
     - bank output register; bank 1 of a 16-dword load samples its row
   * - 7
     - crossbar
     - the return path registers the bank data and the beat descriptor
   * - 8
     - return
     - the port register with the rotated beat, credit and wave count; a 16-dword load's second beat follows at
       edge 9

An uncontended hit therefore reaches the port register at edge 8. At peak each half grants a 16-dword hit every
cycle, so all four banks read every cycle and the cache returns 32 dwords a cycle. A core is then granted every
second cycle and needs the 10 return credits given in the interface.

The compare cycle holds only the tag check bits, the four-way compare and the hit, behind the tag macro's
clock-to-output. Everything the miss side needs is computed in the same cycle from registers, since the line is
known from the grant. The outcome of the compare is acted on one cycle later (edge 5), from registers, except for
the bank read, which the hit register drives directly. The bypasses that this delay needs are listed below.

Request queue
-------------

Each core has a queue of ``REQ_QUEUE_DEPTH`` entries (4 in the delivered design, 4 to 12 allowed). ``corei_req_ready``
is a register that is high when the queue will have a free entry after the edge. An accepted load takes the lowest
free entry. Its payload sits behind a clock gate per entry. The gate of the lowest free entry is opened from the entry
states alone, because a clock gate sits at the root of its branch and takes the clock well before the flops, and
``corei_req_valid`` would arrive too late for it. That entry's payload therefore loads the request fields at every
edge while it stays free, and only an acceptance sets its state to ready. Once taken, the entry's gate stays closed
until it is free again.

.. list-table:: Queue entry fields
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``state``
     - 2
     - see the states below
   * - ``line``
     - 42
     - ``addr[47:6]``; ``line[0]`` is the tag half
   * - ``half``
     - 1
     - ``addr[5]``, 0 for a 16-dword load
   * - ``offset``
     - 3
     - ``addr[4:2]`` with the bits below the size cleared
   * - ``size``
     - 3
     - ``corei_req_size``
   * - ``dest``, ``wave``
     - 8, 6
     - destination register and wave ID
   * - ``woken``
     - 1
     - the entry is picked ahead of others
   * - ``counted``, ``wait_entry``
     - 1, 4
     - the entry is counted as a waiter of miss-table entry ``wait_entry``
   * - ``parked``
     - 1
     - the entry's last lookup found no free miss-table entry or way
   * - age
     - one bit per pair
     - which of two entries was accepted first

.. list-table:: Queue entry states
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - free
     - no load
     - a load is accepted
   * - ready
     - may be picked
     - one edge after the arbiter grants or merges it
   * - flight
     - granted, outcome not yet known
     - the outcome arrives at edge 5: a hit frees the entry, a wait or a park puts it in wait, a replay makes it
       ready and woken
   * - wait
     - waiting on miss-table entry ``wait_entry``, or parked
     - that entry's wake-up makes it ready and woken; a parked entry is made ready, not woken, when it becomes the
       token owner

Each cycle the queue offers, for each tag half, its oldest ready entry of that half, and among them the woken ones
first. The pick is a register, so the arbiter sees the queue state of the edge before. A wake-up and a wait outcome
for the same entry in one cycle make the entry ready at once, so no wake-up is lost.

While the miss table's allocation token is with the queue's core, the oldest parked entry is the token owner. It is
made ready without the woken mark and looks up again after each outcome until it is served, and the owner bit travels
with its pick to the miss table. Because it is never woken, every woken entry of its queue goes ahead of it, and those
are the loads whose lookups free entries and ways. The other parked entries sleep. ``starved``, a register, tells the
miss table that the queue holds a parked entry.

The grant comes from the middle of the die, so the queue registers it before it acts on it and marks the entry as
in flight one edge after the grant. In the cycle between, the registered grant keeps the entry out of the pick. The
pick loaded at the grant edge can still show the entry, so the queue flags a pick that shows the same entry as the
one before (``pick_repeat``), and the arbiter drops it when it granted that entry. ``corei_req_ready`` is formed
from the registered entry states, the acceptance and the hit outcomes, which are the only events that free or take
an entry.

Arbiter
-------

The arbiter decides both halves in one cycle from the eight pick registers. For each half it first gives the fill
path its slots, then chooses a primary pick round robin over the cores, starting after the last one, and then
merges other picks into it. Both halves choose at once. Half 1 also finds its second choice and takes it when its
first choice is the core that half 0 chose. A core that is primary in one half is not merged in the other, and a
core merged in half 0 is not merged in half 1, so a core gets at most one grant a cycle. A pick of half 1 whose
core is half 0's primary counts as held back (see the fairness bound).

Everything that the decision needs from the arbiter's own state is read from registers, and each pick is checked
against both banks of its half at once, so that its own bank only selects the answer. Whether another core's pick
can merge is worked out for each possible primary before the primary is known. The grant is registered twice: in
the arbiter, for its own state, and in each queue, so that the long wires between them carry only the grant bits.

Reservations
~~~~~~~~~~~~

A grant at edge ``g`` uses resources at fixed offsets, so the arbiter keeps these reservations.

.. list-table::
   :header-rows: 1

   * - resource
     - used at
     - kept as
   * - bank of the first half
     - edge ``g + 3``
     - taken by this cycle's primary pick or fill write of that bank
   * - bank 1 for the second half of a 16-dword load
     - edge ``g + 4``
     - one flop per half; a grant in the next cycle may not read bank 1 first
   * - first return slot of each member
     - port edge ``g + 6``
     - one flop per core set by a grant with a beat at ``g + 7``
   * - second return slot
     - port edge ``g + 7``
     - taken by this cycle's grant only
   * - return credits
     - from edge ``g``
     - one counter per core, one credit per beat
   * - tag macro
     - edge ``g + 1``
     - no lookup in a cycle that the fill path's tag read or write takes

The credit counter of core ``i`` is 0 after reset. It counts up by one at every edge that samples
``corei_ret_credit`` high, down by the beats of a grant one edge after the grant, and up by the beats of a missed
lookup at edge 5. Because the counter is one grant behind, the check at a grant takes the beats of the previous
cycle's grant off first, from registered flags that tell whether the counter holds at least 1, 2, 3 or 4 credits.
The credits that a grant can use are therefore the same as with a counter that loses them at the grant edge, and a
credit counted at edge ``G + 8`` still serves the grant at ``G + 9`` (see the specification, section Return
credits). A pick is feasible when its first bank is free, its core's first return slot is free, its core holds enough
credits, and its half is not closed for a tag slot.

Merging
~~~~~~~

With ``CTRL`` bit 0 set, a pick of another core to the same line joins the primary pick when its bank reads are among
those of the primary pick. Its beats then come at the primary pick's read times, as the table gives. It needs its own credits and free return
slots.

.. list-table::
   :header-rows: 1

   * - member
     - primary pick
     - member's beats
   * - 16 dwords
     - 16 dwords
     - first half at ``g + 6``, second at ``g + 7``
   * - up to 8 dwords in half ``x``
     - first half ``x``
     - one beat at ``g + 6``
   * - up to 8 dwords in half 1
     - 16 dwords
     - one beat at ``g + 7``

Fairness bound
~~~~~~~~~~~~~~

A pick that is not feasible, or is held back, in four cycles in a row without being granted becomes starving. While
a pick of core ``c`` in half ``h`` is starving, half ``h`` grants no other primary pick that would read the bank it needs (or
would reserve bank 1 again when it needs bank 1), half ``h`` gives the fill path no slot, and the other half grants
nothing to core ``c``. Starving picks do not hold each other back. When both picks of one core starve, half 1 yields
to half 0, unless only the pick of half 1 is a 16-dword load. A 16-dword load needs two credits at once, and without
this order the shorter loads of the other half would take every credit as it comes back. The bound holds as long as
the core returns its credits and the L2 answers. A 16-dword load is granted only while its core holds two credits,
so a core that gives the cache a single credit can complete loads of up to 8 dwords only.

Fill slots
~~~~~~~~~~

The fill path holds one bank write request and one tag request per half, each stable until granted. A bank write
request takes its bank at ``g + 3`` ahead of lookups. A bank 1 write waits while bank 1 is reserved by the previous
cycle's 16-dword grant, and in that cycle the half takes no 16-dword primary pick, so the write waits one cycle at most. A
tag request closes the half to lookups for two cycles: the read slot at ``g`` and the write slot at ``g + 1``. Only a
starving pick can hold a fill request back, which makes the fill path's wait bounded (ordering rule 6).

Tag pipeline
------------

Each half has a 64 x 256 tag macro, whose row ``set[6:1]`` holds the four ways of the set. A way takes 64 bits.

.. list-table:: Tag word of way ``w``, row bits ``64w + 63`` to ``64w``
   :header-rows: 1

   * - bits
     - content
   * - 34 to 0
     - tag, ``addr[47:13]``
   * - 41 to 35
     - check bits 0 to 6
   * - 63 to 42
     - 0, not checked

Check bits 0 to 5 are Hamming bits. Data bit ``i`` is covered by check bit ``j`` when bit ``j`` of the
``i``-th integer from 3 upward that is not a power of two is set (3, 5, 6, 7, 9 and so on). Check bit 6 is the parity
of the tag and check bits 0 to 5. A way is failing when its recomputed check bits differ from the stored ones, which
catches every single and double bit error.

.. list-table:: Check bit masks over the tag
   :header-rows: 1

   * - check bit
     - mask
   * - 0
     - ``35'h556aaad5b``
   * - 1
     - ``35'h19b33366d``
   * - 2
     - ``35'h1e3c3c78e``
   * - 3
     - ``35'h603fc07f0``
   * - 4
     - ``35'h003fff800``
   * - 5
     - ``35'h7fc000000``

The compare looks only at valid ways. A valid way hits when its tag matches and it is not failing. A valid failing
way is counted in ``TAG_ERROR_COUNT`` and its valid bit is cleared at edge 5. The lowest hitting way wins. The 512
valid bits and the 3 pseudo-LRU bits of each set are flops, cleared by core reset. They are clocked in groups of
eight sets, whose gate opens only in a cycle with a write that may reach the group (specification, section Clock
gates). The pseudo-LRU bits point away from a way on a hit (at edge 5) and on a fill's tag write.

The hit register drives the read of the first half's bank, and a register one stage later drives bank 1 for a
16-dword load. Member data then walks two more stages and leaves as beat descriptors, the first beats in the cycle
that ends at edge 7 and second beats a cycle later. The tag pipeline also owns the row and enables of its two banks,
where the fill path's writes come in.

Miss table
----------

The miss table has 16 entries. An entry's index is its L2 request ID. An entry's line and way sit behind a clock gate
of their own, which opens only at the allocation that writes them.

.. list-table:: Miss-table entry fields
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - the entry is in use and holds its way
   * - ``line``
     - 42
     - line address
   * - ``way``
     - 2
     - victim way reserved for the fill
   * - ``sent``
     - 1
     - the request has been loaded into the L2 request register
   * - ``filled``
     - 1
     - the tag write has happened
   * - ``filled_one``, ``filled_two``
     - 1, 1
     - ``filled`` delayed by one and two edges
   * - ``waiters``
     - 6
     - queue entries that are counted on this entry and have not yet passed a compare
   * - ``marked``
     - 1
     - an invalidate covers the line

.. list-table:: Miss-table entry states
   :header-rows: 1

   * - state
     - condition
     - next
   * - free
     - ``valid`` = 0
     - allocated at edge 5 of a miss
   * - requesting
     - ``valid``, not ``sent``
     - loaded into the L2 request register, held until ``l2_req_ready``
   * - filling
     - ``sent``, not ``filled``
     - both beats written to the banks, then the tag read-modify-write
   * - waking
     - ``filled``, not ``filled_one``
     - the entry's bit of the wake-up vector is high for this one cycle
   * - draining
     - ``filled_one``
     - matchable until ``filled_two``; freed once ``filled_two`` is set and ``waiters`` is 0

At most one entry is freed a cycle. When a marked entry is freed, the valid bit of its way is cleared one edge
later, from registers. A load that hits that way in between was accepted before the command's acknowledge, so it
may return the old line.

Decision at edge 5
~~~~~~~~~~~~~~~~~~

In the compare cycle the miss table compares the line at the tag read stage with every entry and registers, beside
the compare register:

- a match: the lowest valid entry of the same line that is still matchable, and whether it has filled,
- a victim way: the lowest invalid way that no entry holds, else the pseudo-LRU way if no entry holds it, else the
  lowest way that no entry holds,
- a free entry: the lowest free entry for half 0 and the highest for half 1 (half 1 gets none when only one is free).

In the next cycle a lookup that missed gets one of these outcomes, which its queue entries, the waiter counts and the
valid bits take at edge 5.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hit
     - the queue entries are freed
   * - match, not filled
     - the members wait on the matching entry
   * - match, filled
     - the members are ready again at once (replay)
   * - no match, free entry and victim way, and no load parked or the lookup is the token owner's
     - a new entry is allocated, the victim's valid bit is cleared, the members wait on it
   * - any other miss
     - the members park

Every member that waits adds one to the entry's waiter count. A parked member counts on no entry. Every member that
was counted on an entry takes one off when its lookup passes the compare, whatever the outcome. A miss returns the
credits of its members' beats at edge 5.

Allocation token
~~~~~~~~~~~~~~~~

While any queue reports a parked entry, the miss table holds the allocation token for one core (``token``, one-hot,
core 0 after reset), and only a lookup that carries that core's owner bit may allocate. The token moves round robin
to the next core with a parked entry when its owner's lookup has an outcome other than a park, or when its core has
no parked entry left. While no entry is parked it stays where it is and every miss may allocate.

This bounds the wait of a parked load. While the token is held, no entry or way is taken except by the owner's line.
Every outstanding entry fills, since the L2 answers, and is freed once its waiters have compared, and the waiters are
woken and picked ahead of the owner. So the owner finds a free entry and way once the entries of its set, or any
entry when it lacks an entry, have been freed, and the token then moves on. A core's oldest parked load is served
within four turns of the token, and a load with ``k`` older parked loads in its queue within ``4 (k + 1)`` turns.

L2 request
~~~~~~~~~~

``l2_req_valid``, ``l2_req_addr`` and ``l2_req_id`` are registers. When the register is empty, it loads the lowest
valid entry that is not yet sent. After a transfer it stays empty for one cycle, so ``l2_req_ready`` only clears
the valid bit and a request goes out at most every second cycle. That is the rate at which the fill link, one beat
a cycle, returns lines. ``MISS_COUNT`` counts the transfers one edge after they happen. Its upper 16 bits take the
carry of the lower 16 one edge later still, and a read adds a carry that is pending, so a read always sees a whole
count.

Invalidate commands
~~~~~~~~~~~~~~~~~~~

The register block passes one command at a time while ``command_ready`` is high. At the edge that takes the command
the miss table marks every valid entry (invalidate all) or every valid entry of the line (invalidate line). It then
clears valid bits: for invalidate all it walks the 64 rows of both halves, one row a cycle, and for invalidate line it
clears the line's set in one cycle. In each row it clears every way that no valid entry holds. Each row of the walk,
with the ways to keep, is registered before it reaches the valid bits, so the clear lands one edge after the row is
formed. An entry allocated meanwhile has already cleared its way, and one freed meanwhile has cleared its own way if
it was marked or holds a line fetched after the command. Ways held by entries are left to those entries, so a
marked entry's fill still serves its waiters, and the way is cleared when the entry is freed. Once the walk is done
and no marked entry is left, ``command_done`` is pulsed and the register access is acknowledged. Clearing the other ways of the set only costs misses, since the cache holds no dirty data.

Fill path
---------

The fill buffer has four slots of 256 bits, and the L2 holds 4 fill credits after reset. A beat arriving at edge
``a`` takes the lowest free slot and its data is written behind a clock gate. As in the request queue, the gate of
the lowest free slot is opened from the slot states and not from ``l2_fill_valid``, so that slot's data follows the
port until a beat arrives and marks it valid. The slot stores the beat's ID as it comes from the port, and the slot's
half and bank row ``{set[6:1], way}`` are looked up in the entry from the stored ID, because the L2 inputs leave too
little of the cycle for the lookup. An entry keeps its line and way until it is freed, which is after both beats are
written. The tag request reads the line and way from its entry in the same way. The sequence of one line is as
follows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``a``
     - beat stored
   * - ``a + 1``
     - the half's bank write request is loaded, if the half has none pending
   * - ``g``
     - the arbiter grants the bank write slot
   * - ``g + 1``
     - the beat is marked written for its entry; the next request is loaded
   * - ``g + 3``
     - the bank samples the write; the slot is freed and ``l2_fill_credit`` rises for one cycle (two beats leaving
       together pulse in turn)
   * - ``t``
     - with both beats written, the tag request was loaded; the arbiter grants the read slot
   * - ``t + 1``
     - the tag macro reads the row; the arbiter's grant register holds the write slot, with no lookup
   * - ``t + 2``
     - the tag macro writes the row, taken straight from its output with the new way replaced; the valid bit is set
       and the pseudo-LRU bits updated; the entry is filled
   * - ``t + 3``
     - the entry's waiters are woken

The new tag word carries its check bits, with check bit 0 flipped while ``CTRL`` bit 1 is set. Each data row is
written once per fill.

Stalls
------

No stage after the grant stalls. A load waits only before its grant, for these reasons:

- its queue offers an older or woken entry of the same half,
- its bank, return slot or credits are taken (reservations above),
- the half is closed for a tag read-modify-write, or a bank is taken by a fill write,
- a starving pick holds the bank it needs, or the other half holds its core,
- the pick shows an entry granted in the previous cycle (rule 1),
- after a miss, its miss-table entry has not filled.

Bypasses
--------

Because the outcome of a compare is applied at edge 5, the lookup of the same half one cycle behind it computes its
own state before that update. Three bypasses cover this, all in the miss table and the tag pipeline.

.. list-table::
   :header-rows: 1

   * - bypass
     - where
     - effect
   * - pending valid clears
     - tag pipeline, grant and compare cycles
     - the valid bits of the set are read in the grant cycle, beside the tag macro; there the victim and failing
       ways of the lookup two ahead are masked, and in the compare cycle those of the lookup one ahead, when it has
       the same set; they count as invalid from that lookup's compare edge on, for the compare and the victim
       choice
   * - allocation of the same line
     - miss table, compare cycle
     - when the previous lookup allocates an entry for the same line, this lookup registers a match on that entry,
       not filled, so one line never gets two entries
   * - allocation in the same set or of the free entry
     - miss table, compare cycle
     - the previous lookup's victim way counts as held, and the entries allocated at edge 5 by either half are not
       offered as free

The pseudo-LRU bits have no bypass. A lookup that follows another of the same set within two cycles may therefore
see the older bits, which only changes the replacement choice.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - rule
     - how it is met
   * - 1, no double grant
     - the queue registers the grant, keeps the entry out of the next pick and marks it one edge after the grant;
       the pick loaded at the grant edge is flagged when it shows the same entry, and the arbiter drops it
   * - 2, victim invalidated at the miss
     - the valid bit is cleared at edge 5, and the pending valid clears bypass makes it invalid for every compare
       after the miss's own; the first fill write comes many cycles later
   * - 3, two cycles matchable
     - an entry is matchable until ``filled_two``, two edges after its tag write; a match on a filled entry
       replays the load; a lookup that read the row before the tag write compares at least one edge before it, so
       it waits on the entry before the wake-up comes
   * - 4, one tag read-modify-write per half
     - the read and the write take two consecutive slots of the half with no access between them
   * - 5, filled way protected
     - an entry holds its way until its waiter count is 0 and woken entries are picked first; a miss with no free
       entry or way parks as no entry's waiter, and parked loads are served one at a time by the allocation token,
       never woken, so they never go ahead of the waiters whose lookups free what they need
   * - 6, bounded fill wait
     - fill slots go ahead of lookups; a bank 1 write waits one cycle at most, and only starving picks hold fills
       back
   * - 7, invalidate with outstanding misses
     - entries of a covered line are marked, fill for their waiters, and clear their way when freed; the command is
       acknowledged only when no marked entry is left
   * - 8, idempotent commands
     - a repeated command marks nothing new and clears already clear bits; no register of the loop clears on read
