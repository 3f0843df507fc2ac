Runs
====

Each row is a run that decided something. Timing is at SS with 5% derates and 27 ps of setup uncertainty. Overflow is
the global router's count of tracks short at the end of its stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``queue_depth`` (four syntheses)
     - 0020ddb
     - synthesis
     - -136 to -183 (estimates)
     - 
     - 
     - 
     - 
     - 21,872 to 23,280
   * - floorplan trial, depth 8
     - 70cf6b6
     - detailed placement
     - -224
     - -47.6
     - 
     - 
     - 
     - 22,640
   * - ``grt_first``
     - 0020ddb netlist, a433ee2 flow
     - global route
     - +3.6
     - 0
     - +1.7 before global route
     - 1,036
     - 
     - 
   * - ``place_679b63c``
     - 679b63c
     - detailed placement
     - -45.0
     - -1.67
     - 
     - 
     - 
     - 21,739 (synthesis)

   * - ``place_b892345``
     - b892345
     - detailed placement
     - +18.8
     - 0
     - 
     - 
     - 
     - 21,734 (synthesis)

   * - ``signoff_28e1fd0``
     - 28e1fd0
     - whole sign-off
     - +61 (SS)
     - 0
     - -2.5 (FF)
     - 1,052
     - 0
     - 9,369 (cells)
   * - ``signoff_758f60d``
     - 758f60d
     - whole sign-off
     - +77 (SS)
     - 0
     - -2.0 (FF)
     - about 1,300
     - 0
     - 9,567 (cells)

   * - ``signoff_1b92e82``
     - 1b92e82
     - whole sign-off
     - +84 (SS)
     - 0
     - -0.3 (FF)
     - about 1,300
     - 0
     - 9,603 (cells)

The DRC column counts markers beyond those that stock blocks show. The records: ``queue_depth.rst``, ``grt_first.rst``, ``place_679b63c.rst``, ``place_b892345.rst``, ``signoff_28e1fd0.rst``, ``signoff_758f60d.rst``, ``signoff_1b92e82.rst``. ``signoff.csv`` holds the figures that sign-off recorded from the last run, which it writes itself. Pictures are in ``pictures/``. The
floorplan trial of 70cf6b6 has no record of its own; its figures are in ``place_679b63c.rst``.

   * - ``floorplan_outline`` (nine layouts)
     - f7a229b
     - global route
     - -87.8 to +41.4 placed, +33.4 to +61.0 at global route
     - 
     - 
     - 55 (chosen) to 2,890
     - 
     - die 47,180
   * - ``correlation``, layout A
     - cc61729
     - routed
     - +33.0 (SS)
     - 0
     - +7.2 (FF)
     - 399
     - 
     - die 47,180
   * - ``closure``
     - eb99faf
     - whole sign-off
     - +65.2 (SS)
     - 0
     - +5.2 (FF)
     - 55
     - 0
     - 9,505 (cells)
   * - ``ir_hotspots``, after
     - 988a624, ``IR_HOTSPOTS=1``
     - sign-off of slack, electrical, power, IR, routing
     - +33.1 (SS)
     - 0
     - +9.7 (FF)
     - 143
     - not run
     - 
   * - ``views``, ``bump_offset``
     - 681a2c4
     - views and IR at the bump offset
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1.0``
     - 701af93
     - ``make signoff`` from a clean checkout
     - +65.2 (SS)
     - 0
     - +5.2 (FF)
     - 55
     - 0
     - 9,505 (cells)
   * - ``ir_hotspots``, same flow without the work
     - 534814b, ``IR_HOTSPOTS=0``
     - sign-off of slack, electrical, power, IR, routing
     - +113.5 (SS)
     - 0
     - +7.5 (FF)
     - 49
     - not run
     - 
   * - ``release_1.1`` (``ir_hotspots``, after)
     - 534814b
     - whole sign-off, then ``make signoff`` from a clean checkout
     - +106.4 (SS)
     - 0
     - +10.3 (FF)
     - 50
     - 0
     - 9,630 (cells)
   * - ``ir_hotspots``, straps only
     - 534814b, ``IR_CLOCK_PADDING=0``
     - sign-off of slack, electrical, power, IR, routing
     - +126.3 (SS)
     - 0
     - +5.3 (FF)
     - 57
     - not run
     - 
   * - ``ir_hotspots``, padding with the other cells held
     - 2c162c7 with a trial script
     - sign-off of slack, electrical, power, IR, routing
     - +118.7 (SS)
     - 0
     - +7.5 (FF)
     - 50
     - not run
     - 
   * - ``ir_hotspots``, after (rail-run spreading)
     - e667066
     - whole sign-off
     - +120.4 (SS)
     - 0
     - +7.7 (FF)
     - 52
     - 0
     - 9,585 (cells)
   * - ``release_1.2``
     - 657a70c (layout of e667066)
     - ``make signoff`` from a clean checkout, then ``--release``
     - +120.4 (SS)
     - 0
     - +7.7 (FF)
     - 52
     - 0
     - 9,585 (cells)
   * - ``power_recovery``, e1 (release netlist, first fixes)
     - c240577 with trial settings
     - sign-off of slack, electrical, power
     - +34.2 (SS)
     - 0
     - +10.4 (FF)
     - not read
     - not run
     - 
   * - ``power_recovery``, e5 (placement not timing-driven)
     - b8c6493 with ``GPL_TIMING_DRIVEN=0``
     - sign-off of slack, electrical, power
     - +42.4 (SS)
     - 0
     - +5.1 (FF)
     - not read
     - not run
     - 
   * - ``ir_hotspots``, same flow without the work (e7)
     - b8c6493 with ``IR_HOTSPOTS=0``
     - sign-off of slack, electrical, power, IR, DRC
     - +26.8 (SS)
     - 0
     - +5.2 (FF)
     - 235
     - 0
     - 
   * - ``power_recovery``, recovered layout
     - b8c6493
     - whole sign-off
     - +33.1 (SS)
     - 0
     - +5.1 (FF)
     - 148
     - 0
     - 9,321 (cells)
   * - ``release_1.3``
     - 48dd088 (layout of b8c6493)
     - ``make signoff`` from a clean checkout, then ``--release``
     - +33.1 (SS)
     - 0
     - +5.1 (FF)
     - 148
     - 0
     - 9,321 (cells)
   * - ``views``, pins drawn and cut layers obstructed
     - 971cebc (layout of b8c6493 with metal under the eight unread pins)
     - whole sign-off, views, abstract and model checks
     - +33.1 (SS)
     - 0
     - +5.1 (FF)
     - 148
     - 0
     - 9,321 (cells)
   * - ``release_1.4``
     - b5e009d (layout of b8c6493 with the eight pins drawn)
     - ``make signoff`` from a clean checkout
     - +33.1 (SS)
     - 0
     - +5.1 (FF)
     - 148
     - 0
     - 9,321 (cells)
   * - ``grade_1200_trial`` (1.2 GHz, no recovery)
     - 4d956f0
     - global route
     - +23.5 (flow's report), +30.2 (``make slack-groups``)
     - 0
     - +5.2
     - 209
     - 
     - 24,034 (design area)
   * - ``release_1.5`` (1.2 GHz grade)
     - 4d956f0 flow, working build
     - whole sign-off of ``signoff/algedi_sdc_1200.toml``
     - +28.4 (SS)
     - 0
     - +4.9 (FF)
     - 209
     - 0
     - 9,492 (cells)
   * - ``release_1.6`` (1.1 GHz grade, spares)
     - 172b313, working build
     - whole sign-off of ``signoff/algedi_sdc.toml``
     - +28.6 (SS)
     - 0
     - +4.3 (FF)
     - 324
     - 0
     - 9,480 (cells)
   * - ``release_1.6`` (1.2 GHz grade, spares)
     - 172b313, working build
     - whole sign-off of ``signoff/algedi_sdc_1200.toml``
     - +24.9 (SS)
     - 0
     - +5.2 (FF)
     - 216
     - 0
     - 9,550 (cells)
   * - ``release_1.6`` without the hot-spot work, 1.1 GHz
     - 172b313, ``IR_HOTSPOTS=0``
     - sign-off of slack, DRC, IR and electrical
     - +30.2 (SS)
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 
   * - ``release_1.6`` without the hot-spot work, 1.2 GHz
     - 172b313, ``IR_HOTSPOTS=0``
     - sign-off of slack, DRC, IR and electrical
     - +33.0 (SS)
     - 0
     - +5.7 (FF)
     - 
     - 0
     - 
   * - ``eco_qualification``, test change on the 1.1 GHz grade
     - 9419b48 stage, release 1.6 layout
     - ECO sign-off: frozen, equiv, rtl, structure, routing, DRC, LVS, slack, electrical, IR
     - +17.5 (SS)
     - 0
     - +4.3 (FF)
     - 
     - 0
     - 
   * - ``eco_qualification``, test change on the 1.2 GHz grade, second run
     - 6cd9dd8
     - the same
     - +17.7 (SS)
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 
   * - ``control_floor``, 1.1 GHz, floor 45 ps
     - working build, ECO stage and final stage
     - sign-off of slack, electrical and power
     - +31.7 (SS)
     - 0
     - +5.2 (FF)
     - 324
     - 
     - 
   * - ``eco_qualification`` on the 45 ps floor, 1.1 GHz
     - the same layout
     - ECO sign-off: frozen, equiv, rtl, structure, routing, DRC, LVS, slack, electrical, IR
     - +13.5 (SS)
     - 0
     - +5.2 (FF)
     - 
     - 0
     - 
   * - ``control_floor``, 1.1 GHz, floor 80 ps
     - working build at f32e834
     - sign-off of slack, electrical and power
     - +27.9 (SS)
     - 0
     - +5.1 (FF)
     - 324
     - 
     - 
   * - ``control_floor``, 1.2 GHz, floor 65 ps
     - working build at f32e834
     - sign-off of slack, electrical and power
     - +25.4 (SS)
     - 0
     - +5.2 (FF)
     - 216
     - 
     - 
   * - ``eco_qualification``, test change on the 1.1 GHz floor layout
     - f32e834
     - ECO sign-off, views, frozen and stage bad cases
     - +27.9 (SS)
     - 0
     - +4.9 (FF)
     - 
     - 0
     - 
   * - ``eco_qualification``, test change on the 1.2 GHz floor layout
     - f32e834, ``ECO_AVOID_SPARES=spare_19_nand2_0``
     - the same
     - +24.3 (SS)
     - 0
     - +5.1 (FF)
     - 
     - 0
     - 
   * - ``release_1.6`` (1.1 GHz grade, control floor)
     - f32e834, clean checkout
     - ``make signoff``: whole sign-off and every project check
     - +27.9 (SS)
     - 0
     - +5.1 (FF)
     - 324
     - 0
     - 9,481 (cells)
   * - ``release_1.6`` (1.2 GHz grade, control floor)
     - f32e834, clean checkout
     - ``make signoff-1200``: whole sign-off and every project check
     - +25.4 (SS)
     - 0
     - +5.2 (FF)
     - 216
     - 0
     - 9,558 (cells)
   * - ``release_1.6`` without the hot-spot work, 1.1 GHz, control floor
     - f32e834, ``IR_HOTSPOTS=0``
     - sign-off of slack, DRC, IR and electrical
     - +29.3 (SS)
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 
   * - ``release_1.6`` without the hot-spot work, 1.2 GHz, control floor
     - f32e834, ``IR_HOTSPOTS=0``
     - sign-off of slack, DRC, IR and electrical
     - +22.6 (SS)
     - 0
     - +5.2 (FF)
     - 
     - 0
     - 
   * - ``ir_share``, 1.1 GHz, west strap copy
     - working build at 01c69d7
     - whole sign-off with ``--record``, ``make ir-offset``
     - +42.8 (SS)
     - 0
     - +4.3 (FF)
     - 270
     - 0
     - 9,540 (cells)
   * - ``ir_share``, 1.2 GHz, west strap copy
     - working build at 01c69d7
     - the same
     - +34.9 (SS)
     - 0
     - +5.4 (FF)
     - 209
     - 0
     - 9,550 (cells)
   * - ``release_1.6`` (1.1 GHz grade, layout commit)
     - 026ace1, clean checkout
     - ``make signoff``: whole sign-off and every project check
     - +42.8 (SS)
     - 0
     - +4.3 (FF)
     - 270
     - 0
     - 9,540 (cells)
   * - ``release_1.6`` (1.2 GHz grade, layout commit)
     - 026ace1, clean checkout
     - ``make signoff-1200``: whole sign-off and every project check
     - +34.9 (SS)
     - 0
     - +5.4 (FF)
     - 209
     - 0
     - 9,550 (cells)
   * - ``eco_qualification``, test change on the 1.1 GHz release layout
     - 01c69d7 working build (the release's DEF)
     - ECO sign-off, views, frozen and stage bad cases
     - +42.8 (SS)
     - 0
     - +4.3 (FF)
     - 
     - 0
     - 
   * - ``eco_qualification``, test change on the 1.2 GHz release layout
     - the same, ``ECO_AVOID_SPARES=spare_19_nand2_0``
     - the same
     - +33.2 (SS)
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 
   * - ``views``, two-copy top flat and models with driven clocks, both grades
     - 7d4161e scripts on the views of 026ace1's clean checkout
     - models, models' top, flat top
     - +42.81 and +34.89 (flat, ports)
     - 
     - +4.32 and +5.37 (FF, inside)
     - 
     - 
     - 
   * - ``release_1.6`` (1.1 GHz grade, release commit)
     - 7d4161e, clean checkout
     - ``make signoff``: whole sign-off and every project check, the flat top included
     - +42.8 (SS)
     - 0
     - +4.3 (FF)
     - 270
     - 0
     - 9,540 (cells)
   * - ``release_1.6`` (1.2 GHz grade, release commit)
     - 7d4161e, clean checkout
     - ``make signoff-1200``: the same
     - +34.9 (SS)
     - 0
     - +5.4 (FF)
     - 209
     - 0
     - 9,550 (cells)
   * - ``eco_qualification``, test change on the 1.1 GHz release layout
     - 7d4161e, clean checkout
     - ECO sign-off, views, flat top, frozen and stage bad cases
     - +42.8 (SS)
     - 0
     - +4.3 (FF)
     - 
     - 0
     - 
   * - ``eco_qualification``, test change on the 1.2 GHz release layout
     - 7d4161e, clean checkout, no spare left out
     - the same
     - +33.3 (SS)
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 
   * - ``correlation``, hold at FF in both timers, both grades
     - 3e8b86d scripts on the final DEFs and parasitics of 7d4161e's clean checkout
     - ``make timer-correlation``
     - 
     - 
     - +4.32 and +5.33 (1.1 GHz, sign-off's and the router tool's timer)
     - 
     - 
     - 
   * - ``release_1.7``, hang cases on the old and new RTL
     - 54fd935 and e321e78 RTL with the testbench of 2cba6ff
     - simulator runs of ``+test=hang``, ``make bench-depth12`` and directed_d
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1.7``, 1.1 GHz grade first clean checkout
     - c7b7704, clean checkout
     - ``make signoff``: every check but the record (old power-virus figures); project checks stopped at the IR maps
       for want of matplotlib
     - +43.8 (SS)
     - 0
     - +5.1 (FF)
     - 
     - 0
     - 9,499 (cells)
   * - ``release_1.7``, 1.1 GHz grade at c8053c8
     - c8053c8, the clean checkout of c7b7704 pulled to it
     - ``make signoff``: SIGNOFF PASS; project checks failed at the pins (1,232 of 1,817 moved by the pin placer)
     - +43.8 (SS)
     - 0
     - +5.1 (FF)
     - 387
     - 0
     - 9,499 (cells)
   * - ``release_1.7``, both grades without the hot-spot work
     - fa2f0c1 (1.1 GHz) and 649a5a1 (1.2 GHz), ``IR_HOTSPOTS=0``
     - ``signoff run --only slack,drc,power,ir,electrical``
     - +34.3 and +36.5 (SS)
     - 0
     - +5.07 and +5.10 (FF)
     - 
     - 0
     - 
   * - ``release_1.7`` (1.1 GHz grade, release commit)
     - fa2f0c1, the same clone pulled to it, laid out anew
     - ``make signoff``: whole sign-off and every project check
     - +32.3 (SS)
     - 0
     - +4.5 (FF)
     - 399
     - 0
     - 9,522 (cells)
   * - ``release_1.7`` (1.2 GHz grade, release commit)
     - c8053c8, clean checkout; the same layout stamp as fa2f0c1
     - ``make signoff-1200``: the same
     - +30.6 (SS)
     - 0
     - +5.1 (FF)
     - 226
     - 0
     - 9,579 (cells)
