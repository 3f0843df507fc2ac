Project checks
==============

The sign-off command judges timing, the layout, the power grid and the static drop of algedi_sdc.
A few targets of the specification lie outside what it measures, and the short scripts below cover
them. Each one is a make target of ``scripts/checks.mk``, and each fails when it cannot run, so a
missing file, a line it cannot read or a crash never counts as a pass. Each also has a ``-bad``
target that runs it on a small wrong input in ``tests/cases/`` and passes only when the check
rejects that input for the expected reason. ``make checks`` runs all of them except the abstract check and
the model check, which read the hand-off views and run with them. ``make checks-bad`` runs every bad case but
the abstract check's, which needs the views' GDS.

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
     - Limit
     - Bad case it rejects
     - Placed design
   * - ``scan-flush``
     - every one of the 16 chains shifts a pattern from ``scan_in[i]`` to ``scan_out[i]``
     - 128 bits a chain, no bit wrong or unknown
     - the placed netlist with the scan input of flop 400 of chain 7 cut (made at run time)
     - pass, 15 chains of 864 or 865 flops and one of 84
   * - ``check-vt-mix``
     - SLVT cells as a share of standard cells
     - at most 32%
     - ``vt_mix_slvt/netlist.v``, 60%
     - pass, 8.6% (5,788 of 67,059)
   * - ``check-utilization``
     - cells, taps and macros over the core area
     - 40% to 55%
     - ``utilization_over/placed.def``, 59.3%
     - pass, 48.8%
   * - ``check-m7-reservation``
     - no M7 wire, via or pin within 0.048 um of a reserved track
     - no shape
     - ``m7_reserved_track/routed.def``, a signal wire on the track at 1.104 um
     - pass, 23,680 supply shapes and no signal wiring yet
   * - ``check-macro-power``
     - total power of each SRAM macro in the sign-off power table
     - at least 3.5 mW a data macro and 2.5 mW a tag macro, less 1%; a macro whose Liberty figure alone is higher keeps it
     - ``macro_power_short/``, tag macros at 1.5 mW
     - not run, since no sign-off power run exists yet
   * - ``ir-maps``
     - a PNG of the drop on VDD and on VSS, with the worst figure in the title
     - none, the drop limit is judged by sign-off
     - ``ir_map_truncated/VDD.voltage.csv``, a cut-off line
     - not run, for the same reason
   * - ``views-compare`` (``scripts/model_margin.py check``)
     - each timing model of the views against the routed block, on every port with an arc
     - no arc asks for less setup or hold than the block, or gives a later early or an earlier late arrival
     - ``model_hold_short/compare.tsv``, the raw hold of ``l2_fill_data[32]`` at SS of release 1.3, 8.3 ps short
     - not run, since it reads the views
   * - ``check-abstract``
     - the LEF abstract against the GDS of the views: shapes, pins and outline
     - no GDS shape outside the obstructions and its own net's pins, every pin drawn and labelled
     - the views' GDS with one M7 wire moved onto a reserved track (made at run time)
     - not run, since it reads the views
   * - ``check-pins``
     - every pin of the grade's LEF abstract against ``flow/pins_1200.tsv``, the 1.1 GHz grade's pins as released
     - the same pins, each on the same layer with the same rectangle
     - an abstract with ``core0_req_addr[5]`` moved 0.192 um north (``tests/cases/pin_moved``)
     - not run, since it reads the views
   * - ``check-spares``
     - every spare cell of the clusters from ``flow/spares.tcl``, and the reach of the control registers
     - no spare missing or resized, every spare input on its own cluster's tie-low net, no spare output on a net,
       the spare flop on ``core_clk``, ``scan_en`` and a chain; every control register within 20 um of a full cluster
     - the placed DEF with a spare NAND2 resized, a spare inverter driving a spare buffer's input, and the
       cluster removed that alone serves the most control registers (made at run time)
     - pass on the 1.1 GHz grade's first placed layout with spares, 58 clusters (812 spares), 3,990 control
       registers, farthest 18.5 um

The placed design in the last column is the flow's placed DEF of the full netlist (74,162
components, 13,056 scan flops), and its netlist was written from that DEF.

Inputs
------

The targets read the project's build results by default, and each input can be set on the make
command line. With ``GRADE=1200`` every default below moves from ``build/`` to ``build/grade_1200/``, and
``SIGNOFF_OUT`` to ``build/signoff/algedi_sdc_1200``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``SCAN_NETLIST``
     - ``build/place/algedi_sdc.v``
     - ``scan-flush``
   * - ``VT_DESIGN``
     - ``build/place/algedi_sdc.v`` (a DEF is also read)
     - ``check-vt-mix``
   * - ``UTILIZATION_DEF``
     - ``build/place/algedi_sdc.def``
     - ``check-utilization``
   * - ``ROUTED_DEF``
     - ``build/final/algedi_sdc.def``
     - ``check-m7-reservation``, and ``check-spares`` through ``SPARES_DEF``
   * - ``SPARES_DEF``, ``SPARES_USED``
     - ``build/final/algedi_sdc.def``, none
     - ``check-spares``
   * - ``SIGNOFF_OUT``
     - ``build/signoff/algedi_sdc``
     - ``check-macro-power``, ``ir-maps``
   * - ``ABSTRACT_GDS``, ``ABSTRACT_LEF``
     - ``build/views/algedi_sdc.gds``, ``build/views/lef/algedi_sdc.lef``
     - ``check-abstract``
   * - ``CHECKS_WORK``
     - ``build/checks``
     - all, for logs, simulation builds and maps

Scan shift
----------

``scripts/scan_flush.py`` traces each chain in the netlist from ``scan_in[i]`` through SI pins,
buffers and inverters to ``scan_out[i]``, and counts its flops and inversions. Every SDFHx1 inverts,
because it has only QN, so a chain of 865 flops and no inverters hands out the complement of what
went in. The script then writes cell models from the slow-corner Liberty (LVT and SLVT) with Yosys,
and a testbench that holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at the 10 ns
shift period. Each chain gets its own 16-bit LFSR sequence, and after ``length - 1`` edges every bit
at ``scan_out[i]`` must equal the bit shifted in ``length - 1`` edges before, inverted where the
count is odd. The simulator runs in four states from an unknown start, so a chain that is cut or
one flop too long shows unknown or wrong bits. ``tools/sim/scan_flush.sh`` runs it with the
clock-gate model in ``models/``, the tag macro's model and the PDK's data macro model, and takes
about 8 seconds.

The bad case is made by ``scripts/cut_scan_chain.py``, which moves the SI pin of one flop to an
undriven net. The flush then runs with the lengths of the uncut netlist, so that the simulation,
not the trace, must find the cut. Chain 7 then has 128 of 128 bits wrong and the other 15 pass.
Traced on its own, the cut netlist also fails, at the trace, after 400 flops of chain 7.

Utilization
-----------

The floorplan sizes the core for 50% utilization with the scan flops, but the macro stack sets the
outline while the cells stay below about 10,900 um2, and utilization then falls short of 50% by
the area that the cells lack. Placement repair and, later, the clock tree add a few points. The
band is therefore 10 points under the target to 5 points over it, taken from
``FLOORPLAN_UTILIZATION`` in ``flow/config.mk``. The floorplan check already holds the placed DEF
to this band among its other checks. This script holds a routed DEF to the same band and prints the
logic, tap and macro areas apart (10,111, 207 and 14,348 um2 of a 50,499 um2 core on the placed
design).

M7 reservation
--------------

The reserved M7 tracks lie at 0.144 um plus multiples of 0.192 um from the die's west edge, as the
floorplan document gives them. A shape must keep half the M7 width plus the M7 spacing (0.048 um)
clear of a reserved track's centre line, so that a wire of the top can be drawn there. The check
reads every M7 wire, via and patch of the DEF's regular and special nets, and the pins, and it
fails on a wiring statement that it cannot read. Supply landings are held to the same rule. No
signal wire or via may lie on M8 or M9, and the sign-off routing check already fails that case
with ``top_layer = "M7"``, so this check does not repeat it.

Macro power
-----------

The sign-off power table (``power/instances.tsv``) gives each macro the power of its Liberty at the
workload's activity. The sign-off run then adds ``power.macro_mw`` for each macro master, and the
check adds the same figure from the sign-off configuration and its included files. The
configuration has no ``power.macro_mw`` yet, so each macro counts only its Liberty figure until
that table is set.

IR maps
-------

``scripts/render_ir_map.py`` bins the nodes of ``ir/NET.voltage.csv`` into 2 um cells, shows the
worst node of each cell, and marks the worst instance pin, which is the figure that sign-off
reports. The drop is taken from 0.7 V on VDD and from 0 V on VSS. It draws with matplotlib, which
the build machine lacks by default, so it is installed with ``python3 -m pip install matplotlib``.

Spare cells
-----------

After global placement ``flow/spares.tcl`` adds clusters of 14 spare cells for metal-only changes, each named
``spare_NN_ROLE``: two INVx2, a BUFx2, two NAND2x2, two NOR2x2, an AOI22x1, an OAI22x1, an XOR2x2, an AO22x2,
an SDFHx1, a TIEHIx1 and a TIELOx1. Every gate input and the flop's D sit on the cluster's net ``spare_NN_low``,
which the cluster's own TIELO drives, and the gate outputs and the TIEHI output are left open. The spare flop
runs on ``core_clk`` and is stitched into a scan chain like any other flop, so an ECO finds it clocked and
testable.

``scripts/check_spares.tcl`` reads a DEF and lists every planned spare in ``spares.tsv`` under ``CHECKS_WORK``,
with its cluster, role, function, master, centre in um and state. The state is ``free`` or the reasons why
not, and every such reason is also a ``FAIL`` line. A spare is taken when it is missing or has another master,
it lost its tie when an input is off ``spare_NN_low`` or that net has any driver but the cluster's TIELO, and
an output on any net counts as a fault. The spare flop's CLK must trace back to ``core_clk`` and its SE to
``scan_en`` through buffers, where the repair's inverter pairs count as buffers but an odd number of inverters
does not. Its SI must come from a scan flop's QN or a ``scan_in`` port, and its QN must reach a scan flop's SI
or a ``scan_out`` port, through buffers or inverters. On the placed design CLK is still on the port's
own net, and after the clock tree it is on a leaf buffer's net.

A control register is any SDF* flop outside the spares whose last name part (escapes, the ``$...`` suffix and
every ``[N]`` removed, the text after the last dot) matches none of the patterns of ``SPARE_DATA_REGISTERS``
in ``flow/config.mk``. Each must lie within ``SPARE_REACH`` (20 um) of a full cluster, that is one whose 14
cells are all present and free. The distance runs from the register's centre to the centre of the cluster's
farthest cell, in Manhattan measure. The check prints the farthest control register and its distance on every
run, and it cannot pass on a DEF without spares, without control registers or with a setting missing.

An ECO that uses spares on purpose lists them, one instance a line, in a file given as ``SPARES_USED`` (for
example ``make check-spares SPARES_USED=eco/used.txt``). Those spares show as ``used by ECO``, their
connections are not judged, and their clusters still count as full for the reach, since the clusters are
held to the rule as they were released. Their presence and master are still checked.

``check-spares-placed`` runs the check on the placed DEF. The bad case starts from the placed DEF as well,
because CI builds only that layout. ``tests/cases/spare_damage/damage.tcl`` resizes ``spare_00_nand2_0`` to
NAND2x1, connects ``spare_01_inv_0/Y`` to a new net that also takes ``spare_01_buf_0/A`` off its tie, and
removes every cell of the cluster that is the only one within reach of the most control registers. It writes
the reach failure that it expects for the farthest of those registers to ``reach.txt``, and the target
requires that line with the three others exactly.

Abstract against the GDS
------------------------

``scripts/check_abstract.py`` reads the GDS flat into KLayout regions, one for each of M1 to M9 and the cut
layers V1 to V8, with the layer numbers taken from the PDK's KLayout technology file at run time. A shape must
lie under an obstruction of its layer in the abstract, or inside a pin of its own net. The check subtracts the
obstructions and pins from each layer as a whole, so a layer inside its obstructions costs only a box test.
Each pin shape must be covered by drawn metal of its layer (datatype 0, the only one that the technology
file connects) and by a pin shape, and each port must carry a label of its pin's name and no other. Every
label must name a pin on its layer. The LEF ``SIZE`` and ``ORIGIN`` must give exactly the ``DIEAREA`` box of
the top cell. A LEF statement that the check does not read, a layer that the tech LEF or the layer map lacks,
or a layer with no GDS shape stops it with a failure.

The net of a shape is the net name that the GDS carries on every routed shape, written from the DEF's nets
when the layout was streamed out. We prefer it to the pin labels, which name only the pin shapes, so a wire
of another net running through a pin would go unseen. Via cells and the standard cells carry no net. A via
takes the net of the routed shapes that it lands on. Any other shape without a net counts as outside every pin.
VDD and VSS are held to the LEF's supply pins in the same way.

The check is informative where the abstract leaves room. On a layer obstructed over the whole die it only
shows that nothing lies outside the die. The SRAM macros have no GDS of their own in the PDK, so their
interiors are not compared. A short between two nets inside a pin is not seen, since both shapes lie in the
pin. The bad case moves the westmost M7 signal wire that runs one pitch west of a reserved track by 0.064 um
onto that track (``tests/cases/abstract_m7_track/move_shape.py``), and the check must report that wire and
no other M7 shape. Both targets read the views, which CI does not build, so ``make project-checks`` runs
them and ``make checks`` and ``make checks-bad`` do not.
