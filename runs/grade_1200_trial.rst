1.2 GHz grade: trial through global route
=========================================

We built the 1.2 GHz grade from the frozen RTL at 833 ps through placement, the clock tree and global route, with
the same floorplan and pins as the 1.1 GHz grade and no power recovery. Synthesis at 833 ps gave 54,628 cells
(54,381 at 909 ps) with an ideal-clock estimate of -86.6 ps. The repair after the clock tree took setup from
-193.5 ps to +22.3 ps and hold from -70.7 to +5.2 ps, with 1,235 buffers, 13,207 cells resized (7,083 of them a Vt
swap) and 1,221 hold buffers. At global route the repair started from -55.0 ps on 195 endpoints and ended with no
miss. The flow's global-route report reads +23.5 ps and a TNS of 0, with 209 gcell edges over the derated capacity
and free tracks on each.

Release 1.4's slack was no guide here, since its recovery had left most ports at +30 ps for 909 ps. The trial shows
the grade's own headroom.

Worst slack by group
--------------------

``make GRADE=1200 slack-groups`` (scripts/slack_groups.tcl) times the global-routed database at SS with the grade's
SDC, read after the global-route parasitics so that the port budgets count from the clock arrival on those wires.
Slack is setup slack in ps.

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - worst path
   * - core inputs
     - +30.2
     - ``core3_req_size[0]`` to the queue entry's ``entry_half``
   * - core outputs
     - +88.7
     - ``u_request_queue_0.req_ready`` to ``core0_req_ready``
   * - L2 inputs
     - +32.9
     - ``l2_fill_data[155]`` to fill slot 2
   * - L2 outputs
     - +59.5
     - ``u_miss_table.l2_req_addr[12]`` to ``l2_req_addr[12]``
   * - register port inputs, outputs
     - +4,727.3, +4,761.4
     - ``reg_req`` to ``reg_rdata[12]``; ``reg_rdata[19]`` to its port
   * - enable: data bank output
     - +400.0
     - ``u_data_bank_3.read_issued``
   * - enable: fill slot
     - +230.5
     - ``u_fill_path.slot_valid[0]``
   * - enable: miss table entry
     - +121.7
     - ``u_miss_table.free_entry[5]``
   * - enable: register block
     - +386.6
     - ``u_reg_block.access_state[0]``
   * - enable: request queue payload
     - +146.0
     - ``u_request_queue_1.state[2]``
   * - enable: return wave group
     - +101.7
     - ``core1_req_valid`` to wave group 6 of core 1
   * - enable: return crossbar
     - +226.0
     - ``u_tag_pipe_0.early_valid[0]``
   * - enable: return port
     - +385.1
     - ``u_return_path_0.stage_valid``
   * - enable: tag set group
     - +151.9
     - ``u_tag_pipe_1.read_fill``
   * - compare stage
     - +45.3
     - ``u_tag_pipe_1`` tag macro ``rd_out[17]`` to ``compare_errors[0]``
   * - wave counters
     - +37.3
     - ``core2_req_wave[3]`` to a counter of wave group 4 of core 2
   * - return credit grant
     - +63.7
     - ``core0_ret_credit`` to ``u_arbiter.credit[4]``

The core and L2 inputs bind, as the plan expected, but at +30.2 and +32.9 ps rather than below zero. Their worst
paths show no placement cause. On ``core3_req_size[0]`` the 345 ps from the port to the register are the input buffer
(27 ps), one OA33 gate (87 ps) and three hold delay cells (112, 85 and 31 ps), with no long wire.
The input's minimum delay is 0 and the capture register's clock arrives late on a gated branch, so the hold check at
FF asks for that padding, and it costs setup at SS. Moving the register would not shorten the path. The compare stage
has +45.3 ps and the wave counters +37.3 ps, both above the margin. ``core1_req_ready``, which reads -11.6 ps on
release 1.4's layout at 833 ps, reads +88.7 ps for its group here, because the repair now works against 833 ps and
sizes its driver to it. So no register was moved, no clock latency was set by hand, the SLVT share stayed at the
repair's own choice and no RTL change was needed. The routed layout takes the same settings, with the ECO stage's
power recovery on against the grade's constraints.

The layout picture of the trial is ``pictures/grade_1200_trial_grt.png``.

What was not run
----------------

The slack of the groups was read once, on this trial. The enable groups are timed as the timer reads the clock
gates' ENA checks. Hold by group was not listed, since the whole-design hold at this stage was +5.2 ps.
