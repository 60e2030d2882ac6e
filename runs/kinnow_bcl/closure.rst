kinnow_bcl closure at placement, clock tree and global route
============================================================

The recorded sign-off of the routed top (*kinnow_bcl clock tree, route and final run*) failed on four classes: functional setup into the accumulator sets' clock gates, setup and recovery of the reset bypass in the shift mode, capacitance on the lane configuration nets, and hold on three scan hops into the sums store.
This record gives the cause and the fix of each and judges the fixes at placement, after the clock tree and at global route of the flow variant ``top6``.
Detailed routing was not started, so no figure below is sign-off's.

The runs were ``make top-place``, ``make top-cts`` and ``make top-grt`` with ``FLOW_VARIANT=top6 TOP_NUM_CORES=4 NUM_CORES=4``, on the lane's views in ``bcl_lane/base``.
The variant was run four times as the fixes came in (rows in *Runs*), each from placement on the same synthesis and floorplan; the committed hooks are those of the third run, with the scan-hop step below added.
Each stage was judged by ``make top-closure FLOW_VARIANT=top6 CLOSURE_STAGE=<stage>`` (``flow/kinnow_bcl/closure_timing.tcl``).
It loads one corner a session, reads the committed SDC of a sign-off mode with that mode's case analysis (the flow's own SDC leaves ``scan_en`` and ``test_mode`` free) and, at global route, routes the database again with the flow's layers and reserve.
The landed run (variant ``base``) was judged by the same target, with its reports written outside the variant.

The flow's signal wire estimate is about 0.17 fF/um and extraction gives about 0.29 fF/um, so the script repeats its figures with 1.7 times every layer's capacitance.
That view is rough.
On the landed run at global route it gave -1.69 ns at the clock gate enables and -9.01 ns in shift, against sign-off's -1.27 and -10.0 ns, while the flow's own estimate gave +0.87 and -4.64 ns.

Clock gate enables
------------------

Sign-off had ``u_adapt.close_state_q`` through the clear decode and a ``nand3_1`` into 150 to 220 fF at the ``GATE`` pins of ``u_adapt.g_set[*].u_gate``, with functional setup at -1.266 ns at slow on 36 endpoints.
The gate's latch is clocked at the root of its own tree, about 1.8 ns before the register that launches the enable, so the enable gets well under a period.

The RTL now loads each set's enable into a register (``set_enable_q``) one cycle ahead.
Next cycle's ``addend_hit_q`` is this cycle's ``record_hit_q``, because the addend stage loads whenever either is non-zero, and the clear follows the close's last write (``close_class_q == 4`` in ``C_WRITE``).
``|| !rst_n`` stays outside the register, so every gate is still open during reset, and the register has an asynchronous reset only.
This is a change after the RTL freeze, made because of that sign-off report (Kinnow-BCL design review, A1).
The top bench passes every run, coverage is 100% of lines and 99.46% of branches, and 26 of 30 mutants and 20 of 20 control mutants are caught (``signoff run --only lock,design,bench,coverage,mutants``).

The flow's setup repair does take a clock gate's enable pin as an endpoint.
On the landed database after the tree, ``u_adapt.g_set[0].u_gate.u_icg/GATE`` is in ``sta::endpoints``.
With 0.6 pF put on its enable net (-5.76 ns), ``repair_timing -setup`` named that pin as the worst endpoint in every pass and brought it to -2.99 ns with 30 resized cells and 16 buffers.
So the landed run missed the path because its estimate never showed it failing, not because repair skipped it.

Reset bypass in shift
---------------------

Sign-off's shift mode had -10.0 ns of setup and -9.45 ns of recovery at slow on 2,059 registers, from ``rst_n`` through the ``test_mode`` bypass.
The bypass gate (a ``nand2_1`` at x = 3,398 um) drove 831 fF to the axi domain's mux at x = 319 um with 8.1 ns of slew, and the core reset ran through a chain of ten ``buf_2``.
``constraints/kinnow_bcl.func.sdc`` held ``test_mode`` at 0 in the flow as well, so the bypass gate's output was a constant, which neither the placer nor repair_design buffers.
The reset itself was buffered, but repair_design strings a high-fanout net into a chain in which each buffer drives seven loads and the next buffer.

``test_mode`` is now held only when ``SDC_FREE_TEST_PORTS`` is not set, as ``scan_en`` already was, so sign-off's modes keep their case analysis (``signoff run --early`` on the placed top: constrained, exceptions and sdc pass).
Before repair_design, ``flow/kinnow_bcl/fanout_trees.tcl`` removes the placer's buffers from ``core_rst_n``, ``axi_rst_n`` and ``link_rst_n`` and builds a tree on each.
The loads are cut at the median of the wider side into groups of at most eight, with ``buf_4`` at the leaves, ``buf_8`` one level up, ``buf_16`` above that and one ``buf_16`` beside the mux.
The core reset gets 294 buffers for 1,891 loads, four deep.
Each synchroniser sits in the middle of its registers, and the bypass gate, which the three share, beside the ``rst_n`` pin.
``rst_n`` then reaches the synchroniser flops over 2 mm of the placer's ``buf_2`` chain, which sets the worst shift figure after the tree (-0.29 ns).
A fourth run kept the flops beside the pin, but the placer's buffers on ``rst_n`` stayed where they were and the figure did not move (-0.29 ns, one endpoint), so that change was dropped; the net should get a tree of its own like the three resets.

The path still runs from the west edge to the far end of the 3.9 mm strip, and the 8.5 ns bound of the shift SDC counts from the mean register clock arrival (about 4.5 ns at slow), which leaves about 3.7 ns for all of it.
The three accumulator gates' enables also carry ``!rst_n``, and the tree builder moves each clock gate toward its registers, away from the gate that drives its enable.
So ``fanout_trees.tcl`` puts that gate beside its clock gate before repair, and ``cts_post.tcl`` moves it there again after the tree; without the second move the addend gate's enable was left on a ``nand2_1`` driving 140 fF (-0.21 ns at global route, -2.18 ns with 1.7 times the capacitance).

Lane configuration nets
-----------------------

Sign-off had 40 pins over capacitance at slow, the worst ``place12421/X`` (``buf_2``) with 740 fF on ``cfg_data[116]`` to lanes 1 to 3 against a 600 fF limit.
The flow saw about 60% of that wire.
``fanout_trees.tcl`` now gives each net into two lanes or more one ``buf_2`` below every lane pin (364 buffers on 110 nets, after removing the placer's 123 buffers on them), so that no driver sees the wire between lanes.
repair_design also runs with ``CAP_MARGIN`` 40 and ``SLEW_MARGIN`` 30 at placement, at global route and in ``post_global_route.tcl`` (20 and 20 there before).
Those margins are set for the estimate's shortfall and hold whether or not the flow's layer capacitance is calibrated later.

Scan hops into the sums store
-----------------------------

Sign-off had -0.008 ns at fast on three hops from ``u_adapt.g_set[0].lifetime_carry_q`` straight into ``u_sums_store.write_data_q[*]/SCD``.
The hop has no logic, so its hold is the skew between the set's gated tree and the register tree.
Sign-off's extraction put the set's branch 0.13 ns earlier at fast than the flow's estimate did (gated leaf 1.80 against 1.93 ns, capture 2.00 against 2.04 ns), so the flow's +0.079 ns at global route became -0.008 ns.
The flow could not restore its margin either.
Its hold repair at global route stops with RSZ-0064 and keeps only the buffers of its best pass, because an SRAM data input it cannot fix sets the worst slack: the landed run left 175 endpoints below 0.08 ns and inserted 16 buffers.
``post_global_route.tcl`` then repaired setup with ``scan_en`` held at 0, where the scan inputs' hold is not seen, and ran repair_design, both after that last hold repair.
In the first ``top6`` run the worst of these hops fell to +0.054 ns at fast there.

``post_global_route.tcl`` now ends by giving every scan input with less than ``GRT_HOLD_MARGIN`` (0.17 ns, config.mk) of hold one ``buf_2`` of its own, since the scan paths have the shift period for setup.
The step was checked only in a scratch session on the second run's global-route database: 1,206 scan inputs at fast were below 0.17 ns, the sums store's worst went from +0.091 to +0.133 ns, and every scan input's worst from below that to +0.110 ns.
No flow run has included it yet (see below).

Figures
-------

Slow is setup and recovery in ``func`` or ``shift``, fast is hold in ``func``.
"Electrical" counts pins over Liberty's slew, capacitance and fanout limits as repair_design sees them, then with 1.7 times the wire capacitance.
Landed is the variant ``base``; ``top6`` is the run named in the stage column.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - Landed
     - top6
   * - Placement: func setup (slow)
     - -0.060 ns, 6 endpoints
     - +0.189 ns (run 2)
   * - Placement: shift setup and recovery (slow, ideal clocks)
     - -2.796 ns, 2,030 endpoints
     - +4.225 ns (run 2)
   * - Placement: electrical; with 1.7 times the capacitance
     - 7 slew; 29 slew, 60 capacitance
     - 0; 17 slew, 0 capacitance (run 2)
   * - Tree: func setup (slow)
     - +0.015 ns (the clock gate enable)
     - -0.292 ns, 1 endpoint, ``rst_n`` into ``u_reset_core.stage2_q`` (run 3)
   * - Tree: clock gate enables (slow); with 1.7 times
     - +0.015 ns; -3.063 ns
     - +2.811 ns; +1.059 ns (run 3)
   * - Tree: hold (fast)
     - +0.054 ns
     - +0.046 ns (run 3)
   * - Tree: shift setup and recovery (slow)
     - -7.826 ns, 2,067 endpoints
     - -0.292 ns, 8 endpoints (run 3)
   * - Tree: electrical; with 1.7 times the capacitance
     - 7 slew; 40 slew, 60 capacitance
     - 0; 17 slew, 0 capacitance (run 3)
   * - Global route: func setup (slow)
     - +0.085 ns
     - +0.044 ns (run 2)
   * - Global route: clock gate enables (slow); with 1.7 times
     - +0.870 ns; -1.689 ns
     - +2.013 ns; -0.432 ns (run 2, addend gate before its enable followed it)
   * - Global route: hold (fast); sums store scan inputs
     - -0.030 ns, 1 endpoint; +0.079 ns
     - +0.015 ns; +0.091 ns (run 2)
   * - Global route: shift setup and recovery (slow); with 1.7 times
     - -4.639 ns, 2,071 endpoints; -9.014 ns
     - -0.214 ns, 1 endpoint (addend gate enable); -2.176 ns, 1,398 endpoints (run 2)
   * - Global route: register resets, recovery in shift (slow); with 1.7 times
     - not taken
     - +0.877 ns; -0.404 ns (run 2)
   * - Global route: electrical; with 1.7 times the capacitance
     - 4 slew; 25 slew, 14 capacitance
     - 0; 13 slew, 0 capacitance (run 2)
   * - Global route: overflow
     - 0
     - 0 (runs 1 and 2)

A few lines from the second run's global-route report (``top_closure_5_1_grt_shift_slow.txt``)::

   Setup: worst -0.214 ns, total -0.214 ns, 1 endpoints over
   Clock gate enables, setup: -0.214 ns at u_adapt.u_addend_gate.u_icg/GATE
   Register resets, recovery: 0.877 ns at g_port[3].u_port.st_init_done_out$_DFF_PN0_/RESET_B
   With 1.7 times the wire capacitance: register resets -0.404 ns at u_call_write.g_lane[2].u_buffer.count[1]$_DFF_PN0_/RESET_B

What failed or is open
----------------------

- The third run stopped at global route with GRT-0116: the stage's own hold repair inserted 194 buffers, mostly toward the centroid SRAM's data inputs, and the incremental route after it ended congested. The second run, whose clock gates' enables had not yet been moved after the tree, passed the same stage with 0 overflow. The scan-hop buffers and the moves after the tree have therefore not been through a global route together.
- The fourth run (synchroniser flops beside the ``rst_n`` pin, dropped) also showed 9 pins over slew after the tree around ``u_call_read.u_capture_gate``, where the stage's repair had cloned the clock gate (``clone_1_u_call_read.u_capture_gate.u_icg``, 5.98 ns at its ``GATE``); the third run had none. It was not followed up.
- ``rst_n`` into the synchronisers' own resets (-0.29 ns after the tree, -2.8 ns with 1.7 times the capacitance) is still on the placer's ``buf_2`` chain.
- With 1.7 times the wire capacitance the reset still misses in shift by about 0.4 ns (second run), and the functional mode shows about -2.1 ns on logic paths in every run, the landed one included. Only extraction can settle both.
- Hold buffers after the tree rose from 2,516 in the landed run to 3,688 in every ``top6`` run; the cause was not looked into.
- No figure here is sign-off's; detailed routing, extraction and the hold margin's effect at sign-off are untested.

Full flow on the lane's views after its tree
--------------------------------------------

The present flow was run again from synthesis (``make top-route``, variant ``base``), on the views of the lane after its tree (``make lane-abstract-cts``), which is what the top's flow now reads, so that it starts before the lane is routed.
Two causes of the earlier stops were fixed first:

- GRT-0116 at global route: the SRAMs' address and data hold at slow is 0.85 ns (0.34 ns at fast), and their clocks led the registers by only 0.5 ns, so the stage's hold repair put 194 buffers at the centroid SRAM's inputs. The lead is now 1.0 ns (``memory_lead``). In this run the three ``clk`` SRAMs came out 0.93 to 1.36 ns ahead at slow and 0.33 to 0.48 ns at fast (``cts_schedule_repaired.txt``), and the hold repair at global route inserted 5 buffers.
- A first try (variant ``t8``) stalled in timing repair after the tree for over 30 minutes on ``scan_en``'s tree (-1.99 ns at 209 scan enables), which the flow timed at the core period because it leaves ``scan_en`` free. Both sign-off modes hold ``scan_en`` constant, so the flow's SDC now sets no path from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (flow's own, both corners, flow SDC)
   * - Tree
     - 2,724 hold buffers; lanes' port registers within -0.166 to +0.008 ns of the top's at slow and +0.037 to +0.163 ns at fast
   * - Global route
     - 0 overflow, 3,364,747 um; worst setup -0.19 ns, hold +0.05 ns after ``post_global_route.tcl``; 1,129 scan inputs below 0.17 ns of hold got a buffer each
   * - Detailed route
     - stalled from the 8th to the 10th iteration on 88 shorts in one place (x = 1,500 um, y = 200 to 300 um), one thread, 19 minutes an iteration; then 0 violations

The shorts lay among 46 ``buf_16`` repeaters that repair_design had placed at the midpoint of the lane configuration nets (``cl_data``).
Synthesis merges the four lanes' equal port registers, so each of these nets runs from one register near lanes 0 and 1 to the drivers below lanes 2 and 3, and every repeater lands at the same x.
A step that spreads such repeaters along x after global route (variant ``t9``: squares of 100 um holding more than 12 repeaters, spread at a pitch of 10 um; 117 moved, 0 overflow) was judged at global route with ``make top-closure CLOSURE_RUNS=func:slow`` and is not in the flow:

.. list-table::
   :header-rows: 1

   * - Global route (func, slow, sign-off's SDC)
     - ``base``
     - ``t9`` (spread)
   * - Setup, worst / total
     - -0.019 / -0.019 ns, 1 endpoint
     - -0.517 / -9.116 ns, 28 endpoints
   * - Hold
     - +0.006 ns
     - +0.010 ns
   * - Setup with 1.7 times the wire capacitance
     - -2.107 ns, 351 endpoints
     - -3.049 ns, 491 endpoints

The loss is on ``u_update``'s divider paths (``u_multiplier.product[19]`` to ``mean_lifetime_q[3]``), whose logic lies in the same square (x 1,630 to 1,750 um, y 190 to 235 um).
No moved repeater is on them, but each stage is 10 to 50 ps slower, 0.59 ns in all: legalisation moved the divider's cells by up to 18 um, and its nets' routed load rose (``place10147`` from 0.07 to 0.11 pF).
The flow keeps the unspread repeaters and pays the detailed route's stall.

Detailed routing again
----------------------

The same global route was routed again in detail (``make top-route``, eight threads), with nothing changed before it.
The first pass repeated the earlier run: 0 violations after its 13th iteration, with the 8th to the 10th spent on the same cluster.
Antenna repair then found 59 violations, and the second pass began at 6,003 violations and reached 33 by its 8th iteration, 47 minutes in.
Its 9th iteration ran on one thread for 66 minutes and ended at the same 33, so the run was stopped in its 10th.

The second pass's report after its 5th iteration (``5_route_drc.rpt-5.rpt``) places its 166 violations in two squares:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Violations
     - Nets among them
   * - x 1,450 to 1,550, y 200 to 250
     - 122
     - configuration nets' repeaters (``net12108``, ``net12311``), the divider's logic
   * - x 2,000 to 2,050, y 250 to 300
     - 44
     - ``reset_tree_90``, ``lane_driver_457``, ``lane_driver_469``

Both squares lie in the top's logic strip under the lanes (y below 306 um), the first under lane 1 between it and the sums store's SRAM (y 0 to 119 um), the second under lane 2. There the configuration nets' repeaters, the lane drivers and the reset tree's buffers meet the divider.
The next try is to thin that strip before detailed routing, by a placement density limit there or padding on the drive-16 repeaters, and to judge it at global route as the spread was judged above; keeping the four lanes' port registers apart in synthesis would remove the long nets themselves.


Lane port registers kept apart
------------------------------

Synthesis merges the four lane slices' equal registers: 110 registers of centroid load and configuration (``cl_*``, ``cfg_*``) each drove the same pin of all four lanes, which is what put the drive-16 repeaters of those nets into one square.
``flow/kinnow_bcl/port_registers.tcl``, sourced at the start of the floorplan hook, gives every lane its own copy again, named after its slice (``g_port[k].u_port.*``), with the same inputs and only that lane's pins on its output: 250 copies.
The broadcast now runs on the registers' inputs, one cycle earlier, and each lane's copy is placed between the source and its lane.

The variant ``t10`` was run from synthesis to global route (``make top-grt FLOW_VARIANT=t10 TOP_NUM_CORES=4 NUM_CORES=4``, 72 minutes) and judged by ``make top-closure FLOW_VARIANT=t10``:

.. list-table::
   :header-rows: 1

   * - Global route
     - ``base``
     - ``t10`` (own port registers)
   * - Drive-16 buffers after placement
     - 171
     - 45
   * - Lane drivers (``fanout_trees.tcl``)
     - 364 on 110 nets
     - 0 (no net reaches two lanes)
   * - Overflow; wire length
     - 0; 3,364,747 um
     - 0; 3,316,644 um
   * - Func setup, slow (sign-off's SDC)
     - -0.019 ns, 1 endpoint
     - +0.097 ns
   * - Func hold, slow; fast
     - +0.006 ns; -0.044 ns, 7 endpoints
     - +0.120 ns; +0.014 ns
   * - Shift setup; register resets in shift (slow)
     - +1.186 ns; +1.270 ns
     - +1.110 ns; +1.139 ns
   * - Func setup with 1.7 times the wire capacitance
     - -2.107 ns, 351 endpoints
     - -2.190 ns, 403 endpoints
   * - Electrical as repair_design sees it
     - 0 pins over
     - 0 pins over

The pictures ``closure_grt_strip_west.png`` and ``closure_grt_strip_east.png`` (``make top-grt-images FLOW_VARIANT=t10``) show the strip's congestion map after this change.
In the west half the densest square now lies at about x 1,300 to 1,450 um, just west of the earlier cluster; which cells fill it was not read.

Detailed routing of ``t10`` (``make top-route FLOW_VARIANT=t10``, eight threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - ``base``
     - ``t10``
   * - First: violations after iterations 0, 1, 2, 3
     - 17,710; 6,559; 5,847; 569
     - 15,517; 5,149; 4,928; 374
   * - First: iterations 4 to 8
     - 268 to 88, 2.5 to 17 minutes each
     - 153 to 53, under a minute each (8th: 3 minutes)
   * - First: end
     - 0 after 13 iterations, about 2 hours
     - 0 after 12 iterations, about 42 minutes
   * - Antenna repair
     - 59 violations
     - 107 diodes inserted
   * - Second: violations after iterations 0 to 3
     - 6,003 at the start; 33 by the 8th, then a 66-minute 9th
     - 3,869; 596; 423; 43
   * - Second: end
     - stopped
     - not ended when this was written (4th iteration over 14 minutes at 43, which is how the base run's stall began)

The first pass's worst place after its 5th iteration (``5_route_drc.rpt-5.rpt``, 149 violations) was no longer the strip under lanes 1 and 2 but lane 3's pin group (x 2,950 to 3,000 um, y 300 to 350 um, 123 violations, shorts on lane 3's ``cl_data`` and ``ft_lifetime`` nets and two scan hops); it cleared in the 10th iteration.
