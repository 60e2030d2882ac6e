Rebuild from committed files (make -j2 signoff)
================================================

Release 1.0 needs every result rebuilt by ``make signoff`` from a clean checkout.
The build folder of the earlier runs was lost when the machine was shut down, so this run starts from nothing: a clean checkout with ``build/`` linked to an empty folder, eight threads for the lane and for the top's detailed route, four for the top's other steps.

Run 1, commit b6ea9b1
---------------------

The lane's flow to its views after the tree (``make lane-abstract-cts``, run alone first on commit 359dd23, whose flow inputs are the same) and the top's flow to detailed route reproduced the recorded runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded
     - Rebuilt
   * - Lane, hold buffers after the tree
     - 2,196
     - 2,196
   * - Lane, global route after the tree
     - 0 overflow, 2,169,691 um
     - 0 overflow, 2,169,691 um
   * - Lane, detailed route
     - 0 violations, 1,156 s
     - 0 violations, 14 min 46 s
   * - Top, detailed route
     - 0 violations after three passes, 93 and 3 diodes between them, 1 h 18 min
     - 0 violations after three passes, 93 and 3 diodes, 31 min 19 s, 4.4 GB
   * - Lane route ECO, round ``clock``, after its route (flow's extraction)
     - 
     - setup -0.109 ns, hold -0.285 ns

The lane's route ECO then stopped in its round ``timing``::

    [WARNING DPL-0006] Site aligned check failed (1).
     u_bank_bus.g_bank\[1\].data_q\[30\]$_DFF_P__1134
    [ERROR DPL-0033] detailed placement checks failed.

Cause: the lane signed off on d7ef4ed was built by route ECO rounds of three versions of the ECO code.
Rounds ``clock``, ``timing`` and ``final`` to ``final5`` ran before cells could slide to open a gap (commit 3c1ff6a), rounds ``final6`` and ``final7`` with it (commit d36d8d2), and each round's database was kept when the code changed; a later commit (7a01317) changed the antenna passes of every round's route.
So the committed flow had never run the rounds ``clock`` and ``timing`` with gap sliding.
In the round ``timing``, 2,153 new cells were set one after another and 152 gaps opened; a new buffer that ``repair_timing`` had left off the site grid sat in a row whose cells slid, and a locked tie cell slid against it to 0.398 um off the grid (found by a check of every cell's site alignment before and after the cells were set, in a copy of the round's session).
Legalisation does not move locked cells, and ``check_placement`` stopped.

Fix (commit c32d1e4): a slid cell lands on its row's site grid, rounded away from the gap.

Run 1 also showed that an item whose inputs had failed still ran: its four sign-off runs ran on missing files, failed, and wrote their figures into the checkout's ``runs/signoff.csv`` (discarded).
``make signoff`` now does not run an item whose inputs' items did not pass and gives it as failed.

The rebuilt lane is therefore not the lane of d7ef4ed: its rounds from ``timing`` on differ, and its figures and sign-off are those of run 2.

Run 2, commit c32d1e4
---------------------

The lane's flow to its views after the tree and the top's flow to detailed route were kept (make finds them up to date); the mutant proofs (295 s) and the reset X check (40 s) pass.
The lane's route ECO ran from its round ``clock`` again. Figures are the flow's own (``FLW-0970``, ``FLW-0971``: slow and fast corners, extracted after each round's route):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized
     - Nets changed
     - Gaps opened
     - Setup after route (ns), recorded / rebuilt
     - Hold after route (ns), recorded / rebuilt
   * - clock
     - 39, 0
     - 150
     - 1
     - -0.205 / -0.109
     - -0.277 / -0.285
   * - timing
     - 2,153, 14 (recorded 1,921, 15)
     - 5,268
     - 152
     - -0.393 / -0.230
     - -0.002 / -0.031
   * - final
     - 174, 13 (recorded 155, 12)
     - 738
     - 14
     - +0.185 / +0.183
     - -0.067 / -0.181

The round ``final``'s route took 32 minutes (5 to 8 minutes a final round in the recorded run), since the gaps that it opened released the nets of every slid cell.
The run was stopped in the round ``final2`` to let the route ECO resume where it was cut off (commit 38f922c): before, a cut-off ECO started again from the round ``clock``.

Run 3, commit 38f922c
---------------------

The route ECO resumed at the round ``final2`` (make printed that the ECO had been cut off on the router's ``5_2_route.odb``).
``final2`` added 219 cells, resized 1 and opened 39 gaps, 1,284 nets changed; before its route the flow's estimate was setup +0.126 ns, hold +0.050 ns.
That run was stopped in the second pass of ``final2``'s route and resumed with ``make -j2 signoff`` on the same commit and build folder (make printed that the ECO had been cut off on the router's ``5_2_route.odb``), and the round ``final2`` ran again from its repair, since its database was missing.
The rounds then ran to their end (flow's figures, extracted after each round's route):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized
     - Nets changed
     - Gaps opened
     - Setup / hold before route, estimated (ns)
     - Setup / hold after route (ns)
     - Repair and route (min)
   * - final2 (run again)
     - 219, 1
     - 1,284
     - 39
     - +0.126 / +0.050
     - -1.123 / -0.007
     - 70 (51 diodes, two passes)
   * - final3
     - 175, 15
     - 557
     - 4
     - +0.065 / +0.050
     - +0.048 / +0.041
     - 16 (4 diodes)
   * - final4
     - 9, 1
     - 20
     - 0
     - +0.082 / +0.050
     - +0.082 / +0.050
     - 3
   * - final5
     - 0, 0
     - 0
     - 0
     - +0.082 / +0.050
     - +0.082 / +0.050
     - 2
   * - final6
     - 11, 0
     - 23
     - 1
     - +0.082 / +0.050
     - +0.085 / -0.092
     - 5 (8 diodes)
   * - final7
     - 40, 0
     - 384
     - 5
     - +0.085 / +0.051
     - +0.083 / +0.016
     - 23 (7 diodes)

After ``final2``'s route the worst setup path was ``scan_en`` into the clock-gate enable ``u_ring.u_entry_gate.u_icg/SCE`` (-1.025 ns in a session with the test ports free): two hold buffers that the round had put on ``scan_en``, then a ``buf_2`` (``place11097``) into 262 fF at a 0.84 ns edge; ``final3`` resized that chain and its route kept it.
The round ``final6`` adds leaf buffers, and its -0.092 ns of hold is what the round ``final7`` exists to repair.

``make lane-abstract lane-route-image`` (the item "lane flow to final views") passed after 7,748 s of the run.
The item "top flow to GDS" then failed in 4 s: the GDS merge found no ``6_final.def``.
Cause: in run 1, before commit c32d1e4, that item had run although the lane had failed; its final report stopped on the missing final lane LEF, and its ``6_report.log``, which ORFS takes as the report's target, stayed as done.
``make top-final`` now removes that log when ``6_final.def`` is missing (commit 54df960); a clean build does not meet the case.

The lane's sign-off and kit-update ECO had started when the run was stopped for the lane tree change of commit 89bff45 (*bcl_lane port registers and R10, a study on the signed-off lane*); the lane's sign-off was then run alone on the same build (``make so-lane-signoff SIGNOFF_LANE_JOBS=4``, next section).

Lane sign-off of run 3 (38f922c)
--------------------------------

``make so-lane-signoff SIGNOFF_LANE_JOBS=4`` in the worktree of 38f922c, on the lane that its route ECO closed (rounds ``clock`` to ``final7`` as above), 1,288 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off lane (d7ef4ed)
     - Rebuilt lane (38f922c)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, func, slow / typical / fast (ns)
     - +0.190 / +1.745 / +2.562
     - +0.222 / +1.735 / +2.555
   * - Hold, func, slow / typical / fast (ns)
     - +0.121 / +0.093 / +0.032
     - +0.113 / +0.092 / +0.016
   * - Shift setup at slow (ns)
     - +25.04
     - +25.03
   * - Cell area (um2)
     - 644,936
     - 647,977
   * - IR drop
     - 0.19% (2.24 mV)
     - 0.22% (2.60 mV)
   * - Power at typical, bench run ``case=fit`` (mW)
     - 56.21
     - 56.43
   * - Port registers, lane alone (``make lane-port-arrival`` on ``5_2_eco_final7.odb``, slow / fast)
     - not measured so
     - 2.556 to 3.254 ns, spread 0.698 / spread 0.358 ns

So the committed flow of 38f922c rebuilds a lane that passes sign-off, and misses R10 as the signed-off lane did.
Its figures are in the worktree's ``runs/signoff.csv`` of that run; the committed ``runs/signoff.csv`` keeps the signed-off lane's, which the top's figures hold.

Run 4, commit 89bff45
---------------------

``make -j2 signoff`` from an empty build folder, with the lane's port registers moved after the tree (*bcl_lane port registers and R10, a study on the signed-off lane*).
The lane's tree reproduced variant c of the R10 study exactly at eight threads (2,155 hold buffers, 0 overflow, 2,169,403 um; port registers 0.281 / 0.177 ns apart at global route, slow / fast).
Mutant proofs (364 s) and the lane's flow to its views after the tree (556 s) pass; the lane's detailed route ended with 0 violations in 14 min 51 s.

.. list-table::
   :header-rows: 1

   * - Port registers, lane alone (``make lane-port-arrival``)
     - Slow (ns)
     - Fast (ns)
   * - Routed, before the route ECO (38f922c)
     - 2.580 to 3.027, spread 0.447
     - spread 0.256
   * - Routed, before the route ECO (89bff45)
     - 2.629 to 2.906, spread 0.276
     - spread 0.144
   * - After the route ECO's round ``clock`` (89bff45)
     - 2.633 to 2.902, spread 0.269
     - spread 0.133

The round ``clock`` (29 leaves split, 11 late clock gates moved, flow's figures after its route: setup -0.209 ns, hold -0.372 ns) kept the port registers together.
The run was then stopped in the round ``timing``'s repair and resumed on commit 752ed47, whose flow inputs are those of 89bff45 (it changes the final report's target at the top, the sign-off items' key and records): make found the lane's tree and the top's global route up to date, and the route ECO resumed at the round ``timing``.

State of run 4 when this record was last written (flow's figures after each round's route, setup / hold):

.. list-table::
   :header-rows: 1

   * - Round
     - 38f922c (run 2 and 3)
     - 752ed47 (run 4)
   * - clock
     - -0.109 / -0.285
     - -0.209 / -0.372
   * - timing
     - -0.230 / -0.031
     - +0.122 / -0.023
   * - final
     - +0.183 / -0.181
     - +0.075 / -0.128

The top's flow to detailed route on the lane's new views after the tree ended its first routing pass with one violation that 64 iterations did not clear, a Metal2 short between ``rd_data[7]``'s pin on the south edge at x = 1,926.6 um and the net ``_03652_``; the second pass, after 96 antenna diodes, was at three violations, the same short among them.
The recorded top on the earlier lane views routed to 0; the top's pins did not change.
In the top's ``5_1_grt.odb`` the pin (Metal2, 0.2 x 0.8 um at the die edge) lies over the first row, where the placer put the three cells of ``_03652_`` (``_38396_``, ``_38404_``, ``_38467_``, x = 1,923.8 to 1,925.8 um), while the pin's own net starts at a hold buffer and a diode 594 um to the east (x = 2,520 um).
No keep-out under the edge pins held cells away from them.
Commit a92e52b adds one (``flow/kinnow_bcl/rows.tcl``): a placement blockage one row deep (3.78 um) under the south pins and 2.4 um deep beside the west and east pins, 1 um past the outer pins of each run (68, 126 and 35 pins in one run each).
On it the top's flow ran again from its rows: ``make so-top-route`` passed in 3,888 s, the detailed route 39 min on eight threads, 0 violations after the first pass, 8 antenna diodes, 0 after the second; global route 0 overflow, worst setup -0.32 ns after its repair (estimated; -0.28 ns in run 3).

After the round ``final`` (16 leaf groups added) the lane's port registers span 2.639 to 2.960 ns at slow (0.321 ns) and 0.156 ns at fast (``make lane-port-arrival`` on ``5_2_eco_final.odb``).
One register sets the slow spread: ``u_input.port_q[14]`` at 2.960 ns, on the leaf at the top of the west channel that found no tap on its own side after the tree (*bcl_lane port registers and R10, a study on the signed-off lane*); every other port register lies at or below 2.804 ns.

The lane's route ECO then went on, on commit dbadec6 from the round ``final6`` on (the earlier rounds are unchanged by it), whose round ``final6`` moves a port register that lands over 0.15 ns after the median to a nearby net (*bcl_lane port registers and R10, a study on the signed-off lane*).
``make so-lane-flow`` passed in 6,824 s (rounds ``final2`` to ``final7``, the final stage, views and picture).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup / hold after the route (ns)
     - Port registers, slow / fast spread (ns)
   * - final
     - +0.075 / -0.128
     - 0.321 / 0.156
   * - final2
     - -0.521 / +0.019
     -
   * - final3
     - +0.021 / -0.152
     -
   * - final4
     - +0.087 / -0.107
     -
   * - final5
     - +0.093 / +0.050
     -
   * - final6 (``u_input.port_q[14]``, 0.250 ns late, to ``clknet_leaf_99``)
     - +0.093 / -0.047
     - 0.175 / 0.100
   * - final7
     - +0.088 / +0.050
     -


``make -j2 signoff`` then ran on commit a43cc85 over the same build folder (items whose sources changed since 752ed47 ran again; make found every flow stage up to date but the top's route ECO and the lane's kit ECO).
Its summary, each item with its time:

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane flow to views after the tree, top flow to detailed route, lane flow to final views
     - PASS
     - 30, 1, 68
   * - top flow to GDS (top's final stage, route ECO of three rounds, pictures)
     - PASS
     - 2,612
   * - lane sign-off
     - PASS (SIGNOFF PASS, 29 checks)
     - 1,113
   * - lane kit-update ECO
     - FAIL (stopped in its round 3, see below)
     -
   * - top sign-off
     - FAIL (stopped after routing failed, see below)
     - 2,298
   * - ECO check on a broken copy, lane and top floorplan and scan targets, lane and top scan flush, reset X check, lane mutant proofs
     - PASS
     - 10, 32, 48, 90, 202, 36, 285
   * - top kit-update ECO, lane and top ECO sign-off, both ECO checks, flat timing, IR-drop sum
     - not run (an item before them failed)
     -

Lane sign-off of run 4 (``signoff run signoff/bcl_lane.toml --record -j 8``): SIGNOFF PASS, 29 checks.
Setup +0.121 ns at slow (``u_prepare.held_counts_q[8]`` to ``photons_q[8]``), +1.938 typical, +2.669 fast; hold +0.103 / +0.077 / +0.050 ns; shift setup +25.389 ns at slow.
Clock slew 131.64 ps at typical (150 ps limit); port skew 0.425 ns at slow (0.5 ns limit).
IR drop 0.194% on VDD (2.32 mV) and 0.185% on VSS; power 56.26 mW at typical on ``case=fit``; drc 1,109 s.

The lane's kit-update ECO on this lane did not settle: after round 1's route setup +0.006 ns and hold -0.447 ns, after round 2's -1.383 ns and -0.027 ns (ECO extraction, updated rules), and round 3's repair added 470 hold buffers for 403 endpoints; it was stopped there (*bcl_lane late kit update by ECO*).

The top's sign-off of run 4 failed routing: two Metal3 shorts between ``g_port[3].u_port.wf_ready`` and ``u_lane3`` at (2,953.658, 310.010) and (2,954.400, 310.010) um, that is 1.2 and 1.9 um inside the lane's west side.
The lane's views after the tree, on which the top is placed and routed, obstruct Metal3 from 2.4 um inside the lane's sides; the routed lane's views, which sign-off reads, from 0.335 um.
The top's router therefore used the 2 um band between them, where the routed lane has its own wires.
Every other check that had ended passed (26: lock, design, size, placement, antenna, structure, grid, crossings, bench, parasitics, electrical, corners, slack 39 of 39, coverage, clocks, constrained, exceptions, sdc, power, gatesim, equiv, macros, ir, lvs, rtl, mutants); drc was stopped after 28 minutes, since the routing had failed and the route ECO was to run again.

Commit 353577f puts the routed top on the final lane's LEF before the route ECO's rounds (``flow/kinnow_bcl/eco_lane_view.tcl``).
The route ECO ran again from its input database: its first round's detailed route began at 1,678 violations, the wires in the band now meeting the lane's obstructions, and ended at 0 after seven iterations, then 0 again after its antenna diodes.
Repair figures of the rounds were those of the first run (worst setup +0.040 ns, hold +0.077 ns before round 3, functional mode).
The fix at the cause, views of the lane after its tree that obstruct what the routed lane will, is not made; the top would then be placed and routed again.

The lane's pictures (``bcl_lane/route.png``, 328 x 547 pixels, and ``bcl_lane/route_large.png``, 809 x 1,347) are those of run 4's final lane, written by ``make lane-route-image``.

The top's sign-off on that route ECO (``signoff run signoff/kinnow_bcl.toml --record -j 6``, commit 353577f, started 16:40 UTC) had passed 27 checks when this record was last written, routing (6 of 6 items) and slack (39 of 39) among them, with drc still running.
Its timing reports give setup +0.109 ns at slow, +1.450 typical, +1.909 fast, and hold +0.177 / +0.117 / +0.040 ns (functional mode).

The top's sign-off on 353577f was stopped with the machine in its drc; it has no verdict.

Run 5, sources of b51dea6
-------------------------

``make -j2 signoff`` on commit b51dea6 over the same build folder (started 17:52 UTC). b51dea6 changes only the kit ECO's rule for drivers with no free place beside them (*bcl_lane late kit update by ECO*); make found every flow stage of both closed levels up to date but the top route ECO's last round, which ran again.
The lane's kit ECO ran from its round 1 (its round databases were deleted by hand, so that all three rounds ran on the new rule).

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane flow to views after the tree, top flow to detailed route, lane flow to final views
     - PASS
     - 28, 1, 67
   * - top flow to GDS (route ECO round 3 again, final report, GDS, pictures)
     - PASS
     - 582
   * - lane kit-update ECO (three rounds, views)
     - PASS
     - 1,439
   * - top kit-update ECO (three rounds)
     - PASS
     - 1,589
   * - lane sign-off
     - PASS (SIGNOFF PASS, 29 checks)
     - 980
   * - top sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 2,853
   * - lane ECO sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 961
   * - top ECO sign-off
     - PASS (SIGNOFF PASS, 31 checks)
     - 2,666
   * - lane and top ECO placement kept and ban, ECO check on a broken copy, both floorplan and scan targets, both scan flushes, reset X check, mutant proofs, IR-drop sum
     - PASS
     - 3, 3, 9, 29, 40, 83, 141, 35, 309, 1
   * - flat timing
     - FAIL (R10, see below)
     - 227

Top sign-off of run 5 (``signoff run signoff/kinnow_bcl.toml --record -j 6``): SIGNOFF PASS, 30 checks.
Functional setup +0.109 ns at slow, +1.450 typical, +1.909 fast; hold +0.177 / +0.117 / +0.040 ns; shift setup +4.934 ns at slow.
Clock slew 66.55 ps at typical; port skew 0.138 ns; IR drop 0.118% (1.42 mV); power 265.6 mW at typical on the workload; 37,807 cells placed; router violations 0.
drc: 0 markers in 2,854 s, beside the top's kit ECO, the lane's ECO sign-off and a partial top ECO sign-off without drc; one sample during the drc read 4.9 GB for the sign-off process and 2.1 GB for its one running KLayout deck (peak memory was not recorded).

The IR-drop sum at each lane's pins (``make ir-sum``): 0.247% on VDD (top 0.64 mV, lane 2.32 mV) and 0.238% on VSS, against 3%.

Flat timing (``make flat-timing``, both netlists and sign-off's SPEF of each level) passes setup and hold in both modes at both corners (functional: setup +0.109 ns at slow, hold +0.019 ns at fast; across a lane boundary setup +1.826 ns, hold +0.089 ns), and fails R10:

.. list-table::
   :header-rows: 1

   * - Lane
     - Top's registers on its ports, slow (ns)
     - Lane's port registers, slow (ns)
     - Spread slow / fast (ns)
   * - ``u_lane0``
     - 4.202 to 4.539
     - 3.914 to 4.089
     - 0.625 / 0.389
   * - ``u_lane1``
     - 4.215 to 4.540
     - 4.067 to 4.242
     - 0.473 / 0.336
   * - ``u_lane2``
     - 4.227 to 4.543
     - 4.353 to 4.528
     - 0.316 / 0.219
   * - ``u_lane3``
     - 4.219 to 4.539
     - 4.096 to 4.270
     - 0.443 / 0.283

The lane's own port registers now span 0.175 ns at slow, as the lane's run gave; two causes remain at the top, read from a dump of every boundary register's arrival in the same timing setup:

- The lanes sit at different times: their registers' middle is 0.33, 0.18 and 0.17 ns before the median of the top's registers on their ports at slow for ``u_lane0``, ``u_lane1`` and ``u_lane3``, and 0.07 ns after it for ``u_lane2``. The delay buffers in front of each lane pin (two, one, three and two ``buf_4``) were set at the top's tree against the lane's views after its tree; the lane's route ECO has since moved its port registers.
- The top's own registers on a lane's ports span 0.08 ns at slow but for 42 of them (mostly ``g_port[2]``'s), on leaves ``clknet_leaf_206`` to ``_233_clk_regs`` 0.3 ns later than the rest.

Commit e36cb9d adds a round 4 to the top's route ECO (``flow/kinnow_bcl/port_window.tcl``) for both, and a round 5 that repairs what it moves.

Run 6, sources of e36cb9d
-------------------------

Round 4 and 5 of the top's route ECO ran first (``make top-route-eco`` on e36cb9d, rounds 1 to 3 kept; *kinnow_bcl boundary clock window (R10) in the route ECO*), then ``make -j2 signoff`` on commit e36cb9d over the same build folder (started 20:48 UTC).
make found every flow stage up to date but the last round of each ECO: the top route ECO's round 5 and the lane kit ECO's round 3 ran again, with the same figures.
It ran in three parts, all on the same sources and so on the same items' key:

- ``make -j2 signoff`` from 20:48 UTC. At 21:32 the top kit ECO had passed in 650 s, and that was too short: it had kept its rounds 1 and 2 from run 5, made on the closed top before round 4, and run only round 3 again. The make process was stopped there, with the top's sign-off left running to its end. The top kit ECO's round databases and the two items' verdicts were deleted.
- ``make so-top-kit-eco so-top-eco-check``: the top kit ECO from its round 1 on the present closed top, 1,656 s.
- ``make -j2 signoff`` again from 22:01 UTC, for the items still without a verdict: the top's ECO sign-off, flat timing and the IR-drop sum.

Commit 60ffd28 makes the kit ECO run every round again when the closed database or its SDC changes content.

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane flow to views after the tree, top flow to detailed route, lane flow to final views
     - PASS
     - 31, 1, 68
   * - top flow to GDS (route ECO round 5 again, final report, GDS, pictures)
     - PASS
     - 432
   * - lane kit-update ECO (round 3 again, views)
     - PASS
     - 374
   * - top kit-update ECO (three rounds)
     - PASS
     - 1,656
   * - lane sign-off
     - PASS (SIGNOFF PASS, 29 checks)
     - 966
   * - top sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 2,764
   * - lane ECO sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 978
   * - top ECO sign-off
     - PASS (SIGNOFF PASS, 31 checks)
     - 2,812
   * - lane and top ECO placement kept and ban, ECO check on a broken copy, both floorplan and scan targets, both scan flushes, reset X check, mutant proofs, IR-drop sum
     - PASS
     - 4, 3, 8, 30, 35, 59, 141, 38, 326, 1
   * - flat timing
     - PASS
     - 226

Top sign-off of run 6: SIGNOFF PASS, 30 checks.
Functional setup +0.106 ns at slow, +1.453 typical, +1.909 fast; hold +0.177 / +0.103 / +0.040 ns; shift setup +4.934 ns at slow.
Clock slew 66.56 ps at typical; port skew 0.135 ns; IR drop 0.114% (1.37 mV); power 265.9 mW; 37,843 cells placed; drc 0 markers in 2,758 s.

Flat timing passes every check in both modes at both corners, R10 among them (*kinnow_bcl boundary clock window (R10) in the route ECO*):

.. list-table::
   :header-rows: 1

   * - Lane
     - Top's registers on its ports, slow (ns)
     - Lane's port registers, slow (ns)
     - Spread slow / fast (ns)
   * - ``u_lane0``
     - 4.116 to 4.368
     - 4.091 to 4.266
     - 0.277 / 0.181
   * - ``u_lane1``
     - 4.215 to 4.485
     - 4.222 to 4.396
     - 0.271 / 0.227
   * - ``u_lane2``
     - 4.236 to 4.498
     - 4.351 to 4.526
     - 0.290 / 0.179
   * - ``u_lane3``
     - 4.219 to 4.422
     - 4.263 to 4.437
     - 0.218 / 0.130

Functional setup +0.105 ns at slow and hold +0.050 ns at fast; across a lane boundary setup +1.992 ns and hold +0.112 ns; shift setup +2.431 ns at slow; 184,394 cells in the flat hierarchy, 3,237 hold buffers at the top and 4,463 in each lane, no delay cell.
The IR-drop sum is as in run 5 (0.247% on VDD, 0.238% on VSS).

Top ECO sign-off of run 6 (``signoff run signoff/kinnow_bcl_eco.toml --record -j 6``): SIGNOFF PASS, 31 checks.
With the updated rules, functional setup +0.141 ns at slow, +1.389 typical, +1.869 fast; hold +0.173 / +0.109 / +0.047 ns; shift setup +4.777 ns at slow; clock slew 71.20 ps at typical; port skew 0.147 ns; IR drop 0.118%; power 269.7 mW; drc 0 markers in 2,806 s.
Against the closed top it counts 29 cells added, 38 resized, 32 moved and 232 nets routed again.

``make signoff``'s summary of run 6 (``build/signoff_summary.txt``): every one of its 21 items PASS on the sources of e36cb9d.
``runs/signoff.csv`` holds the four recorded sign-offs of run 6.
The top's pictures (``kinnow_bcl/route.png``, ``route_congestion.png``) are those of run 6's top.

Run 7, Release 1.0, commit f102c02
----------------------------------

``make -j2 signoff`` from a clean checkout of f102c02 (a worktree of its own) into an empty build folder, started 23:03 UTC and ended six hours later at 05:04 UTC.
The sources key of every item is 70c5f57d555d.

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane mutant proofs, lane flow to views after the tree
     - PASS
     - 293, 425
   * - top flow to detailed route
     - PASS
     - 3,228
   * - lane flow to final views (route, nine route ECO rounds, final stage, views)
     - PASS
     - 11,000
   * - top flow to GDS (final stage, five route ECO rounds, final report, GDS, pictures)
     - PASS
     - 3,309
   * - lane kit-update ECO, top kit-update ECO
     - PASS
     - 1,639, 1,808
   * - lane sign-off
     - PASS (SIGNOFF PASS, 29 checks)
     - 1,143
   * - top sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 3,075
   * - lane ECO sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 1,063
   * - top ECO sign-off
     - PASS (SIGNOFF PASS, 31 checks)
     - 3,183
   * - reset X check, lane and top ECO placement kept and ban, ECO check on a broken copy, both floorplan and scan targets, both scan flushes, IR-drop sum
     - PASS
     - 36, 3, 4, 8, 27, 43, 75, 148, 2
   * - flat timing
     - PASS
     - 237

The lane's databases of every stage compare equal (``cmp``) to run 4's, from ``4_cts.odb`` and ``5_1_grt.odb`` through each route ECO round to ``6_final.odb``, its netlist and its views, and so do the lane kit-update ECO's ``6_final.odb`` and netlist.
The GDS files differ only in their time stamps.
The top's databases match run 4's up to the detailed route, whose log differs only in its times, and its route ECO's rounds 1 and 2 match run 6's.
Its round 3 does not: in run 5 round 3 was the last round and so was filled, and run 6 kept that filled database when rounds 4 and 5 were added, since a round's database is kept while it exists.
Run 7's round 3 is not filled, so rounds 4 and 5 start from a different database.
They made the same edits (the same delay buffers at each lane pin, 5 registers moved and 37 under 7 new leaves, one new feed 338 against 339 um long), and the top's sign-off figures are within a few ps of run 6's:

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - Run 6
     - Run 7
   * - Functional setup at slow, typical, fast (ns)
     - +0.106, +1.453, +1.909
     - +0.103, +1.453, +1.909
   * - Hold at slow, typical, fast (ns)
     - +0.177, +0.103, +0.040
     - +0.177, +0.111, +0.040
   * - Placed cells, wire length
     - 37,843, 2,806,242 um
     - 37,842, 2,806,067 um
   * - Port skew, IR drop, power at typical
     - 0.135 ns, 0.114%, 265.93 mW
     - 0.136 ns, 0.114%, 265.93 mW
   * - drc
     - 0 markers, 2,758 s
     - 0 markers, 3,070 s (beside the studies of *bcl_lane scan chain order and shared tie cells, a study*)

The lane's and the lane ECO's sign-off figures equal run 6's but for the bench's run time.
Flat timing: R10 spreads 0.277, 0.270, 0.290 and 0.219 ns at slow and 0.180, 0.227, 0.179 and 0.130 ns at fast; functional setup +0.103 ns at slow, hold +0.050 ns at fast; shift setup +2.440 ns at slow.
The top kit-update ECO read -0.225 ns before it and +0.137 ns before its last round with the updated rules (run 6: -0.226 and +0.141 ns), and kept 37,811 of 37,842 cells in place with 29 added.
Top ECO sign-off of run 7: SIGNOFF PASS, 31 checks. With the updated rules, functional setup +0.137 ns at slow, +1.388 typical, +1.869 fast; hold +0.173 / +0.117 / +0.052 ns; shift setup +4.770 ns at slow; clock slew 71.20 ps at typical; port skew 0.147 ns; IR drop 0.118%; power 269.7 mW; drc 0 markers in 3,178 s.

``make handoff`` then wrote every view of both levels and both variants from run 7's databases (rc 0, about 14 minutes on two threads, beside the top's sign-off).
``runs/signoff.csv`` holds the four recorded sign-offs of run 7, and the top's pictures are run 7's.

Run 8, sources of 5818bc8 (stopped at the top ECO's sign-off)
--------------------------------------------------------------

Run 8 lays out the ingest's enable repair (commit 9bd84c1) and runs the project's checks on the kit-update ECO for the first time (items ``*-eco``).
The build folder was empty at its start, since the earlier runs' folder was lost.
Its items ran in two invocations of ``make signoff`` over one build folder:

* ``make -j2 so-mutant-proofs so-lane-cts so-lane-flow`` in a checkout of 74745d9, from 18:56 UTC. These are lane items, and the lane's sources of 74745d9 and 5818bc8 are the same (lane sources key bdab90ed48a6), so the second invocation took their verdicts.
* ``make -j3 signoff`` in a clean checkout of 5818bc8 after ``scripts/commit_dates.sh``, started at 22:44 UTC, once ``lane-flow`` had passed, and the same command again at 00:54 UTC, after a stop had ended the first while both top sign-offs ran.

To keep the top from waiting for the lane, its flow to detailed route was run by hand (``make top-route`` in a checkout of 9947273, whose RTL, constraints and flow files are those of 5818bc8) from 19:09 to 20:50 UTC.
The item ``top-route`` then found every stage up to date and passed in 1 s.

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane mutant proofs, lane flow to views after the tree (first invocation)
     - PASS
     - 388, 557
   * - lane flow to final views (route, nine route ECO rounds, final stage, views; first invocation)
     - PASS
     - 13,134
   * - top flow to detailed route (by hand, then the item)
     - PASS
     - about 6,100 by hand; 1
   * - top flow to GDS (final stage, five route ECO rounds, final report, GDS, pictures)
     - PASS
     - 3,142
   * - lane kit-update ECO, top kit-update ECO
     - PASS
     - 1,692, 2,255
   * - lane sign-off, lane ECO sign-off
     - PASS (SIGNOFF PASS, 29 and 30 checks)
     - 1,150, 1,142
   * - top sign-off
     - stopped (started again 00:54 UTC), after its timing had passed: functional setup +0.208 ns at slow, hold +0.070 ns at fast
     - 
   * - top ECO sign-off
     - stopped (started again 00:54 UTC), after its timing had failed: functional setup -0.050 ns at slow
     - 
   * - reset X check, ECO check on a broken copy, lane and top ECO placement kept and ban, both floorplan and scan targets, both scan flushes
     - PASS
     - 50, 11, 4, 4, 37, 54, 99, 222
   * - lane and top floorplan and scan targets of the ECO, lane and top scan flush of the ECO
     - PASS
     - 37, 58, 102, 228
   * - flat timing, IR-drop sum, and both on the ECO
     - not run (they wait for the top sign-offs)
     - 

The lane came out as in run 7: every figure of its sign-off and of its ECO sign-off equals run 7's (setup +0.121 and +0.043 ns at slow, hold +0.050 ns at fast, 644,259 and 646,422 um2 of cells), its kit-update ECO kept 36,625 of 36,632 cells in place and added 184, and its picture compares equal to the committed one.
Its flow took 13,134 s against 11,000 s in run 7; the route ECO's rounds took 14 to 39 minutes each but the last three (9, 3 and 5 minutes).

The top's global route has 0 overflow; in sign-off's modes its functional setup there is -0.409 ns at slow (``make top-closure`` at ``5_1_grt``), on ``u_update``'s divider paths as before.
Detailed routing took 54 minutes on eight threads and ended with 0 violations after three passes, with 54 and then 8 antenna violations repaired by diodes between them (run 7: 8 after the first pass).
The route ECO read -0.611 ns on the extracted routed top with ``scan_en`` at 0, and its repair sessions read -0.285, -0.404, +0.216 and +0.208 ns before rounds 2 to 5.
The top check reads 47.5% of the free area without buffers, and the top's chains 4 to 7 hold 2,118, 2,118, 180 and 152 flops (the queue's four new flops on chains 4 and 5).
The top kit-update ECO read -0.265 ns with the updated rules before it and -0.051 ns before its last round (run 7: -0.225 and +0.137 ns); it kept 37,124 of 37,130 cells in place and added 12, with no banned instance.
The routed top of run 8 and its global-route congestion map are ``runs/kinnow_bcl/route_run8.png`` and ``route_congestion_run8.png`` (``make top-route-images``); the README keeps run 7's pictures.
The top ECO's sign-off read functional setup -0.050 ns at slow on four endpoints of ``u_update``'s divider (``mean_intensity_q[4]``, ``mean_lifetime_q[4]`` and ``[5]``); its other timing passed (*kinnow_bcl late kit update by ECO*, section Run 8).
The run was stopped at 01:20 UTC, before either top sign-off's drc had ended, to repair the top's kit ECO.

Run 9, sources of a884f02 (stopped in the top kit ECO)
------------------------------------------------------

Commit a884f02 gives the top's kit ECO a setup margin of 0.1 ns and a settings stamp that runs every round again when the settings change.
``make -j3 signoff`` in a clean checkout of a884f02 over run 8's build folder (01:22 UTC) took the lane items' verdicts, passed the top's flow to GDS in 496 s (the route ECO's last round ran again and read as in run 8), the reset X check, the top check and the top scan flush, and started the top's kit ECO and sign-off.
The kit ECO's rounds 1 and 2 estimated +0.109 and +0.108 ns and read -0.058 and -0.051 ns once routed, so the run was stopped at 02:00 UTC in round 3 (*kinnow_bcl late kit update by ECO*, section Run 9).


Run 10, sources of 4da3ce3
--------------------------

Commit 4da3ce3 gives the top's kit ECO a pass of stronger cells on slow edges ahead of its repair (``flow/kinnow_bcl/kit_eco_top.tcl``).
``make -j3 signoff`` in a clean checkout of 4da3ce3, after ``scripts/commit_dates.sh``, over the build folder of runs 8 and 9, ran from 02:02 to 03:42 UTC.
Items keyed by the lane's sources (bdab90ed48a6) took run 8's verdicts, and the top's flow to detailed route found every stage current.
The verdicts, each with the commit that it ran on (``build/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane flow to views after the tree, lane flow to final views, lane mutant proofs (74745d9); lane kit-update ECO, both lane sign-offs and every lane check (5818bc8)
     - PASS, taken from run 8
     - 
   * - top flow to detailed route, top flow to GDS (the route ECO's last round again, as in run 8)
     - PASS
     - 1, 480
   * - top kit-update ECO (three rounds again, since its settings changed)
     - PASS
     - 1,985
   * - top sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 2,921
   * - top ECO sign-off
     - PASS (SIGNOFF PASS, 31 checks)
     - 3,308
   * - reset X check, top floorplan and scan targets, top scan flush, and both on the ECO, top ECO placement kept and ban
     - PASS
     - 53, 42, 206, 39, 206, 3
   * - flat timing, IR-drop sum, IR-drop sum of the ECO
     - PASS
     - 247, 1, 1
   * - flat timing of the ECO
     - **FAIL**: R10 spread 0.328, 0.329 and 0.317 ns at slow at ``u_lane1`` to ``u_lane3``
     - 244

The top's closed design equals run 8's: the route ECO's last round read the same slacks, and the routed top's picture and congestion map compare equal to run 8's (now ``runs/kinnow_bcl/route.png`` and ``route_congestion.png``).
Top sign-off: functional setup +0.208 ns at slow, +1.320 typical, +1.835 fast; hold +0.227 / +0.132 / +0.070 ns; shift setup +4.545 ns at slow; clock slew 98.76 ps at typical; port skew 0.106 ns; IR drop 0.080%; power 265.85 mW; 37,130 cells placed, 25,974 synthesised; drc 0 markers in 2,914 s.
Top ECO sign-off: see *kinnow_bcl late kit update by ECO*, section Run 10.
Flat timing of the closed design (183,681 cells): R10 spreads 0.194, 0.268, 0.262 and 0.249 ns at slow and 0.133, 0.110, 0.163 and 0.103 ns at fast; functional setup +0.121 ns at slow, hold +0.050 ns at fast; across a lane boundary setup +2.214 ns, hold +0.087 ns; shift setup +2.249 ns at slow; 2,597 hold buffers at the top and 4,463 in each lane, no delay cell.
Flat timing of the ECO (184,436 cells) fails R10 (*kinnow_bcl late kit update by ECO*, section Boundary clock window on the ECO); 2,598 hold buffers at the top and 4,617 in each lane.
IR-drop sum: 0.247% on VDD and 0.238% on VSS at each lane's pins (top 0.64 and 0.63 mV); on the ECO 0.253% and 0.245% (top 0.65 and 0.64 mV, lane 2.39 and 2.30 mV).
``runs/signoff.csv`` holds run 10's two top sign-offs and run 8's two lane sign-offs, whose figures equal run 7's.
``make handoff`` then wrote every view of both levels and both variants from run 10's databases.
``.ci/run`` with an empty HOME passed on a fresh clone of 4da3ce3 (766 s).

Run 11, sources of 457b622
--------------------------

Commit 457b622 sets stronger delay buffers at the clock pins of ``u_lane1`` to ``u_lane3`` in round 1 of the top's kit ECO (*kinnow_bcl late kit update by ECO*, section Boundary clock window on the ECO).
``make -j3 signoff`` in a clean checkout of 457b622, after ``scripts/commit_dates.sh``, over the build folder of runs 8 to 10, ran from 04:02 to 05:35 UTC.

Items keyed by the lane's sources took run 8's verdicts, and the top's flow to detailed route found every stage current.

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Time (s)
   * - lane flow to views after the tree, lane flow to final views, lane mutant proofs (74745d9); lane kit-update ECO, both lane sign-offs and every lane check (5818bc8)
     - PASS, taken from run 8
     - 
   * - top flow to detailed route, top flow to GDS (the route ECO's last round again)
     - PASS
     - 1, 461
   * - top kit-update ECO (three rounds again, since the hook changed)
     - PASS
     - 2,357
   * - top sign-off
     - PASS (SIGNOFF PASS, 30 checks)
     - 3,254
   * - top ECO sign-off
     - PASS (SIGNOFF PASS, 31 checks)
     - 2,529
   * - reset X check, top floorplan and scan targets, top scan flush, and both on the ECO, top ECO placement kept and ban
     - PASS
     - 42, 45, 220, 38, 182, 4
   * - flat timing, IR-drop sum, flat timing of the ECO, IR-drop sum of the ECO
     - PASS
     - 199, 2, 194, 2

The closed design's figures equal run 10's: top sign-off as there (drc 0 markers in 3,249 s), flat timing and the IR-drop sum with the same lines.
The top ECO: *kinnow_bcl late kit update by ECO*, section Run 11.
``runs/signoff.csv`` holds run 11's two top sign-offs and run 8's two lane sign-offs.
``make handoff`` then wrote every view of both levels and both variants from run 11's databases (rc 0).
``.ci/run`` with an empty HOME passed on a fresh clone of 457b622 (754 s).

Run 12, sources of 6122d2a
--------------------------

Run 12 rebuilds everything from an empty build folder, since the folder of runs 8 to 11 was lost.
Its sources put an antenna diode at each SRAM input of the top and beside each gate that an SRAM output drives (commit 004a897, *Integration notes*, section Antennas at macro pins), add the antenna check on the top's GDS (c8825ae, 9b366f2), run the reset X check in ``make ci`` (db903b1), reset the lanes during an ``st_clamped`` pulse in the benches' cases ``lane_reset`` and ``top_reset`` (ad131e2), and take the quote out of the antenna items' titles (6122d2a).
The lane's sources key is 103279704d00 from c8825ae on, since the lane's bench and cases of ad131e2 are those of c8825ae; the top's key changed with each of db903b1, ad131e2 and 6122d2a.

How it ran, each in a clean checkout after ``scripts/commit_dates.sh`` over the one build folder:

* The lane's flow and the top's flow to the tree by hand, in checkouts of 113f6f7 and 004a897 (the same flow inputs).
* ``make -j2 so-top-route`` on c8825ae from 21:49 UTC; ``make -j2 so-lane-flow so-mutant-proofs`` on c8825ae from the lane's route ECO round ``final`` (23:12 UTC). A stop ended the second at 02:31 UTC in round ``final4``.
* ``make -j1 lane-abstract lane-route-image``, the command of the item ``lane-flow``, on ac179c8 from 03:26 UTC: rounds ``final4`` to ``final7``, the final stage, views and pictures, to 04:50 UTC.
* On ad131e2: ``make -j2 so-reset-x-check so-mutant-proofs`` (03:28 UTC), then ``make -j2 so-top-flow so-lane-kit-eco so-lane-signoff`` (04:50 UTC). ``make -j3 so-top-kit-eco so-antenna-gds so-top-signoff`` (07:02 UTC) stopped at once in ``so-antenna-gds`` with a shell syntax error, the quote in its title, and the two other items were stopped five minutes in.
* On 6122d2a: ``make -j3 so-antenna-gds so-top-signoff so-top-kit-eco`` from 07:07 UTC, then ``make -j2 so-top-eco-signoff so-antenna-gds-eco`` once the kit ECO had passed, the lane's remaining items, and ``make -j3 signoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
     - Verdict
     - Time (s)
   * - lane flow to views after the tree, lane mutant proofs
     - c8825ae
     - PASS
     - 49, 547
   * - lane flow to final views (the item; its rounds ``final4`` to ``final7`` by its command beforehand)
     - ad131e2
     - PASS
     - 122
   * - lane kit-update ECO, lane sign-off
     - ad131e2
     - PASS (lane: SIGNOFF PASS, 29 checks)
     - 2,932, 2,072
   * - reset X check
     - ad131e2
     - PASS
     - 129
   * - top flow to detailed route, top flow to GDS (the route ECO's last round again)
     - 6122d2a
     - PASS
     - 1, 856
   * - antenna rule on the top GDS
     - 6122d2a
     - PASS: no marker over 220
     - 1,700
   * - top kit-update ECO (three rounds)
     - 6122d2a
     - PASS
     - 3,892
   * - antenna rule on the top ECO GDS
     - 6122d2a
     - PASS: no marker over 220
     - 1,754
   * - top sign-off
     - 6122d2a
     - PASS (SIGNOFF PASS, 30 checks)
     - 6,062
   * - lane ECO sign-off, top ECO sign-off, flat timing and IR-drop sum of both variants, floorplan, scan and ECO checks
     - 6122d2a
     - running or waiting when this record was written (09:10 UTC)
     - 
Lane
~~~~

Every round read as in run 4, and the lane's sign-off equals run 8's (setup +0.121 ns at slow, hold +0.050 ns at fast, 644,260 um2 of cells, 56.26 mW); its picture compares equal to the committed one.
The rounds ``final2`` and ``final3`` ran beside the top's detailed route; ``final4`` to ``final7`` ran alone, on eight threads (flow's figures, extracted after each round's route):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup / hold after route (ns)
     - Repair and route (min)
   * - clock
     - -0.209 / -0.372
     - 24
   * - timing
     - +0.122 / -0.023
     - 70
   * - final
     - +0.075 / -0.128
     - 52
   * - final2
     - -0.521 / +0.019
     - 58
   * - final3
     - +0.021 / -0.152
     - 58
   * - final4
     - +0.087 / -0.107
     - 44
   * - final5
     - +0.093 / +0.050
     - 18
   * - final6
     - +0.093 / -0.047
     - 7
   * - final7
     - +0.088 / +0.050
     - 9

Top
~~~

Before global routing the hook placed 548 diodes at lane inputs, 288 beside gates that lanes drive, 748 at SRAM inputs and 128 beside gates that SRAMs drive, all legal after ``detailed_placement``.
Global routing has 0 overflow (Metal2 56.5%, Metal3 49.1% of capacity); the flow's antenna repair there went from 189 nets to 0 in five passes.
In sign-off's modes at global route (``make top-closure CLOSURE_STAGE=5_1_grt``, ``runs/kinnow_bcl/top_closure_grt_run12.txt``) functional setup is -0.207 ns at slow on six endpoints, all of them ``u_update``'s divider as in run 8 (-0.409 ns there).
Detailed routing took 95 min on eight threads beside the lane's route ECO and ended at 0 violations after three passes, with 63 and then 2 antenna violations of the router's own check repaired by 123 and 3 diodes between them (run 8: 54 and 8).
The route ECO's repair sessions read -0.216, -0.039, -0.047, +0.170 and +0.170 ns of setup before rounds 1 to 5 (extracted, ``scan_en`` at 0), and every round's detailed route ended at 0 violations.
The routed top and its global-route congestion map are ``runs/kinnow_bcl/route.png`` and ``route_congestion.png`` (``make top-route-images``).

The antenna check on the top's final GDS, lanes and SRAMs included (item ``antenna-gds``, 1,699 s on four threads, ``runs/kinnow_bcl/antenna_gds_run12.txt``), puts no marker on an SRAM pin or on a net into a lane.
Its only markers are two nets of ``u_adapt``'s logic, into ``_42056_`` and ``_42085_`` (``sg13g2_a221oi_1``), at 200.01 and 200.27 from Metal3 up, which may stand; no ratio is over 220.
The detailed-routed top before its route ECO, streamed without the lanes' layout, had given the same two nets and nothing else (``runs/kinnow_bcl/antenna_route_probe.txt``).

The kit-update ECO's repair sessions read -0.226 ns of setup with the updated rules before round 1, then +0.113 and +0.112 ns before rounds 2 and 3 (extracted, ``scan_en`` at 0).
On its final GDS the antenna check gives the same two markers and nothing else (item ``antenna-gds-eco``, 1,753 s, ``runs/kinnow_bcl/antenna_gds_eco_run12.txt``).

Top sign-off: setup +0.169 ns, hold +0.080 ns (run 11: +0.208 and +0.070 ns), 633,390 um2 of cells, 265.95 mW, drc 0 markers in 6,054 s beside the other items; ``runs/signoff.csv`` holds its figures, beside run 11's top ECO sign-off and run 8's lane sign-offs, whose figures the lane's sign-off of run 12 equals.

``.ci/run`` with an empty HOME failed on a clean clone of e8d9bf9, at the lock check (the benches and cases that 5ad0f45 had changed were locked as before it), and passed on db903b1 (1,210 s), ac179c8 (1,403 s) and ad131e2 (1,535 s).
