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

Shift-mode models
-----------------

The shift mode (``constraints/algedi_sdc_shift.sdc``: both clocks at 10 ns, ``scan_en``, ``test_mode`` and both
resets held at 1, a 5 ns budget on every port) now has models at SS and FF, made as the functional ones are: one
session of the router for each mode and corner, with only that corner's libraries, from ``flow/views.sdc``, which
now reads the constraints of the mode that ``VIEWS_MODE`` names and still keeps the clock ports free of a driving
cell. The models carry the mode in their names, and the functional ones were renamed to match:

.. list-table::
   :header-rows: 1

   * - model
     - file in ``build/views/lib``
     - minimum period, ``core_clk`` / ``reg_clk`` (ps)
   * - functional, SS, TT, FF
     - ``algedi_sdc_func_CORNER.lib`` (library ``algedi_sdc_func_CORNER``)
     - 788.6 / 346.0 at SS, 553.8 / 199.0 at FF
   * - shift, SS and FF
     - ``algedi_sdc_shift_CORNER.lib`` (library ``algedi_sdc_shift_CORNER``)
     - 788.4 / 346.0 at SS, 553.8 / 199.0 at FF

The functional models written under the new names equal those of release 1.2 line for line apart from the
library name. The shift models hold the same pins and arcs, except that ``core_rst_n`` and ``reg_rst_n`` have
none, being constants. Their minimum period is that of the registers on the layout, which the 10 ns of shift
leaves far behind.

The comparison ran exactly as for the functional models (``flow/compare_model.tcl``, with ``VIEWS_MODE`` naming
the mode). Shift adds the scan chains to the probes: ``scan_in[14:0]`` and ``scan_out[14:0]`` on ``core_clk``,
``scan_in[15]`` and ``scan_out[15]`` on ``reg_clk``. Both modes now also probe ``l2_fill_data[*]``, whose hold
binds the block at SS and FF. The functional figures of the earlier probes came out exactly as in the e667066
section above.

.. code-block:: text

   make -f Makefile -o build/final/algedi_sdc.def -j 4 views views-compare

.. list-table:: Shift mode, model / block in ps, worst bit of each group, and the largest difference on one bit
   :header-rows: 1

   * - arc
     - SS
     - FF
     - largest difference
   * - ``core0_req_addr[*]`` setup
     - 30.6 / 29.1
     - 7.0 / 5.2
     - 5.9
   * - ``core0_req_addr[*]`` hold
     - 182.6 / 179.7
     - 117.4 / 117.5
     - 16.4
   * - ``l2_fill_data[*]`` setup
     - -24.1 / -24.3
     - -30.5 / -30.5
     - 2.1
   * - ``l2_fill_data[*]`` hold
     - 213.8 / 214.0
     - 133.5 / 133.6
     - 2.3
   * - ``reg_req`` setup
     - 114.3 / 114.3
     - 61.5 / 61.5
     - 0.1
   * - ``reg_req`` hold
     - 27.0 / 27.3
     - 21.4 / 21.5
     - 0.3
   * - ``scan_in[14:0]`` setup
     - -78.7 / -78.8
     - -60.2 / -63.9
     - 6.1
   * - ``scan_in[14:0]`` hold
     - 186.5 / 187.6
     - 124.3 / 125.4
     - 6.3
   * - ``scan_in[15]`` setup
     - 30.4 / 30.0
     - 10.2 / 9.7
     - 0.5
   * - ``scan_in[15]`` hold
     - 27.6 / 28.1
     - 18.5 / 19.0
     - 0.5
   * - ``core0_ret_data[*]`` clock to output, late
     - 547.5 / 547.1
     - 303.0 / 302.9
     - 0.7
   * - ``core0_ret_data[*]`` clock to output, early
     - 377.8 / 377.7
     - 219.7 / 219.8
     - 0.4
   * - ``scan_out[14:0]`` clock to output, late
     - 492.4 / 492.1
     - 278.7 / 278.5
     - 0.5
   * - ``scan_out[14:0]`` clock to output, early
     - 349.5 / 349.6
     - 208.5 / 208.4
     - 0.3
   * - ``scan_out[15]`` clock to output, late
     - 258.3 / 258.2
     - 138.7 / 138.7
     - 0.0
   * - ``scan_out[15]`` clock to output, early
     - 217.3 / 217.5
     - 119.0 / 119.0
     - 0.3
   * - ``reg_ack`` clock to output, late and early
     - 256.8 / 256.7, 220.0 / 220.1
     - 137.5 / 137.4, 120.0 / 120.1
     - 0.1

The functional ports read the same in shift as in the functional mode, apart from the hold of ``reg_req``, which
is 3.2 ps lower in the block at SS (27.3 against 30.5 ps) and 1.6 ps lower at FF, and the model follows it. Clock
to output agrees within 0.7 ps everywhere.

Two figures go beyond what the functional comparison allowed. The worst bit of ``scan_in[14:0]`` differs by 3.7 ps
in setup at FF, on the safe side (the model asks for more). The hold of the scan inputs is the real difference:
the model asks for up to 6.3 ps less hold than the block, on 14 of the 15 core chains at SS (13 at FF), against
2.4 ps on the functional inputs. Timed without derates (the ``*_plain`` columns), the model asks for more hold than
the block on every scan input (by 8.0 to 20.4 ps at SS), so the cause is again the way the 5% derates
are folded into the model's hold tables. We traced it on ``scan_in[0]`` at SS with the block timed both ways:

.. list-table:: ``scan_in[0]`` into ``u_return_path_0.ret_count[0]``, SS, ps
   :header-rows: 1

   * - 
     - block, derated
     - block, plain
     - model
   * - clock at the flop, late
     - 275.1
     - 262.0
     - 
   * - data at SI, early (three hold buffers)
     - 117.0
     - 123.2
     - 
   * - hold asked at the port
     - 169.6
     - 150.3
     - 163.3

The derates add 19.3 ps to the block's hold: 13.1 ps from the late clock and 6.2 ps from the early data. The model
holds 13.0 ps over the plain block, which is the clock's share alone, so the early derate of the data path is
missing from its hold table. On ``core0_req_addr[7]`` it holds 22.5 of the 24.8 ps (the clock's 14.1 ps and 8.4 of
the data's 10.7 ps). The scan inputs run through hold buffers from the port (``hold10849``, ``hold12509``,
``hold13007`` on chain 0), and it is their derate that goes missing. Why the router folds most of one data
path's derate and none of the other's was not traced further. A top should keep 6.3 ps
of hold margin at the scan inputs of the core chains, and 2.4 ps at the core request and L2 fill inputs, as before.

Two of the views' SDC files changed in this run. At TT, OpenROAD now takes
``u_return_path_2.wave_count[162]`` as the ``core_clk`` reference of both modes, 0.001 ps from the mean arrival of
205.8 ps, where release 1.2's files had ``u_tag_pipe_1.read_line[26]``, 1.0 ps from it. The SS and FF files are
unchanged byte for byte. The parasitics were extracted again, since the work tree is newer than ``build/views``,
and the models and the other SDC files came out the same, so the TT change is at most a 1 ps move of the
reference. Its cause was not found.

A top of two copies
-------------------

The block's views were read into a small top of two copies, ``algedi_sdc_two_copies``, with copy ``u_copy_b``
stepped 300.096 um east of ``u_copy_a`` (1,563 periods of 0.192 um, the step nearest 300 um) and both unturned.
``flow/top_two_copies.tcl`` writes the top's netlist from the ports of the final netlist, places the copies on
the abstract and writes the top's DEF (``build/top2/two_copies.v`` and ``.def``). The copies share ``scan_en`` and
``test_mode``, copy a's scan outputs drive copy b's scan inputs, and every other port, the clocks included, is a
port of its own (``a_core_clk``, ``b_l2_fill_data[*]``).

.. code-block:: text

   make -f Makefile -o build/final/algedi_sdc.def -j 4 top-two-copies check-two-copies check-two-copies-bad

Timing
~~~~~~

``flow/top_two_copies_timing.tcl`` runs in OpenROAD once for each mode and corner, with the abstract, that mode's
model at that corner and only the corner's buffer library (for the BUFx2 drivers), and links the top. It reads
the views' SDC file of the same mode and corner and moves every command to the top's ports: the clocks with their
BUFx2 drivers, case analysis, derates, loads, the bounds on the resets and between the clocks, and each port
budget on both copies. The budgets count in the block from the register nearest the mean clock arrival, and the
model folds that latency into its arcs. They are therefore placed on a virtual clock per block clock
(``core_clk_outside``, ``reg_clk_outside``) whose latency is the arrival at that register, late for late budgets
and early for early ones. ``flow/views_sdc.tcl`` writes those arrivals next to each SDC file
(``sdc/algedi_sdc_MODE_CORNER_arrival.tsv``). At SS, ``core_clk`` reaches its reference 252.2 ps (early) to
295.3 ps (late) after the port, and 156.0 to 179.9 ps at FF. The virtual clocks stand for the cores and the L2,
which the chip's tree clocks with the block's registers, so they were preferred to the top's clock ports.

.. list-table:: Two copies, worst slack in ps (``build/top2/timing_MODE_CORNER.tsv``)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - scan link a to b, setup / hold
     - unconstrained endpoints
   * - func, SS
     - +120.9 (``a_l2_fill_data[101]`` in)
     - +16.7 (``a_l2_fill_data[156]`` in)
     - +482.5 / +153.1
     - 0
   * - func, FF
     - +237.9 (``a_l2_fill_data[101]`` in)
     - +7.7 (``a_l2_fill_data[156]`` in)
     - +672.7 / +75.9
     - 0
   * - shift, SS
     - +4578.4 (``a_core1_req_wave[1]`` in)
     - +16.7 (``a_l2_fill_data[156]`` in)
     - +9573.5 / +153.1
     - 0
   * - shift, FF
     - +4747.6 (``a_core1_req_wave[5]`` in)
     - +7.7 (``a_l2_fill_data[156]`` in)
     - +9763.7 / +75.9
     - 0

The hold of the top equals the block's sign-off hold at SS and FF (+16.7 and +7.7 ps, runs/release_1.2.rst), on
the same L2 fill input. Its functional setup at SS is 0.5 ps above the block's +120.4 ps. The model has no
paths between the block's own registers, so the top sees only paths through the ports. No endpoint is unconstrained. ``check_setup`` names the four reset
inputs of the functional mode (``u_copy_a/core_rst_n`` and the like), which have no input delay and no hold check
by the constraints; the script finds each of them bounded by the 909 ps ``set_max_delay`` from its port (late
slack +963.5 and +1037.4 ps at SS), and stops with an error on any endpoint without such a bound, on any other
``check_setup`` finding or on negative slack.

That stop was seen on the first version of the top, where both copies shared one ``core_clk`` and one
``reg_clk`` port. The BUFx2 driver that the constraints put on the clock port then carried both copies, 9.6 fF
against one copy's 4.8 fF, and reached each copy 12.8 ps after the edge instead of 6.8 ps, later than the budgets'
virtual clock allows for:

.. code-block:: text

   two copies func FF: setup 241.9 ps, hold -0.6 ps, 4 endpoints bounded from their port, 0 unconstrained
   Error: top_two_copies_timing.tcl, 234 two copies func FF: setup 241.9 ps, hold -0.6 ps
   make: *** [flow/views.mk:180: build/top2/timing_func_FF.tsv] Error 1

The path was ``a_reg_addr[6]`` into copy a at FF. With a clock port for each copy, as the block's constraints
assume, it reads +7.8 ps. A chip top must likewise clock each copy as the block's constraints do, or move the
budgets by the difference.

Obstructions and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_two_copies.py`` reads the top's DEF and the abstract. It holds each copy to the stepping rule of
``doc/integration.rst`` against the first (same orientation, x a multiple of 0.192 um and within 0.096 um of a
multiple of 100 um, y a multiple of 100 um), checks that no shape of one copy, obstruction or pin, overlaps a
shape of the other on any layer, and finds each copy's free M7 tracks from the gaps between its M7 obstruction
stripes. They must step by exactly 0.192 um within a copy and lie on one grid across all copies.

.. code-block:: text

   $ make check-two-copies
   u_copy_a: algedi_sdc at (0.000, 0.000) um N, 1431 free M7 tracks from x = 0.144 to 274.704 um
   u_copy_b: algedi_sdc at (300.096, 0.000) um N, 1431 free M7 tracks from x = 300.240 to 574.800 um
   u_copy_a and u_copy_b: obstructions and pins clear on 13 layers, the copies stand 25.344 um apart in x
   u_copy_b: free M7 tracks on the grid of u_copy_a, the first 1563 periods of 0.192 um after its first
   two copies: PASS

The bad case ``tests/cases/two_copies_off_grid`` is a small abstract with the same M7 reservation and a top with
copy b stepped 300.000 um, on the bump lattice but half a period off the tracks. ``make check-two-copies-bad``
expects exit code 1 and these lines, and no overlap:

.. code-block:: text

   FAIL: u_copy_b is stepped (300.000, 0.000) um from u_copy_a: x is 0.096 um off a multiple of 0.192 um, the M7 reservation period
   FAIL: u_copy_b: free M7 tracks lie 0.096 um off those of u_copy_a (x = 300.144 um, where the grid of u_copy_a has 300.048 and 300.240 um)
   two copies: FAIL

By hand, with the real abstract, the check also failed a copy mirrored (FN) at 300.096 um, whose free tracks lie
0.096 um off, and a copy at 100.032 um, which overlaps copy a. It passed copies stacked 200 um in y,
where all 1,431 free tracks run straight through both.

Runs and times
~~~~~~~~~~~~~~

With the final DEF held as it stood (``-o build/final/algedi_sdc.def``), the views, the comparisons and the top
took about 20 minutes of wall time on four threads over five runs, most of it in the block's OpenROAD sessions. Each
timing session of the top takes about 8 seconds and the seam check under a second. At that time the layout's
stamp hashed every file in ``flow/``, the views' scripts included; since commit 465521e it leaves them out.

Not done
--------

The abstract was not compared with the GDS. The two-copy top has no clock tree, power grid or routing of its own,
so it checks the views and the stepping rule, not a chip top. Its timing used the models at SS and FF only, since
shift has no TT model.

Views of the layout of b8c6493
------------------------------

The views, the five comparisons, the two-copy top and its seam check were made again on the recovered layout
(``make -j 4 views views-compare top-two-copies check-two-copies``, layout of commit b8c6493).

.. list-table:: Comparison, largest shortfall of the model against the block on one bit (ps)
   :header-rows: 1

   * - model
     - hold the model asks less than the block
     - setup the model asks less
     - clock to output, largest difference
   * - func SS
     - 8.3 (``l2_fill_data[32]``)
     - 0.1
     - 0.6
   * - func TT
     - 8.1 (``l2_fill_data[32]``)
     - 0.1
     - 0.8
   * - func FF
     - 6.9 (``l2_fill_data[32]``)
     - 0.1
     - 0.6
   * - shift SS
     - 8.3 (``l2_fill_data[32]``); scan inputs 2.8
     - 0.2
     - 0.6
   * - shift FF
     - 6.9 (``l2_fill_data[32]``); scan inputs 2.8
     - 0.1
     - 0.3

The shortfall on hold has moved to the L2 fill inputs, whose hold is now padded with delay cells, and is larger
than on the release 1.2 layout. As there, it comes from the derates folded into the models' hold tables, so a top
should keep 8.3 ps of hold margin at the L2 fill inputs and 2.8 ps at the scan inputs.

.. list-table:: Two copies, worst slack per mode and corner (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - scan link a to b, setup / hold
     - unconstrained endpoints
   * - func SS
     - +14.9 (``core1_req_ready``)
     - +17.9
     - +476.1 / +115.5
     - 0
   * - func FF
     - +201.4
     - +6.7
     - +669.8 / +55.8
     - 0
   * - shift SS
     - +4,465.9
     - +17.9
     - +9,567.1 / +115.5
     - 0
   * - shift FF
     - +4,703.6
     - +6.7
     - +9,760.8 / +55.8
     - 0

The seam check passed (``two copies: PASS``). Setup at SS reads +14.9 ps at the top against +33.1 ps in the block.
The path is the output ``core1_req_ready``, whose data arrives at 803.6 ps in both. The block counts the output's
budget from the late arrival of its reference register (346.0 ps at SS) and reads +64.4 ps there, while the top's
virtual clock counts it from the early arrival (296.8 ps), so the top is the stricter reading by the derate on
that register's clock. Both meet the budget.

Abstract against the GDS, release 1.3
-------------------------------------

The abstract of the release 1.3 views (layout of commit b8c6493) was compared with their GDS for the first
time, by ``scripts/check_abstract.py`` (doc/checks.rst). The make variables pointed at the release build's
``views/algedi_sdc.gds`` (sha256 a0b910f6332a...) and ``views/lef/algedi_sdc.lef`` (a80f8610e738...). The run
took 24 s on one thread and 1.1 GB, and the check fails:

.. code-block:: text

   $ make check-abstract ABSTRACT_GDS=.../views/algedi_sdc.gds ABSTRACT_LEF=.../views/lef/algedi_sdc.lef
   outline: SIZE 274.752 BY 171.720 at ORIGIN 0.000 0.000 (not given, so 0 0), GDS DIEAREA 0.000 0.000 274.752 171.720 um
   layer     shapes  obstruction      pin shapes   outside other net
   M1       1297906  whole die                 0         0         0
   V1       3200825  none                      0   3200825         0
   ...
   M6        115497  whole die               585         0         0
   V6         32863  none                      0     32863         0
   M7         58239  1431 shapes               0         0         0
   V7          8404  none                      0      8404         0
   M8          9768  whole die                 0         0         0
   V8        261268  none                      0    261268         0
   M9          1491  whole die                72         0         0
   pins: 1819 (VDD, VSS supply), 1841 ports, 1841 GDS labels on M1 to M9
   FAIL: V6 shape 137.344 140.224 137.376 140.256 um (net net7372, in VIA_VIA67) lies outside every obstruction and pin
   FAIL: V1: 3200825 shapes outside every obstruction and pin
   FAIL: pin core0_req_addr[0]: M4 shape 0.000 170.880 0.084 170.904 um is not covered by drawn GDS M4
   FAIL: pin core1_req_addr[0]: M6 shape 0.000 14.976 0.069 15.008 um is not covered by drawn GDS M6
   abstract against GDS: FAIL (24 s)

.. list-table:: Release 1.3 views, abstract against the GDS
   :header-rows: 1

   * - rule
     - result
   * - metal shapes under an obstruction or in a pin of their net
     - pass on M1 to M9, all 58,239 M7 shapes inside the 1,431 stripes
   * - cut shapes under an obstruction
     - fail, 4,253,858 cuts of V1 to V8 and no obstruction on any cut layer
   * - each pin drawn, marked and labelled in the GDS
     - fail on 8 of 1,819 pins, which have no drawn metal
   * - each GDS label names a pin on its layer
     - pass, 1,841 labels
   * - ``SIZE`` and ``ORIGIN`` against ``DIEAREA``
     - pass

The metals agree with the abstract. M1 to M6, M8 and M9 are obstructed over the whole die, and no M7 shape
of the GDS comes near a reserved track. The cut layers fail because ``flow/abstract.tcl`` keeps the router's
obstructions, and those cover the metals and the implants but no cut layer. A top cannot place a via on
V1 to V8 over the block today, since every one of them has a fully obstructed metal on one side, so the gap
costs nothing in routing. The abstract still does not describe the GDS, and a tool that checks cut spacing
against the block sees no cuts at all. Adding a whole-die obstruction on V1 to V8 to ``flow/abstract.tcl``
would fix it without closing any reserved track, because the top's bus runs on M7 alone.

The eight pins are bits 1 and 0 of the four request addresses (``core0_req_addr[1:0]`` to
``core3_req_addr[1:0]``), which the cache ignores (doc/interface.rst). Their nets hold only the pin, so the
router drew no wire to them, and the GDS has the pin shape (datatype 251) and the label but no metal. The
technology file connects only datatype 0, so a top wire that ends on one of these pins ends on nothing in the
GDS, and a top LVS will show it as an open stub. The layout should draw metal under every pin, the unused
ones included. Until that and the cut obstructions are in, ``make signoff`` fails at this check. It runs
last in ``make project-checks``, so the other checks still run.

The bad case moved the M7 wire of ``core1_ret_data[237]`` from x 0.064 to 0.096 um onto the reserved track at
0.144 um. ``make check-abstract-bad`` passed in 28 s, with the copy of the GDS:

.. code-block:: text

   M7         58239  1431 shapes               0         1         0
   FAIL: M7 shape 0.128 9.216 0.160 9.824 um (net core1_ret_data[237]) lies outside every obstruction and pin
   FAIL: M7: 1 shape outside every obstruction and pin

We also ran the check by hand on abstracts edited in a temporary folder, which are not kept in
``tests/cases``. Without the M4 obstruction, 366,796 M4 shapes failed and none inside the 807 M4 pins, so
the wires and via landings there took their pins' nets. With the ports of ``core0_req_addr[10]`` and
``[12]`` swapped, 8 shapes failed as lying in a pin of another net, and both ports failed on their labels.
A wider ``SIZE`` failed the outline, and a renamed pin failed on its label both ways. An ``ANTENNAGATEAREA``
line, a layer that the tech LEF lacks and a layer map that puts M7 on an empty GDS layer each stopped the
check with a failure.

Not compared: the interiors of the SRAM macros, which are empty cells in the GDS, the layers below M1 and
above M9, and shorts between nets inside a pin.

Views of release 1.4
--------------------

The layout of release 1.4 is that of commit b8c6493 with one change in the ECO stage (``flow/pin_metal.tcl``):
the eight pins whose nets have no wire, bits 1 and 0 of the four request addresses, get a special wire of their
own pin shape, so the GDS draws metal under them. The final netlist is byte-identical to release 1.3's, and the DEF
differs only in those eight nets, which moved from ``NETS`` to ``SPECIALNETS``. The sign-off run on it gave SIGNOFF
PASS with the same figures as release 1.3 (setup +33.137 ps, hold +5.061 ps, 57.204 mW). ``flow/abstract.tcl`` now
also obstructs V1 to V8 over the die. The views were built again from that layout (``make -j5 views views-compare
top-two-copies check-two-copies``, 20 minutes).

Abstract against the GDS
~~~~~~~~~~~~~~~~~~~~~~~~

With both fixes the check passes on every layer (``make check-abstract``, 41 s):

.. code-block:: text

   V1       3200825  whole die                 0         0         0
   M4        368012  whole die               807         0         0
   M7         58239  1431 shapes               0         0         0
   V8        261268  whole die                 0         0         0
   pins: 1819 (VDD, VSS supply), 1841 ports, 1841 GDS labels on M1 to M9
   abstract against GDS: PASS (41 s)

The M7 reservation check of the abstract still finds the 1,431 stripes and no pin on a reserved track, and the
two-copy seam check passes as before.

Timing models against the block on every arc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison of ``flow/compare_model.tcl`` now takes every port with an arc in the model as a probe (581 inputs
with setup and hold, 1,222 outputs with late and early arrival, 3,606 figures a model), where it took six groups
of ports before. The two resets are left out and named in the log: they are asynchronous, the block bounds them by
``set_max_delay`` from their ports, and the setup arc that the model gives them stands for no check of the block.

We traced the hold shortfall of release 1.3 on ``l2_fill_data[32]`` at SS, whose net carries 14.6 fF into two hold
buffers. The derates are not its cause, as runs/views.rst had said. A model written with the derates removed asks for
8.7 ps less hold than the block timed without derates, the same shortfall as with them. The cause is the model's
input drive. Timed with an ideal ramp at the port, the block's hold there is 205.4 ps at a 75 ps ramp, which is
exactly the model's table. Driven by the BUFx2 of the constraints through the port's RC net, the same port slew
(74.9 ps) gives 224.2 ps, because the data reaches the first hold buffer 18.7 ps sooner after the port's 50% point
than the ideal ramp's. In the wrapper, the BUFx2 sees the model's lumped pin capacitance and gives 7.5 ps less
delay and 11 ps less slew than into the RC net, which takes back part of it. The net difference is 8.3 ps. Ports
with a light net (``l2_fill_data[183]``, 1 fF) agree within 0.2 ps.

The characterization cannot be given a driving cell, so the margin goes into the models' own checks.
``scripts/model_margin.py`` compares the raw model of each mode and corner with the block, adds to each short arc
its shortfall rounded up to 0.1 ps plus 0.5 ps (in both tables of a setup or hold group, or of the late or early
group of an output), and the model with the margins is compared again and must be short on no arc.

.. list-table:: Raw models against the block on the release 1.4 layout, and the models handed over
   :header-rows: 1

   * - model
     - short arcs, raw
     - worst hold, raw
     - worst setup, raw
     - worst output, raw
     - handed over
   * - func SS
     - 850 of 3,606
     - 8.8 ps, ``l2_fill_id[3]``
     - 0.07 ps, ``l2_fill_data[137]``
     - 0.55 ps late, ``core0_ret_data[196]``
     - none short
   * - func TT
     - 735
     - 8.2 ps, ``l2_fill_id[3]``
     - 0.08 ps, ``core1_req_addr[36]``
     - 0.20 ps late, ``core2_ret_data[114]``
     - none short
   * - func FF
     - 740
     - 7.1 ps, ``l2_fill_id[3]``
     - 0.07 ps, ``l2_fill_data[12]``
     - 0.17 ps early, ``core0_ret_data[66]``
     - none short
   * - shift SS
     - 859
     - 8.8 ps, ``l2_fill_id[3]``
     - 0.61 ps, ``l2_req_ready``
     - 0.55 ps late, ``core0_ret_data[196]``
     - none short
   * - shift FF
     - 745
     - 7.1 ps, ``l2_fill_id[3]``
     - 0.44 ps, ``core0_req_valid``
     - 0.17 ps early, ``core0_ret_data[66]``
     - none short

On ``l2_fill_id[3]`` at SS the model asked 185.4 ps of hold against the block's 194.2 ps and now asks 194.7 ps.
The largest margin is therefore 9.3 ps. The
check fails on ``tests/cases/model_hold_short/compare.tsv``, which holds the raw figure of release 1.3 on
``l2_fill_data[32]`` (``make check-model-margin-bad``).

Port budgets of the two-copy top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-copy top of release 1.3 counted an output's late budget from the early arrival of the reference register,
because it gave the virtual clock the early and late arrivals as latencies and the capture of a setup check takes
the early one. The block's reference pin counts a late budget from the late arrival and an early budget from the
early one, at inputs and outputs alike. We timed ``core1_req_ready`` in the block at SS to see this: the required
time counts from 346.0 ps for setup and from 296.8 ps for hold. The top now gives each budget that arrival itself,
on a virtual clock without latency, and reads the block's figures:

.. list-table:: Two-copy top, release 1.3 reading and now, ps
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - func SS setup
     - +14.9 (``core1_req_ready``)
     - +32.6 (``core3_req_valid``; the block +33.1)
   * - func SS hold
     - +17.9
     - +17.7 (``scan_in[15]``)
   * - func FF hold
     - +6.7
     - +6.6 (``scan_in[15]``)
   * - shift SS and FF hold
     - +17.9, +6.7
     - +17.7, +6.6

The hold figures fell by 0.1 to 0.2 ps with the margins of the models. We kept the block's reading rather than the
top's stricter one. The port budgets are the specification's, counted from the clock at the port registers as the
sign-off command's own reference pin counts them, and the stricter reading would charge the block's own on-chip
variation of that register's clock (49.2 ps at SS) to the outside as well. doc/integration.rst states what a top
must then assume of its own capture clock.

Views of release 1.6: the clock drive of the comparison, and the two-copy top timed flat
---------------------------------------------------------------------------------------

The views of release 1.6 were first built at commit 026ace1, from the clean checkout that signed the release off.
We then timed the two-copy top flat as well, with both copies' netlists and the block's SPEF read into each copy
(``read_spef -path``), to see whether the models read the top as the netlists do.

Port nets without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first flat run read hold -6.26 ps at FF from ``a_l2_fill_valid``, where the block reads +38.91 ps on the same
path. The timer had annotated the copy's port net as the hierarchical net ``u_copy_a/l2_fill_valid`` and left the
top's net ``a_l2_fill_valid`` that drives it with no wire (``Wire capacitance: 0.000``), so the BUFx2 driver saw
0.6 fF instead of 20.3 fF and the data arrived 45 ps early. The clock ports lost their nets the same way, and only
the paths inside a copy were right, since both ends of those see the same tree. ``scripts/top_spef.py`` now writes
the top's nets from the copies' port nets (3,600 nets, with the block's coupling counted to ground as the timer
counts it), and with it the path reads +38.91 ps, as in the block.

A model 0.5 ps optimistic at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the top's nets annotated, the flat top read every figure of the models' top or better, except one. Setup at
FF from the ports was +211.17 ps flat (``l2_fill_data[46]``, as the block's own sign-off reads it) and +211.7 ps from
the models, 0.5 ps optimistic. The model comparison had passed, because it drives neither side's clock ports: the
models are written without a clock driver so that a top counts its own once. The top does drive them, with the
BUFx2 of the constraints, and the driver sees the model's lumped 6.86 fF where the block has its RC clock net:

.. code-block:: text

   models' top   6.86   20.66    8.51  917.51 ^ a_core_clk (in)
   flat          6.86   22.18   10.11  919.11 ^ a_core_clk (in)

The clock reaches the block 1.6 ps later with 1.5 ps more slew, and the model's arcs, characterized at the
model's own slews, do not follow the tree's response. ``flow/compare_model.tcl`` now drives the clock ports of the
block and of the model with the constraints' BUFx2 as well, so the margins cover the clock drive that the
constraints describe. More arcs get a margin, and most margins are small:

.. list-table:: Raw models against the block, release 1.6 1.1 GHz layout, clock ports driven
   :header-rows: 1

   * - model
     - short arcs, raw
     - worst hold, raw
     - worst setup, raw
     - worst output, raw
     - handed over
   * - func SS
     - 1,713 of 3,606
     - 8.48 ps, ``l2_fill_id[3]``
     - 0.61 ps, ``core1_req_addr[23]``
     - 0.66 ps early, ``core2_ret_data[240]``
     - none short
   * - func TT
     - 1,761
     - 7.47 ps, ``l2_fill_id[3]``
     - 0.66 ps, ``core0_req_addr[11]``
     - 0.65 ps early, ``core2_ret_data[156]``
     - none short
   * - func FF
     - 1,767
     - 6.17 ps, ``l2_fill_id[3]``
     - 0.68 ps, ``core0_req_addr[11]``
     - 0.66 ps early, ``core1_ret_data[10]``
     - none short
   * - shift SS
     - 1,715
     - 8.48 ps, ``l2_fill_id[3]``
     - 3.30 ps, ``core0_req_valid``
     - 0.66 ps early, ``core2_ret_data[240]``
     - none short
   * - shift FF
     - 1,766
     - 6.17 ps, ``l2_fill_id[3]``
     - 1.53 ps, ``core1_req_valid``
     - 0.66 ps early, ``core1_ret_data[10]``
     - none short

Flat against the models
~~~~~~~~~~~~~~~~~~~~~~~

``make top-two-copies-flat`` now runs after the models' top, in ``make signoff`` and in an ECO's views. Both
readings of each grade, before and after the change of the comparison (the flat figures do not depend on it):

.. list-table:: Two-copy top, worst figure at the ports and scan links, ps
   :header-rows: 1

   * - check
     - 1.1 GHz flat
     - models before
     - models now
     - 1.2 GHz flat
     - models before
     - models now
   * - func SS setup
     - +42.81
     - +42.6
     - +42.3
     - +34.89
     - +34.7
     - +34.7
   * - func SS hold
     - +17.20
     - +15.9
     - +16.6
     - +9.79
     - +9.1
     - +9.2
   * - func FF setup
     - +211.17
     - +211.7 (optimistic)
     - +210.6
     - +165.06
     - +165.0
     - +165.0
   * - func FF hold
     - +6.59
     - +5.3
     - +5.9
     - +5.88
     - +5.1
     - +5.7
   * - func FF scan link hold
     - +56.62
     - +55.2
     - +55.3
     - +52.76
     - +51.7
     - +52.1
   * - shift FF setup
     - +4705.70
     - +4705.7
     - +4705.1
     - +4736.38
     - +4736.4
     - +4735.8

Inside each copy the flat top reads exactly the block's sign-off figures: at 909 ps setup +42.79 ps at SS and hold
+14.62 and +4.32 ps at SS and FF, at 833 ps +44.11 ps inside (+34.89 at the ports) and hold +10.54 and +5.37 ps.
The hold inside a copy is no worse in the top than alone, because each copy's clock port has the driver that
the block's constraints give it. To see how much a top's own clock driver matters, we ran the flat session once
more in the functional mode at SS and FF with each clock port driven by a BUFx12f in place of the BUFx2 (the views'
SDC with that one change, ``flow/top_two_copies_flat.tcl`` as committed). Every figure inside a copy stayed to
0.01 ps, since launch and capture share the port and the root of the tree. The port figures rose by 0.2 to
3.4 ps, since the reference register's clock and the data then start from a sharper edge:

.. list-table:: Flat top with BUFx12f clock drivers, against BUFx2, ps
   :header-rows: 1

   * - figure
     - 1.1 GHz, BUFx2
     - 1.1 GHz, BUFx12f
     - 1.2 GHz, BUFx2
     - 1.2 GHz, BUFx12f
   * - SS setup inside, ports
     - +42.79, +42.81
     - +42.79, +46.17
     - +44.11, +34.89
     - +44.11, +37.64
   * - SS hold inside, ports
     - +14.62, +17.20
     - +14.62, +20.55
     - +10.54, +9.79
     - +10.54, +12.54
   * - FF hold inside, ports
     - +4.32, +6.59
     - +4.32, +6.83
     - +5.37, +5.88
     - +5.37, +6.98

A top with another clock driver should still time the copies flat with that driver, since its slew also reaches
the ports' budgets. The flat top has no wire of its own, so each scan link joins its two port nets at one node.
The check fails on ``tests/cases/two_copies_flat_optimistic``, which holds the scan-link hold of the first flat
run below the models' figure (``make check-two-copies-flat-bad``).

Each flat session took about 3.5 minutes and 2 GB for 129,000 cells. The models of both grades were also checked
again for the trap of views written with several corners loaded: each model is written in a session of its own
corner, and the FF model's clock-to-output on ``core0_req_ready`` is 337.5 ps against 577.5 ps at SS.

These figures come from the release 1.6 layouts with the scripts of commit 7d4161e, first on the views of the clean
checkout at 026ace1 and then from a clean checkout of 7d4161e, whose ``make signoff`` and ``make signoff-1200``
rebuilt the views and ran both checks (runs/release_1.6.rst).
