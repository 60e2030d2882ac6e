bcl_lane scan chain order and shared tie cells, a study
=======================================================

The closed lane carries 4,463 hold buffers and 5,617 tie cells, and its band A between banks 0 and 1 is 98.7% full after the route ECO.
This study asks where the hold buffers come from, and what ordering the chains by clock gate and sharing tie cells would save.
It was run beside the release run, on the release run's lane as the baseline (commit f102c02, databases identical to run 4's).
Nothing here is in the flow of the release: the changes are in ``runs/bcl_lane/scan_tie_study.patch``, switched on by environment variables (``SCAN_ORDER=gate``, ``SCAN_GATE_PENALTY=40``, ``TIE_SHARE_RADIUS=20``).

Cause
-----

We counted, on the baseline lane, every hold buffer on a scan hop and whether the hop's two flops hang on the same clock gate (the gate that drives the flop's clock through the tree, or the ungated tree).
The chains are stitched in serpentine order by location, so half the hops cross from one gated branch to another, and nearly all scan hold buffers sit on those hops.

.. list-table::
   :header-rows: 1

   * - Baseline lane
     - Scan hops
     - Hold buffers on them
   * - After the tree, same clock gate
     - 2,419
     - 32
   * - After the tree, another clock gate
     - 2,316
     - 1,755
   * - Final, same clock gate
     - 2,419
     - 84
   * - Final, another clock gate
     - 2,316
     - 3,235

Of the 5,617 tie cells (40,766 um2), 5,397 drive a single pin, mostly the ``RESET_B`` of flops without a reset.

Changes tried
-------------

1. Chains by clock gate: all flops of one gate in serpentine order, gates in serpentine order of their first flop. At the tree 754 hold buffers, but global route overflowed (692), because a gate's flops spread over the whole band and the chains crossed the SRAM column through the side channels (scan wire 394 to 533 mm).
2. The same within regions (the bands and the channels beside each SRAM): 676 hold buffers, overflow 3,095, scan wire 517 mm.
3. Nearest-neighbour order from the first flop in serpentine order, where a hop to another gate counts 40 um more (``scan::by_gate``): 482 gate changes in 4,735 hops, 968 hold buffers at the tree, no overflow, scan wire 400 mm.
4. Option 3 and shared tie cells: after global placement each tie cell is merged into a kept one of its kind within 20 um, up to eight pins a cell (the Liberty's default fanout limit); spare cells keep their own (``tie_share::merge``). 4,173 of 5,324 tie cells were merged.

Options 3 and 4 then ran through the lane's flow and route ECO unchanged.
Option 3 ran its placement, tree and detailed route on eight threads and its route ECO on four; option 4 ran on four throughout, so it is not a thread-for-thread repeat of the baseline.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane
     - Baseline (release run)
     - Option 3, chain order
     - Option 4, chain order and shared ties
   * - Hold buffers after the tree
     - 2,155
     - 968
     - 1,032
   * - Hold buffers added by the route ECO
     - 2,297
     - 625
     - 583 (rounds ``clock`` to ``final4``)
   * - Hold buffers, final
     - 4,463
     - 1,593
     - 1,615 (after ``final4``)
   * - Tie cells (area)
     - 5,617 (40,766 um2)
     - 5,616
     - 1,443 (10,473 um2)
   * - Utilization after the tree: lane, band A, band B
     - 65.5%, 92.8%, 73.2%
     - 63.2%, 84.8%, 71.4%
     - 60.1%, 77.5%, 63.8%
   * - Utilization after the route ECO: lane, band A, band B
     - 68.3%, 98.7%, 79.7%
     - 64.2%, 87.2%, 73.7%
     - 61.0%, 79.3% (after ``final4``)
   * - Global route: overflow, wire
     - 0, 2,169,403 um
     - 0, 2,021,090 um
     - 0, 2,018,995 um
   * - Detailed route
     - 12 min 18 s, 8 threads
     - 9 min 4 s, 8 threads
     - 14 min 13 s, 4 threads
   * - Route ECO gaps opened by sliding cells (round ``timing``)
     - 162
     - 0
     - 30
   * - Flow's figures after the last round, setup / hold (extracted)
     - +0.088 / +0.050 ns (``final7``)
     - +0.083 / +0.051 ns (``final7``)
     - -0.734 / +0.050 ns (``final4``)

Utilization is from ``scripts/utilization.tcl`` (cells over the rows' area, fill excluded: ``5_2_route.odb`` after the ECO).
Scan hops, hold buffers and tie cells were counted by ``runs/bcl_lane/scan_hold_count.tcl``, which walks each ``SCD`` pin back through hold buffers to its flop.

Sign-off of option 3 (``signoff run signoff/bcl_lane.toml -j 4`` in the study's worktree, not recorded): 29 checks pass, drc, lvs, slack, clocks, electrical, ir and gatesim among them.
Only ``record`` fails, because four figures differ from the recorded lane by more than its tolerance, all in the lane's favour:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded lane
     - Option 3
   * - Setup slack at slow (ns)
     - +0.121
     - +0.584
   * - Hold slack (ns)
     - +0.050
     - +0.051
   * - Cell area (um2)
     - 644,259
     - 605,910
   * - Wire length (um)
     - 1,777,300
     - 1,561,100
   * - Power at typical (mW)
     - 56.26
     - 51.85

Option 4's route ECO did not converge.
After each round's repair the flow estimated setup at +0.04 to +0.09 ns, and after each route it read -0.53 (``timing``), +0.04 (``final``), -0.69, -0.73 and -0.73 ns (``final2`` to ``final4``); hold stayed at +0.05 ns.
Round ``final5``'s repair then stopped on ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout12952/X' and net 'net12947' ... found route to 2 pins, expected 8``.
The flow's figures are taken with ``scan_en`` free, as in the baseline's rounds.
Timed on ``5_2_eco_final4.odb`` with ``scan_en`` and ``test_mode`` at 0, as sign-off's functional mode holds them, setup is +0.336 ns and hold +0.050 ns, so the whole miss lies on the scan enable's tree.
The broken global route of ``net12947`` was not examined.

We finished option 4 from round ``final4`` (``make lane-final`` with ``LANE_ECO_ROUNDS`` ending at ``final4``) and ran its sign-off the same way: 28 checks pass, drc and slack among them (setup +0.336 ns, hold +0.050 ns, cell area 575,180 um2, power 51.78 mW, wire 1,546,900 um).
``electrical`` fails on one pin in every corner and mode, the clock delay buffer ``delaybuf_17_clk`` driving 9 pins against a fanout limit of 8, which the later rounds' tree edits would have met; ``record`` fails on its figures, as for option 3.

The lane's scan flush (``make lane-scan-flush`` on the study's ``6_final.odb``: four chains of 1,184 and 1,185 flops, the broken copy fails) and the floorplan and scan targets (``make lane-check``, 44 checks) pass on option 3.

The top, after its tree
-----------------------

The same two changes on the top (``make top-cts`` on the release run's lane views after the tree, four threads as the top's flow runs):

.. list-table::
   :header-rows: 1

   * - Top after the tree
     - Baseline (release run)
     - Chain order and shared ties
   * - Hold buffers
     - 2,896
     - 1,314
   * - Scan hops across clock gates (hold buffers on them)
     - 1,137 (1,180)
     - 121 (116)
   * - Scan wire into ``SCD`` pins
     - 617 mm
     - 659 mm
   * - Tie cells (area)
     - 3,082 (22,368 um2)
     - 710 (5,153 um2)
   * - Worst setup after the tree's repair (estimated)
     - -0.92 ns
     - -1.12 ns

The top's nearest-neighbour chains no longer run east along the strip's south half and back along its north half, so chain ends land where the order stops rather than near ``scan_out`` on the west edge.

Not adopted
-----------

Adopting either change builds a different lane and top, so both levels would need closing again: the lane's views, the top's route ECO with the boundary clock window (R10), both kit-update ECOs and every sign-off.
That is the next step after Release 1.0.
Not run in this study: the top's flow past its tree, flat timing, the kit-update ECO on either option, and option 4's rounds after ``final4``.
