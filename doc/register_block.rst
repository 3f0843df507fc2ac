Register block and resets
=========================

The register block (``sdc_register_block``) joins the register port on ``reg_clk`` to the registers, counters and
commands in ``core_clk``. Its register side holds each access and raises a request. The core side synchronizes the
request, runs the access and answers with an acknowledge, which the register side synchronizes in turn before it
samples the result. The registers, the three event counters and ``CTRL`` live on the core side, so they reset with
``core_rst_n`` only. Both reset inputs of the block come from the top's reset synchronizers.

Handshake
---------

Every crossing is a level held by one domain and sampled by the other through a two-flop synchronizer
(``sdc_sync2``). Data that crosses beside a level is loaded before the level rises and held until it has fallen, and it
is sampled only by an enable that comes from the synchronized level.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - synchronizer
     - qualifies
   * - ``forward_request``
     - ``reg_clk``
     - ``core_clk``
     - ``u_sync_request``
     - ``hold_write``, ``hold_address``, ``hold_write_data``
   * - ``core_acknowledge``
     - ``core_clk``
     - ``reg_clk``
     - ``u_sync_acknowledge``
     - ``result_data``, ``result_error``
   * - synchronized ``core_rst_n``
     - ``core_clk``
     - ``reg_clk``
     - ``u_sync_core_reset``
     - nothing, it is a state

The table below follows one read with a host that is synchronous to ``reg_clk``. R0 is the ``reg_clk`` edge that first
samples ``reg_req`` high, and C1 is the first ``core_clk`` edge after R0. A register access needs four ``core_clk``
edges on the core side, which fits well inside one ``reg_clk`` period.

.. list-table::
   :header-rows: 1

   * - edge
     - register side
     - core side
   * - R0
     - loads the hold registers from the port and raises ``forward_request``
     -
   * - C1, C2
     -
     - the request passes the two synchronizer stages
   * - C3
     -
     - the capture registers take the held access through their clock gate
   * - C4
     -
     - runs the access, loads the result and raises ``core_acknowledge``
   * - R1, R2
     - the acknowledge passes the two synchronizer stages
     -
   * - R3
     - loads ``reg_rdata`` and ``reg_error``, raises ``reg_ack`` and drops ``forward_request``
     -
   * - R3 + 3 ``core_clk``
     -
     - sees the request low and drops ``core_acknowledge``
   * - R4
     - the host sees ``reg_ack`` and drops ``reg_req``
     -
   * - R5
     - samples ``reg_req`` low and drops ``reg_ack``
     -
   * - R6
     - the synchronized acknowledge is low again
     -

So ``reg_ack`` rises after the third ``reg_clk`` edge that follows R0. A new access is taken at the first edge that
samples ``reg_req`` high while the synchronized acknowledge of the access before is low, which is R6 at the earliest.
The wait on the old acknowledge matters when ``core_clk`` is slow against ``reg_clk``, because the register side
could otherwise take a stale acknowledge for the new access.

A write of 1 or 2 to ``COMMAND`` raises ``command_valid`` at C4 instead of the acknowledge. ``command_valid`` stays high
until an edge at which ``command_ready`` is high, which transfers the command. The acknowledge is raised one edge after
``command_done``, which the lookup side pulses for one cycle at some edge after the transfer. Writes of 4 clear the
counters at C4, and every other value is acknowledged with no effect. Counter events in the cycle of a clear are dropped.

Resets
------

Each reset input passes its own ``sdc_reset_sync`` and then acts synchronously. With ``Tr`` = 10 ns for ``reg_clk`` and
``Tc`` = 0.909 ns for ``core_clk``, and k1, k2, k3 the first three edges of a domain that sample its reset input low,
the synchronized reset is low after k2 and the domain's registers are cleared at k3.

.. list-table::
   :header-rows: 1

   * - output
     - low from
     - until
   * - ``reg_ack``
     - k3 of ``reg_clk``
     - an access after ``reg_rst_n`` has risen
   * - ``command_valid``, core side acknowledge
     - k3 of ``core_clk``
     - a new access after ``core_rst_n`` has risen

Core reset seen by the register side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side checks the synchronized core reset when it takes an access. If the core domain is in reset, the
register side raises ``reg_ack`` at once, with ``reg_error`` set and ``reg_rdata`` at 0, and sends no request to the
core side. An access
that was already forwarded simply waits, because the core side's state machine is held idle. Once the core reset has
ended, the core side sees the request still high and runs the access. A command may then run twice, which is harmless
because every command is idempotent.

The synchronized ``core_rst_n`` falls by ``2 Tc`` after ``core_rst_n`` and is seen by the register side one or two
``reg_clk`` edges later. So the outcome of an access depends on the edge Rt at which the register side takes it.

.. list-table::
   :header-rows: 1

   * - Rt, measured from the edges of ``core_rst_n``
     - outcome
   * - earlier than ``2 Tr + Tc`` (20.9 ns) after the fall
     - runs, after the reset if it overlaps it
   * - from ``2 Tr + 2 Tc`` (21.8 ns) after the fall up to ``2 Tr + Tc`` after the rise
     - ``reg_error``, no effect
   * - later than ``2 Tr + 2 Tc`` after the rise
     - runs
   * - between these
     - either of the two outcomes

An access taken in the first two ``reg_clk`` cycles after ``core_rst_n`` rises therefore completes with
``reg_error``. A testbench that needs the access to run starts it at least 22 ns after the rise.

Minimum length of ``core_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two things set the length ``L``. First, the register side must see the reset. The synchronized reset is low for at
least ``L - Tc``, and the first stage of ``u_sync_core_reset`` needs one clean sample inside it, so ``L`` must exceed
``Tr + Tc`` plus the flop's setup and hold window.

Second, an acknowledge that the register side has taken must not be answered twice. Suppose the core side raised its
acknowledge and the core reset clears it at k3, no later than ``3 Tc`` after the fall. If the register side sampled the
acknowledge at an edge R1 before k3, it drops ``forward_request`` at R3 = R1 + ``2 Tr``, and the core side sees the drop
``2 Tc`` later. The core side leaves reset no sooner than ``L + 2 Tc`` after the fall. Measuring R1 from the fall, the drop is
seen in time if R1 + ``2 Tr`` < ``L``, which holds for every R1 when ``L`` > ``2 Tr + 3 Tc`` = 22.7 ns. Otherwise the core side would
rerun the access and raise an acknowledge that the register side could take for the next access.

The specification asks for the longer of ``4 Tr`` and ``2 Tr + 4 Tc``, one ``core_clk`` period more than this bound at
any clock, which is 40 ns up to a 5 ns ``core_clk``. At 909 ps the synchronized reset is then low for at least 39.1
ns, which spans at least three ``reg_clk`` edges whatever the phase. So the register side sees the reset for at least
two cycles even if the edge at either end is lost to metastability. The core domain itself needs only three
``core_clk`` edges.

Minimum length of ``reg_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side needs k1 and k2 to pass the reset synchronizer and k3 to clear its state, which drops ``reg_ack``
and ``forward_request``. The two synchronizers on the register side have no reset. They track their inputs on every
edge, so at power-up they need two edges with a known input before the state machine leaves reset, and the reset
synchronizer adds two more edges after the release. The core side must also see ``forward_request`` low through its
two-flop synchronizer, which needs it low for more than ``3 Tc``. The request stays low from k3 until the release has
passed the reset synchronizer, at least ``L - Tr``, so the specification's minimum, the longer of ``4 Tr`` and
``2 Tr + 4 Tc``, covers it at every ``core_clk`` period.

A low level of 4 ``reg_clk`` periods spans at least four ``reg_clk`` edges. Even if the edge at one end is
lost to metastability, three remain for k1, k2 and k3. So k3 is always reached, the request is held low for at least one full period, and the
acknowledge synchronizer is flushed before the first access after the reset.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``reg_rst_n`` alone abandons the access in flight. The core side notices that the synchronized request has fallen
before it acknowledged.

.. list-table::
   :header-rows: 1

   * - core side when the request falls
     - outcome
   * - not yet captured, or captured but not yet run
     - no effect
   * - register read or write run, acknowledge up
     - the write has taken effect, and the acknowledge falls with the request
   * - command waiting for ``command_ready`` or ``command_done``
     - the command runs to its end and is never acknowledged

A command in flight is remembered as abandoned even if a new request rises before ``command_done``. The core side then
returns to idle at ``command_done`` and takes the new request afterwards, so the new access waits for the abandoned
command and never receives its completion.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both sides return to idle and the registers take their reset values. The first access after both resets rise follows
the table of *Core reset seen by the register side*.

Return path
-----------

Each core has one ``sdc_return_path``. It holds the crossbar, the dword rotator, the port register and the core's 64
wave counters. Credits are counted by the arbiter, which grants no beat without one.

.. list-table::
   :header-rows: 1

   * - edge of a hit
     - register
     - logic in front of it
   * - 6
     - bank output register, in the data bank
     - macro read data
   * - 7
     - line half and beat descriptor
     - 4:1 select of the four banks by ``beat_bank``
   * - 8
     - port register and wave counters
     - rotation by ``beat_offset`` dwords (8:1 per dword), counter update, ``ret_pending``

The line half and the port data each sit behind a clock gate, so they hold while no beat passes. ``ret_valid`` is high
for exactly the cycle after each port edge that loads a beat.

Wave counters
~~~~~~~~~~~~~

Counter ``w`` changes at every edge by the number of loads of wave ``w`` that the core port accepts at that edge (0 or
1) minus the number of last beats of wave ``w`` loaded into the port register at that edge (0 or 1). A load's last beat
is its only beat, or the second beat of a 16-dword load. ``ret_pending`` is the new value of the counter of the beat's
wave, so both changes at that edge are included.

The accept inputs come in late, so the logic is arranged for them. The counter of the beat's wave is read by a 64:1
select on the registered ``stage_wave``, and both candidates, with and without an accept, are formed from it. Each
counter forms its own two candidates in the same way. The accept port then only compares or decodes its wave ID and
selects a candidate. The counters are clocked in groups of eight waves, and the accept port also reaches the
enables of their clock gates through a decode of wave bits 5 to 3 (specification, section Clock gates).

The edge at which the core samples a beat is one edge after the port edge, so a load accepted at that sampling edge is
not in the beat's ``ret_pending``. Take wave 9 with one outstanding load Y of 16 dwords, whose first beat is loaded at
port edge P.

.. list-table::
   :header-rows: 1

   * - edge
     - event
     - counter 9 after
     - ``ret_pending`` in the port
   * - P
     - beat 0 of Y loaded
     - 1
     - 1 (Y)
   * - P+1
     - beat 1 of Y loaded, core samples beat 0, load Z of wave 9 accepted
     - 1
     - 1 (Z)
   * - P+2
     - core samples beat 1
     - 1
     -

At P+1 the decrement for Y and the increment for Z cancel, and beat 1 reports Z. Had Z been accepted at P+2 instead,
beat 1 would carry ``ret_pending`` = 0 and the counter would rise to 1 at P+2. The core samples beat 1 at the same
edge and must count Z itself, or it would see wave 9 as done while Z is outstanding.
