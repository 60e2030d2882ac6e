kinnow_bcl detailed route, sign-off and route ECO
=================================================

The top of the present flow (each lane with its own port registers) was routed to the end, signed off once, and its misses repaired by a route ECO on the routed database.
Flow runs: ``make top-route`` (global route kept from variant ``t10``, detailed route on eight threads), ``make top-final``, then ``make top-route-eco``.
The routed variant was run as ``t11`` and renamed ``base``; the earlier ``base`` (RTL of 6f8ca75) became ``base_s8``.

Detailed route
--------------

Cause of the stall in ``t10``: the router's antenna repair after the first pass added 107 diodes, and the second pass over the whole top sat at 43 violations (Metal2 to Metal5 shorts) for more than 14 minutes of its fourth iteration.
The global-route hook's repairs (``post_global_route.tcl``) come after the flow's antenna repair at global route: its database had 19 nets over the ratio.

Fix (97ad04c): ``flow/kinnow_bcl/pre_detail_route.tcl`` runs ``repair_antennas -ratio_margin 30`` on the global routes before detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - ``t10``
     - ``base`` (97ad04c)
   * - Antenna before routing
     - not repaired (19 nets over)
     - 22 jumpers on 18 nets, 1 diode; 0 nets over
   * - First pass
     - 0 violations after 12 iterations, about 42 minutes
     - 15,410, 5,273, 4,900, 298, 145, 67, 60, 50, 50, 0 (about 45 minutes)
   * - Antenna after the first pass
     - 107 diodes
     - 46 nets (Metal3 and Metal4), 93 diodes
   * - Second pass
     - 3,869, 596, 423, 43, then 14 minutes at 43; stopped
     - 2,811, 274, 245, 15, 2, 2, 0
   * - Third pass
     - 
     - 2 nets, 3 diodes; 188, 0
   * - Whole stage
     - not ended
     - 1 h 17 min 35 s on eight threads, 4.5 GB peak; 0 antenna violations

The margin caught the 19 nets but not the routes that came out longer than their guides: 46 nets still needed diodes after the first pass.
Both runs' diodes went into different places, so this comparison does not prove that the margin is what let the second pass converge.

Sign-off of the routed top
--------------------------

``signoff run signoff/kinnow_bcl.toml --record -j 5`` on eb0d57f (the routed top of 97ad04c, ``make top-final``): SIGNOFF FAIL, 26 checks passed.

- drc passes for the first time at the top: 862 KLayout rules, 0 markers, 8,085 s. The single-threaded ``maximum`` rule set took 6,474 s of it, the next longest deck 3,132 s; the decks' own logs report at most 2.2 GB each. The run shared the machine with the route ECO.
- lvs (1,770 s), levels, ir (VDD 0.098%, VSS 0.079%), antenna, routing and power pass.
- Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - Setup -0.196 ns at slow, 8 of 9,810 endpoints, -0.300 ns in all: ``u_update.u_multiplier.product[20]`` to ``u_update.mean_lifetime_q[10]``
     - An ``o21ai_1`` (``_26555_``) drives 353 um (96 fF, 0.93 ns edge) to a ``buf_8``; the update engine's logic spans 1,450 um of the strip
   * - electrical
     - 306.4 and 305.3 fF at slow (300 fF limit) on ``g_port[3].u_port.cl_data[24]`` and ``g_port[0].u_port.wf_index[3]``
     - Port registers driving three or four loads across the strip
   * - clocks
     - Slew 172.42 ps at typical (150 ps limit) on ``u_adapt.addend_hit_q[5]/CLK``
     - The only sink 858 um from its leaf buffer
   * - macros
     - Lane LEF: obstructions on Metal1 to TopMetal1 differ
     - The top is placed and routed on the lane's views after its tree (obstructions 2.4 um inside the lane's sides); sign-off reads the final lane's LEF (0.335 um inside)

Route ECO
---------

``make top-route-eco`` (Makefile; ``flow/kinnow_bcl/route_eco_repair.tcl`` with ``flow/common/eco.tcl``, ``kit_eco_extract.tcl`` and ``kit_eco_route.tcl``, eight threads).
Each round reads the parasitics that the previous session extracted with the kit's rules, times the lanes by the final lane's views, holds ``scan_en`` and ``test_mode`` at 0 as sign-off's functional mode does, repairs, legalises only new and resized cells, and routes only the nets that it touched.
The ECO's own extraction gave -0.196 ns on the same path as sign-off.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Functional setup, slow (ECO extraction)
   * - Before
     - 
     - -0.196 ns
   * - 1
     - Clock leaf buffer for ``addend_hit_q[5]``; 8 drivers over 90% of their capacitance limit buffered; 221 hold buffers; 238 cells added, 5 resized; router 1,703 to 0 violations
     - estimate +0.002 ns; -0.350 ns once routed
   * - 2
     - 4 cells added, 3 resized
     - estimate +0.035 ns; -0.109 ns once routed
   * - 3 (first try)
     - Resizing across footprints, 0.1 ns margin: 2 cells resized, 8 hold buffers
     - estimate +0.167 ns; -0.139 ns once routed, the ``o21ai_1`` untouched
   * - 3
     - As above, and a ``buf_4`` beside each ``o21ai_1`` with a slow edge on a path under the margin (``_26555_``, ``_26560_``, ``_26544_``)
     - estimate +0.143 ns; +0.14 ns once routed

The estimate of a repaired net (placement and the fitted layer RC) was up to 0.3 ns better than its extraction after routing, because repair_timing's own buffering of the long ``o21ai_1`` net failed (RSZ-0075) and its resizes changed nets whose estimate left out the 353 um detour; the buffer beside the driver is what held once routed.
Round 3 is set apart in the script (from round 3: cross-footprint sizing, margin 0.1 ns, slow-stage buffers), so that ``make top-route-eco`` from a clean build runs the same three rounds.

Sign-off of the repaired top
----------------------------

``signoff run signoff/kinnow_bcl.toml --record -j 6`` on 4d8f63e: SIGNOFF PASS, 30 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - eb0d57f (before the ECO)
     - 4d8f63e (after)
   * - Functional setup, slow / typical / fast
     - -0.196 ns / pass / pass
     - +0.144 / +1.448 / +1.923 ns
   * - Hold, slow / typical / fast
     - worst +0.006 ns
     - +0.203 / +0.146 / +0.073 ns
   * - Shift setup, slow
     - pass
     - +0.570 ns
   * - Capacitance over the limit
     - 2 pins
     - 0
   * - Clock slew over 150 ps at typical
     - 1 pin
     - 0
   * - Lane LEF
     - 6 differences
     - 0
   * - drc, lvs
     - pass (8,085 s)
     - pass (9,696 s)
   * - IR drop, VDD / VSS
     - 0.098% / 0.079%
     - 0.098% / 0.079%
   * - Cell area, wire length
     - 
     - 629,380 um2, 2,710,400 um

The ``maximum`` rule deck reports four Metal4 area markers (M4.d, 0.2 x 0.57 um) 2.79 um inside each lane above its pin ``lc_data[4]``, in both runs. Sign-off leaves them out as inside the lane's black box, and the lane's own sign-off has no such marker; the shape was not traced further.

The final report then puts the four lanes on the final lane LEF (``flow/kinnow_bcl/final_lane_view.tcl``, ``LANE_FINAL_LEF``); pins are the same, and only the obstructions' extent changes. The merged GDS holds the final lane's layout either way.

Shift SDC, ``rst_n`` (commit 359dd23)
-------------------------------------

Flat timing of the signed-off top in the shift mode failed by 2.110 ns at slow from ``rst_n`` through the ``test_mode`` reset bypass into the lanes' ``RESET_B``.
The shift SDC launched ``rst_n`` at the mean register arrival (``at_mean_arrival``, 4.527 ns at slow), while its ``set_max_delay 8.5 -ignore_clock_latency`` drops the capture side's latency, so the tree's insertion delay was charged against the 8.5 ns bound a second time.
The worst path was 4.527 ns launch, 3.08 ns across the top, 2.14 ns in the lane (a ``buf_2`` into 0.5 pF, 1.58 ns slew) and 0.873 ns recovery.
``rst_n`` is now launched at ``clk``'s edge at the port; the bound, the hold exception and the functional SDC are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Shift SDC before
     - Shift SDC of 359dd23
   * - Top shift recovery (sign-off, ``--only sdc,constrained,exceptions,slack``)
     - +0.570 ns
     - +5.130 ns (typical +6.325, fast +6.998)
   * - Top shift setup (same run)
     - 
     - +5.143 ns, ``rst_n`` to ``u_adapt.u_addend_gate.u_icg/GATE``
   * - Flat timing, shift, slow / fast (``make flat-timing``)
     - -2.110 ns / pass
     - +2.416 ns / +5.938 ns

Both runs read the top of commit 4d8f63e and the lane of commit d7ef4ed; sdc, constrained, exceptions and slack pass (4 of 4). The partial run's note names ``rst_n`` as timed by ``set_max_delay`` alone, with no port budget.
