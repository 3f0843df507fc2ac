Interface of algedi-sdc
=======================

algedi-sdc is the scalar data cache that four GPU compute cores share. It holds 32 KB of read-only data in 64-byte
lines, four ways by 128 sets, and serves wave-uniform loads of 1, 2, 4, 8 or 16 dwords. This page gives what is seen
at the ports and registers, fully enough to build a testbench from. The structure behind it is in the specification.

All core and L2 ports are synchronous to the rising edge of ``core_clk``. The register port is synchronous to
``reg_clk``. Edges are counted from the edge that accepts a request, which is edge 0.

Ports
-----

Core ports
~~~~~~~~~~

Each core ``i`` (0 to 3) has a request port and a return port. Cores 0 and 1 sit on the west edge, cores 2 and 3 on the
east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``corei_req_valid``
     - in
     - 1
     - a load is offered
   * - ``corei_req_addr``
     - in
     - 48
     - byte address of the first dword
   * - ``corei_req_size``
     - in
     - 3
     - 0 to 4 for 1, 2, 4, 8 or 16 dwords; 5 to 7 are reserved
   * - ``corei_req_dest``
     - in
     - 8
     - first destination register
   * - ``corei_req_wave``
     - in
     - 6
     - wave ID
   * - ``corei_req_ready``
     - out
     - 1
     - the request queue can take a load
   * - ``corei_ret_valid``
     - out
     - 1
     - a return beat is on the port
   * - ``corei_ret_data``
     - out
     - 256
     - eight dwords, dword k in bits 32k+31 to 32k
   * - ``corei_ret_dest``
     - out
     - 8
     - register that receives dword 0 of the beat
   * - ``corei_ret_count``
     - out
     - 4
     - number of dwords written, 1, 2, 4 or 8
   * - ``corei_ret_wave``
     - out
     - 6
     - wave ID of the load
   * - ``corei_ret_pending``
     - out
     - 5
     - loads of that wave still outstanding after this beat
   * - ``corei_ret_credit``
     - in
     - 1
     - one return credit given back to the cache

A load transfers at a rising edge where ``corei_req_valid`` and ``corei_req_ready`` are both high. The core may raise and
drop ``corei_req_valid`` and change the request freely while no transfer takes place. ``corei_req_ready`` comes from a
register and never depends on ``corei_req_valid`` in the same cycle.

A load is aligned to its own size. Address bits below the size (bits 1 to 0 for one dword, up to bits 5 to 0 for 16
dwords) are ignored. So a load never crosses a line, and a load of 8 dwords or fewer lies in one 32-byte half of a line.
A reserved size must not be sent. The cache's behaviour after one is undefined.

Return beats
~~~~~~~~~~~~

A load of 1 to 8 dwords returns in one beat, and a load of 16 dwords in two. For a load of ``n`` dwords (``n`` up to 8)
at address ``a``, the beat carries the 32-byte half ``a[5]`` of the line rotated so that dword ``a[4:2]`` lies in bits 31
to 0:

``corei_ret_data[32k+31:32k]`` = dword ``(a[4:2] + k) mod 8`` of that half, for every ``k`` from 0 to 7.

Only the first ``corei_ret_count`` dwords are written to the register file, but the whole bus is defined. A 16-dword
load returns half 0 of the line with ``corei_ret_dest`` = ``dest`` and then, on the next cycle, half 1 with
``corei_ret_dest`` = ``dest + 8`` (mod 256). Both beats have ``corei_ret_count`` = 8.

While ``corei_ret_valid`` is low, every ``corei_ret_*`` output holds its last value.

``corei_ret_pending`` is the number of loads of wave ``corei_ret_wave`` that are still outstanding once this beat is
written. A load counts as outstanding from its accepting edge until its last beat. The count includes a load of the same
wave that the port accepts on the same edge that loads the beat into the port register. A load accepted one edge later,
which is the edge at which the core samples the beat, is not counted, so a core that accepts a load on its sampling edge
must add it itself. The first beat of a 16-dword load counts that load as still outstanding, and its second beat does
not. A wave's loads are done when the core sees 0 and has no load of that wave accepted on the sampling edge.

Loads of one core may complete in any order. A hit accepted after a miss usually returns first.

A core has at most ``REQ_QUEUE_DEPTH`` + 3 loads outstanding at any edge (7 at the delivered depth of 4), whatever
their waves, so ``corei_ret_pending`` never exceeds that bound and the count of a wave stays below 16. The bound comes
from the request queue and the return timing (specification, section Outstanding loads). A core reaches it only with
``REQ_QUEUE_DEPTH`` - 3 loads waiting in its queue, three hits that have left the queue with beats still to come, and
three new loads accepted into the entries that those hits freed.

Return credits
~~~~~~~~~~~~~~

Every return beat uses one credit. The cache's credit count for each core is 0 after reset. The core gives the cache
its credits by holding ``corei_ret_credit`` high for one cycle per credit, first its initial credits after reset and
then one for each beat it has taken. The core may hold at most 31 credits in the cache. It drives
``corei_ret_credit`` from a register, and may return the credit of a beat at the earliest in the cycle that starts at the
edge where it samples that beat.

After a core reset the cache counts ``corei_ret_credit`` from the edge at which ``corei_req_ready`` rises. A credit
sampled earlier is lost.

The cache reserves a credit for every beat when it grants a load and gives the reservation back if the load misses.
With fewer than 10 credits a core cannot take a beat every cycle. The count of 10 is derived in the specification
(section Return credits) and is the count that the peak throughput test runs with.

A 16-dword load is granted only while the core holds two credits, because its second beat follows its first on the
next cycle. A load that finds one credit, for example because the credit of an earlier beat is still with the core,
waits until the second credit is counted and then returns both beats back to back. While it waits, the core's later
loads wait behind it and so do the fills of its tag half, which can hold up the misses of every core. A core that
gives the cache only 1 credit must therefore never send a 16-dword load, because the load would never be granted and,
with the fills of its tag half held, the misses of every core would stop. With 1 credit a core receives loads of up
to 8 dwords, one beat at a time.

L2 request port
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a line request is offered
   * - ``l2_req_addr``
     - out
     - 42
     - line address, byte address bits 47 to 6
   * - ``l2_req_id``
     - out
     - 4
     - miss-table entry, returned with the fill
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 takes the request

A request transfers at an edge where ``l2_req_valid`` and ``l2_req_ready`` are high. Once ``l2_req_valid`` is high it
stays high, with address and ID unchanged, until the transfer. Requests for different IDs may go out in any order. An ID
is not reused until both beats of its fill have arrived.

L2 fill port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l2_fill_valid``
     - in
     - 1
     - a fill beat is on the port
   * - ``l2_fill_id``
     - in
     - 4
     - the ID of the request it answers
   * - ``l2_fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``l2_fill_data``
     - in
     - 256
     - the 32 bytes, byte 0 in bits 7 to 0
   * - ``l2_fill_credit``
     - out
     - 1
     - one fill credit given back

The fill buffer holds four beats, so the L2 holds 4 fill credits after reset. It sends a beat only while it holds a
credit, and the cache raises ``l2_fill_credit`` for one cycle for every beat that leaves the buffer. Each accepted
request gets exactly two beats, one of each half, in either order. Beats of different IDs may interleave. A fill is sent
only for a request that has been accepted.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access complete
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - the address is not in the map, or the core domain is in reset; valid while ``reg_ack`` is high

The handshake has four phases. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and keeps them stable until it sees ``reg_ack``. The cache raises ``reg_ack`` once the access is complete. The host then
drops ``reg_req``, and the cache drops ``reg_ack``. The host starts the next access only after it has seen ``reg_ack``
low. ``reg_rdata`` is 0 for a write and for an access that completes with ``reg_error``. An access to an address that
the map does not list completes with ``reg_error`` set and no effect. A write to a read-only register, or of a
``COMMAND`` value that does nothing, completes without ``reg_error`` and has no effect.

Test and clock ports
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 1.1 GHz clock of the cores, the L2 and all cache logic
   * - ``core_rst_n``
     - in
     - 1
     - reset of the core domain, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     - 100 MHz clock of the register port, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reset of the register port, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, chain 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` must be 0. With ``test_mode`` at 1 the reset synchronizers are bypassed
so that the reset ports reach the flops directly. ``reg_clk`` may stop, or stay idle from power-up with ``reg_rst_n``
low, while no register access is in progress. The core domain does not need it.

Registers
---------

Registers are 32 bits wide and hold their values until core reset. They live in the core domain, so a reset of the
register port alone does not change them. No register clears on read, and writing a command twice has the same effect
as writing it once.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5DC00100
     - identifies the block and its revision
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 merges loads of different cores to one line, bit 1 flips check bit 0 of every tag written by a fill
       (error injection), other bits read 0
   * - 0x08
     - ``INV_ADDR_LO``
     - RW
     - 0
     - bits 31 to 6 of the line address that ``COMMAND`` invalidates, bits 5 to 0 read 0
   * - 0x0C
     - ``INV_ADDR_HI``
     - RW
     - 0
     - bits 47 to 32 of that address in bits 15 to 0, other bits read 0
   * - 0x10
     - ``COMMAND``
     - WO
     - 
     - 1 invalidates every line, 2 invalidates the line at ``INV_ADDR``, 4 clears the three counters; other values do
       nothing; reads 0
   * - 0x14
     - ``HIT_COUNT``
     - RO
     - 0
     - loads completed, one count per load when it hits
   * - 0x18
     - ``MISS_COUNT``
     - RO
     - 0
     - line requests sent to the L2
   * - 0x1C
     - ``TAG_ERROR_COUNT``
     - RO
     - 0
     - valid ways whose check bits failed, one count per failing way and lookup

A write to ``COMMAND`` is acknowledged only when the command has taken full effect. An invalidate that finds a miss
outstanding for a line it covers waits until that miss has filled and every load waiting on it has been served, so the
acknowledge can come some time after the write. Counters wrap at 2^32.

Ordering and outcomes
---------------------

Every load returns its data exactly once. The data is the L2's data for the line, as fetched after the last invalidate
covering that line was written. The L2's data for a line may change only while no request for that line is
outstanding. Loads can rely on the new data once an invalidate that covers the line, written after the change, has been
acknowledged.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two cores load the same line in one cycle
     - both return; the cache may serve them from one lookup (merge); the order of their returns is free
   * - one core sends two loads of one line
     - both return, in either order
   * - a hit accepted after a miss of the same core
     - may return before the miss
   * - a load whose lookup reads the tag row while a miss of its line is outstanding
     - waits for the same fill, never causes a second line request, and returns that fill's data; a load accepted
       before that lookup but looked up after the hold on the way has ended may miss again
   * - more misses at once than free miss-table entries, or than free ways of a set
     - every load still returns within the bounded wait; the misses that find no free entry or way are served one
       core at a time, round robin over the cores, and each core's oldest such miss first; while any such miss waits,
       every miss that needs a new entry also waits for its core's turn, so fills that the L2 holds back for one set
       delay the misses of every core
   * - a fill beat arrives while other lines hit
     - the hits return their own lines' data; the fill takes bank and tag slots without stopping lookups for longer than
       the bounded wait of the specification
   * - invalidate (either kind) against an outstanding miss of a covered line
     - loads already waiting get the fill's data; the acknowledge comes after they are served and the line is invalid
       again
   * - a load accepted after an invalidate's acknowledge
     - returns data fetched after the ``COMMAND`` write, and hits a line that was fetched between the write and the
       acknowledge
   * - a load accepted between the ``COMMAND`` write and its acknowledge
     - may return the old or the new data, and a 16-dword load may return one half of each
   * - a register read of a counter during traffic
     - returns a value the counter held at some time during the access
   * - ``CTRL`` written during traffic
     - takes effect for grants after the access completes; grants during the access may use either value

The cache grants every waiting load within a bounded number of cycles, whatever the other cores do, as long as every
core returns its credits and the L2 answers its requests. The bound does not hold while another core's 16-dword load
waits for its second credit (section Return credits), since the fills of that load's tag half wait with it. While
``CTRL`` bit 1 is set, a load that misses is not served. Its line is requested again after every fill until bit 1 is
clear, and the bounded wait does not hold.

Replacement
-----------

Each set keeps a tree pseudo-LRU state of 3 bits. Bit 0 chooses between ways 0 and 1 (value 0) and ways 2 and 3
(value 1), bit 1 chooses between way 0 (0) and way 1 (1), and bit 2 between way 2 (0) and way 3 (1). So the bits
point at way ``2 + b2`` when ``b0`` is 1 and at way ``b1`` when it is 0. An access to way ``w`` points the tree
away from it: ``b0`` becomes ``~w[1]``, and ``b1`` (for ways 0 and 1) or ``b2`` (for ways 2 and 3) becomes
``~w[0]``. Core reset clears every set's bits to 0, which points at way 0.

These events access a way:

- a lookup that hits, once per lookup, so loads merged into it count once with it,
- the tag write of a fill, on the way that the fill takes.

Misses, waits, replays, invalidates and failing check bits leave the bits as they are. A failing way becomes
invalid at the lookup that finds it. An invalidate of either kind clears every way of the sets it walks that no
outstanding miss holds (an invalidate by address walks the set of its line), and the way of a covered outstanding
miss when its hold ends. Invalid ways are the first choice of later misses.

A miss that takes a new miss-table entry also takes a way of its set, among the ways that no outstanding miss
holds, in this order:

#. the lowest-numbered invalid way,
#. the way that the bits point at,
#. the lowest-numbered way.

The line in the chosen way is invalid from that miss on. If every way is held, the miss takes no entry and looks up
again later (section Ordering and outcomes). A way stays held from the miss until its fill has been written and every
load that waited for the fill has looked up again. So a line that has just been filled cannot be evicted before the
loads that missed on it are served.

When requests meet
~~~~~~~~~~~~~~~~~~

A miss chooses its way at its lookup, from the bits and valid ways as they stand when the lookup reads the tag row.
It sees every earlier miss of its set, whatever the gap, and every fill whose tag write came before that edge. A
hit updates the bits 2 cycles after its own lookup read the row. So a hit whose lookup read the row 3 or more
cycles before the miss's lookup is always seen. These cases are left free, and either outcome is correct:

- a hit of the same set whose lookup read the row 1 or 2 cycles before the miss's lookup (two lookups of one set
  in adjacent cycles) may or may not have updated the bits,
- a hit's update and a fill's tag write that fall on the same edge may be applied in either order.

No lookup of the half reads the tag row at a tag write or in the cycle before it, so only a hit whose lookup
read the row 2 cycles before the tag write can update the bits on the same edge.

The ports show these internal times within known windows:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - tag read of a hit
     - 5 edges before its first beat is loaded into the port register, or 6 for a load of up to 8 dwords in line
       half 1 merged into another core's 16-dword load as its second-beat member
   * - tag read of a miss that takes an entry
     - at least 3 edges after its load was accepted and at least 3 edges before the edge that first shows its
       line request on ``l2_req_valid``, and no more than 2 edges before the last edge, ahead of that one, at which
       ``l2_req_valid`` was low both before and after the edge
   * - tag write of a fill
     - at least 7 edges after its later beat was sampled, before any lookup that hits the line reads the tag row,
       and at least 4 edges before the tag read of the load whose miss sent the request
   * - end of the hold on a way
     - at least 3 edges after the tag write and after the tag read of every load that waited for the fill, and at
       most 15 edges later than that, since one entry is freed per cycle; a miss that finds no free miss-table entry
       or no free way waits for no particular fill and is not among these loads

Example
~~~~~~~

Set 0x20 starts with every way invalid, for example after an invalidate of one of its lines, and one core loads
lines A to E of the set in this order, each after the one before has returned. Each line request goes out before
the next load is sent, so no lookups meet.

.. list-table::
   :header-rows: 1

   * - load
     - outcome
     - way
     - bits b0 b1 b2 after
     - line request
   * - A, B, C, D
     - miss each, into the invalid ways in order
     - 0, 1, 2, 3
     - 0 0 0
     - A, B, C, D
   * - C, A, D, B
     - hit each
     - 2, 0, 3, 1
     - 1 0 0
     - none
   * - E
     - miss, the bits point at way 2, so C is evicted
     - 2
     - 0 0 1
     - E
   * - A, B
     - hit each
     - 0, 1
     - 1 0 1
     - none
   * - C
     - miss, D is evicted
     - 3
     - 0 0 0
     - C
   * - D
     - miss, A is evicted
     - 0
     - 1 1 0
     - D
   * - E
     - hit
     - 2
     - 0 1 1
     - none

The set makes seven line requests: A, B, C, D, E, C and D.

Resets
------

Each reset is synchronized into its own clock domain by two flops and then acts synchronously on the edge after.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - the longer of 4 ``reg_clk`` periods and 2 ``reg_clk`` plus 4 ``core_clk`` periods (40 ns for a ``core_clk``
       period up to 5 ns)
     - clears the request queues, miss table, fill buffer, valid bits, wave counters, credit counts, counters and
       ``CTRL``; the tag and data macros keep their contents, which are ignored since every valid bit is clear
   * - ``reg_rst_n``
     - the same as ``core_rst_n``
     - clears the register-port handshake; the registers and all traffic in the core domain carry on

From the third rising edge of ``core_clk`` at which ``core_rst_n`` is sampled low, ``corei_req_ready``,
``corei_ret_valid``, ``l2_req_valid`` and ``l2_fill_credit`` are low, and they stay low until the reset has ended and
been synchronized. The cores and the L2 must be reset with ``core_rst_n`` too, so that both credit counts restart
together: the cache's return credit counts restart at 0 and the L2 restarts with 4 fill credits.
``corei_req_ready`` rises on the third rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high, and a
load can transfer on the next edge.

From the third rising edge of ``reg_clk`` at which ``reg_rst_n`` is sampled low, ``reg_ack`` is low. It stays low until
the reset has ended.

A reset of one domain alone affects the other only through the register handshake:

- An access that starts while the core domain is in reset completes with ``reg_error`` set and no effect. The register
  side sees the core reset through a synchronizer, so this window runs from about 22 ns after ``core_rst_n`` falls
  (two ``reg_clk`` periods and two ``core_clk`` periods) to about 22 ns after it rises. An access that starts in the
  first two ``reg_clk`` cycles after the rise completes with ``reg_error``, and one that starts 22 ns or more after
  the rise runs. Between these bounds either outcome is correct.
- An access already raised when the core domain enters reset waits until that reset has ended and then runs. Because
  every command is idempotent, a command that had already run may run again.
- A ``reg_rst_n`` alone during an access abandons it. A command that had reached the core domain may have taken effect,
  or may still take effect, but it is never acknowledged, and the next access, started after the reset, waits until
  the abandoned one has cleared the core domain before it runs. The reset does not clear the held address and data of
  the abandoned access, so the core domain never runs a command that the host did not write.
