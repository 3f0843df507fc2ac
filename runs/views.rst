Hand-off views of the final layout
==================================

The views were built from the final layout in ``build/final`` (DEF sha256 511f70921777...), the same DEF that a
sign-off run timed. ``flow/views.mk`` was given to make on the command line, with the layout taken as it stood:

.. code-block:: text

   make -f Makefile -f flow/views.mk -o build/final/algedi_sdc.def -j 4 views

From an empty ``build/views`` the run took 4 minutes on four threads. Every step passed, and the abstract passed the
M7 reservation check that the ``views`` target runs on it.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - made by
   * - merged GDS
     - ``algedi_sdc.gds``
     - a copy of ``build/final/algedi_sdc.gds``
   * - final netlist, scan inserted
     - ``algedi_sdc.v``
     - a copy of ``build/final/algedi_sdc.v``
   * - constraints, func and shift at SS, TT and FF
     - ``sdc/algedi_sdc_MODE_CORNER.sdc``
     - OpenROAD, ``flow/views_sdc.tcl``
   * - parasitics, SS, TT and FF
     - ``spef/algedi_sdc_CORNER.spef``
     - OpenROAD, ``flow/extract.tcl``
   * - LEF abstract
     - ``lef/algedi_sdc.lef``
     - the router, ``flow/abstract.tcl``
   * - Liberty models, SS, TT and FF
     - ``lib/algedi_sdc_CORNER.lib``
     - the router, ``flow/timing_model.tcl``

Constraints and parasitics
--------------------------

ASAP7 has one set of extraction rules, so ``flow/extract.tcl`` runs once on the DEF and the three corners' SPEF files
are links to that one file, as in sign-off. The constraints are written after the committed SDC of each mode is read
on the extracted layout with one corner loaded. The port budgets count from the register nearest the mean clock
arrival, and that register differs between corners (``u_reg_block.hit_count[11]`` at SS,
``u_tag_pipe_1.read_line[26]`` at TT and ``u_fill_path.g_slot_data[0]`` at FF for the core ports), so there is one
file for each mode and corner. Compared with the effective constraints of the sign-off run, all six files hold the
same commands on the same objects with the same reference pins, and every number agrees once ps are read as ns.
OpenROAD writes them because it is sign-off's timer. The router's own session picked
``u_request_queue_1.wait_entry[2]`` at SS instead.

Abstract
--------

The router's ``write_abstract_lef -bloat_occupied_layers`` blocks every layer that the block uses over the whole die,
M7 included. Its shape-by-shape mode grows M7 wires across the reserved tracks at the default bloat and writes
100 MB without it. ``flow/abstract.tcl`` therefore cuts the M7 obstruction into 1,431 stripes that leave each
reserved track (x = 0.144 um plus multiples of 0.192 um) and 0.048 um on either side of it open. That is half a
wire and one spacing, the same keep-out that the layout's check uses. The reserved track is taken from the DEF's own
M7 grid, as the track of each period that neither of the block's two patterns uses.

The abstract holds 1,817 signal pins, all on their edges (west 403 on M4 and 293 on M6, east 404 on M4 and 292 on
M6, north 311 on M5, south 114 on M5), and VDD and VSS with 12 ports each on M9, one for every bump pad. It blocks M1
to M6, M8, M9 and the implant layers over the die, and has nothing above M9.

.. code-block:: text

   $ python3 scripts/check_m7_reservation.py --abstract build/views/lef/algedi_sdc.lef
   algedi_sdc: M7 reserved tracks from x = 0.144 um every 0.192 um, kept 0.048 um clear on each side
   algedi_sdc: M7 shapes: 1431 obstruction, 0 pin
   M7 reservation: PASS

The same check fails on the tool's abstract as written (1,431 reserved tracks under its one M7 rectangle) and on
``tests/cases/m7_abstract_blocked/abstract.lef``, where one stripe runs across the track at 1.104 um:

.. code-block:: text

   $ make check-m7-abstract-bad
   m7_abstract_blocked: M7 shapes: 19 obstruction, 1 pin
   FAIL: m7_abstract_blocked obstruction: M7 shape x 0.960 to 1.248 um on the reserved track at 1.104 um
   M7 reservation: FAIL

On the routed DEF the check gives PASS as before (27,425 signal and 21,010 supply M7 shapes).

Liberty models
--------------

Each model was written by the router in a session with only its corner's libraries, from ``flow/views.sdc``. That
wrapper reads the functional constraints and drops the clock ports from their ``set_driving_cell``. With this router
the wrapper changes nothing. Models written from the functional constraints as they stand were the same byte for byte
at SS and FF, because the router tabulates the arcs against the slew at the clock port and leaves the driver out. The
wrapper is kept, so the views do not depend on that.

The minimum period in the models is 844.3 ps at SS (the block's 65 ps of setup slack at 909 ps), 674.1 ps at TT and
582.4 ps at FF. The router warns that a model leaves out exceptions given with ``-through`` or ``-to``. Here those are
the bounds between the two clocks, so a model can only be tighter than the block there.

For the comparison the model stands in a wrapper with the block's ports and is timed by OpenSTA. The block is timed
by OpenROAD on the extracted layout. Both get the functional constraints' BUFx2 drivers on the data inputs, none on
the clocks, a 5 fF load, no clock uncertainty, the 5% derates, and port delays of 0 from the clock's edge at its
port. The table gives each figure as model / block in ps, for the worst bit of a bus, and the largest difference on
any single bit over the three corners. Setup and hold are what the input needs before and after the clock edge at
the port. Clock to output is the latest and the earliest arrival after that edge.

.. code-block:: text

   make -f Makefile -f flow/views.mk -o build/final/algedi_sdc.def -j 3 views-compare

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
     - largest difference
   * - ``core0_req_addr[*]`` setup
     - 41.7 / 40.9
     - 20.7 / 18.8
     - 8.2 / 6.3
     - 6.1
   * - ``core0_req_addr[*]`` hold
     - 191.3 / 191.7
     - 149.7 / 149.7
     - 126.6 / 126.7
     - 13.8
   * - ``core0_ret_data[*]`` clock to output, late
     - 533.1 / 532.8
     - 383.6 / 383.3
     - 297.7 / 297.6
     - 0.9
   * - ``core0_ret_data[*]`` clock to output, early
     - 373.0 / 373.0
     - 273.1 / 273.1
     - 217.1 / 217.1
     - 0.5
   * - ``reg_req`` setup
     - 122.6 / 122.5
     - 85.7 / 85.5
     - 65.3 / 65.2
     - 0.2
   * - ``reg_req`` hold
     - 41.4 / 41.3
     - 31.6 / 31.7
     - 29.8 / 29.8
     - 0.0
   * - ``reg_ack`` clock to output, late
     - 258.5 / 258.3
     - 182.0 / 181.9
     - 138.3 / 138.2
     - 0.1
   * - ``reg_ack`` clock to output, early
     - 221.8 / 221.8
     - 157.9 / 157.9
     - 120.7 / 120.8
     - 0.1

The models' setup and hold checks already hold the block's 5% derates. Without any derate the block reads them 5 to
24 ps lower (hold of ``core0_req_addr[*]`` 172.5 ps at SS, against the model's 191.2), while the model moves by 1 ps
at most, the derate of its BUFx2 driver. The clock-to-output arcs hold no derate. The top derates them as it derates
any cell, and without derates the worst bits equal the block's within 0.3 ps. A top should therefore derate the
instance as its other cells and add nothing to the checks.

The buses' worst bits agree within 1.9 ps. Single bits differ more. The model asks for up to 13.8 ps more hold and
6.1 ps more setup than the block on ``core0_req_addr[5]``, which is on the safe side. On ``core0_req_addr[12]``,
``[17]`` and ``[18]`` it asks for 2.2 to 3.4 ps less hold than the block at every corner (3.3 ps at FF). A top should
keep that much hold margin at the core request ports. The cause was not traced.

Views of the release 1.1 layout
-------------------------------

The views were built again from the final layout of commit 534814b (``make -j 3 views views-compare`` with the
final DEF taken as it stood, from an empty ``build/views``). Every step passed, and the abstract passed the M7
reservation check with the same 1,431 obstruction stripes. The models' minimum period is 802.7 ps at SS (the
block's 106.4 ps of setup slack), 648.7 ps at TT and 563.7 ps at FF.

.. list-table:: Model / block in ps, worst bit of each group, and the largest difference on one bit
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
     - largest difference
   * - ``core0_req_addr[*]`` setup
     - 6.6 / 6.5
     - -2.4 / -3.0
     - -3.9 / -4.3
     - 6.2
   * - ``core0_req_addr[*]`` hold
     - 185.4 / 186.2
     - 140.1 / 140.3
     - 117.6 / 117.8
     - 13.8
   * - ``core0_ret_data[*]`` clock to output, late
     - 531.2 / 530.9
     - 383.9 / 383.4
     - 298.9 / 298.8
     - 0.8
   * - ``core0_ret_data[*]`` clock to output, early
     - 378.2 / 378.1
     - 277.5 / 277.5
     - 220.3 / 220.4
     - 0.4
   * - ``reg_req`` setup
     - 121.6 / 121.4
     - 85.0 / 84.8
     - 64.8 / 64.8
     - 0.2
   * - ``reg_req`` hold
     - 42.5 / 42.6
     - 32.4 / 32.4
     - 30.3 / 30.4
     - 0.1
   * - ``reg_ack`` clock to output, late
     - 257.9 / 257.8
     - 181.6 / 181.5
     - 138.0 / 137.9
     - 0.1
   * - ``reg_ack`` clock to output, early
     - 221.2 / 221.3
     - 157.5 / 157.6
     - 120.4 / 120.5
     - 0.1

The groups' worst bits agree within 0.8 ps. As on the earlier layout, the model asks for more hold than the block on
most bits (up to 13.7 ps on ``core0_req_addr[5]``), and less on a few: ``core0_req_addr[7]``, ``[8]``, ``[12]``,
``[17]`` and ``[18]``, by 1.1 to 4.1 ps, at most 3.8 ps at FF. A top should keep 4.1 ps of hold margin at the core
request ports. The cause was not traced.

Views of the e667066 layout
---------------------------

The views were built again from the final layout of commit e667066 (``make -j 3 views views-compare`` from an
empty ``build/views``, 8 minutes). Every step passed, and the abstract passed the M7 reservation check with the same
1,431 obstruction stripes. The models' minimum period is 788.6 ps at SS (the block's 120.4 ps of setup slack),
629.4 ps at TT and 553.8 ps at FF.

.. list-table:: Model / block in ps, worst bit of each group, and the largest difference on one bit
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
     - largest difference
   * - ``core0_req_addr[*]`` setup
     - 30.6 / 29.1
     - 16.1 / 14.3
     - 7.0 / 5.2
     - 5.9
   * - ``core0_req_addr[*]`` hold
     - 182.6 / 179.7
     - 136.3 / 136.2
     - 117.4 / 117.5
     - 16.4
   * - ``core0_ret_data[*]`` clock to output, late
     - 547.5 / 547.1
     - 390.8 / 390.3
     - 303.0 / 302.9
     - 0.8
   * - ``core0_ret_data[*]`` clock to output, early
     - 377.8 / 377.7
     - 276.3 / 276.4
     - 219.7 / 219.8
     - 0.4
   * - ``reg_req`` setup
     - 114.4 / 114.3
     - 80.7 / 80.6
     - 61.6 / 61.5
     - 0.2
   * - ``reg_req`` hold
     - 30.4 / 30.5
     - 23.3 / 23.4
     - 23.0 / 23.1
     - 0.1
   * - ``reg_ack`` clock to output, late
     - 256.8 / 256.7
     - 180.8 / 180.7
     - 137.5 / 137.4
     - 0.1
   * - ``reg_ack`` clock to output, early
     - 220.0 / 220.1
     - 156.8 / 156.8
     - 120.0 / 120.1
     - 0.1

The groups' worst bits agree within 2.9 ps. The model asks for up to 16.4 ps more hold than the block on single bits,
and less on nine: ``core0_req_addr[7]``, ``[8]``, ``[9]``, ``[10]``, ``[12]``, ``[14]``, ``[17]``, ``[18]`` and
``[19]``, by 0.6 to 2.4 ps (2.4 ps on ``[7]`` at FF). Timed without any derate on both sides (the ``*_plain``
columns of ``compare_CORNER.tsv``), the model asks for at least the block's hold on every bit at every corner, so
the shortfall comes from the way the 5% derates are folded into the model's hold tables, not from its paths. A top
should keep 2.4 ps of hold margin at the core request ports.

Not done
--------

The shift mode has no models, only the functional one was modelled. The views were not read into a chip top, and
the abstract was not compared with the GDS.
