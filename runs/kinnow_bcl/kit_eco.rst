kinnow_bcl late kit update by ECO
=================================

``make top-kit-eco`` applied the kit update to the closed top (``base/6_final.odb`` after the route ECO, commit 4d8f63e's flow) in the flow variant ``eco``, holding the lane's ECO views and layout (``bcl_lane/eco``), four threads.
The rounds are the lane's (*bcl_lane late kit update by ECO*), with two settings of the top's own (8a33bad): ``scan_en`` and ``test_mode`` held at 0 as in sign-off's functional mode, and a buffer or a stronger cell at each slow edge on a path with less than 0.1 ns of setup.
The first run without them started from the top before the route ECO and repaired against ``scan_en``'s tree (-1.048 ns in the flow's SDC); it was stopped in its first round.

Cause
-----

The closed top had +0.14 ns of functional setup at slow in the route ECO's extraction.
The updated rules took it to -0.181 ns (``_34126_``, a ``nand3_1``, on the worst path), a cost of about 0.32 ns.
No banned master is used by the closed top (6 masters banned, 0 instances).

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Functional setup, slow, updated rules (ECO extraction)
   * - Before
     - 
     - -0.181 ns
   * - 1
     - 10 drivers over 90% of their limits buffered; 10 slow edges buffered (``nand3_1``, ``o21ai_1``, ``xor2_1``, ``a221oi_1``, ``a22oi_1``, ``nor2_2``); 3 hold buffers; 23 cells added, 11 resized
     - estimate +0.047 ns; +0.055 ns once routed
   * - 2
     - 2 buffers from the repair's electrical step
     - +0.055 ns
   * - 3
     - 1 hold buffer; fill cells
     - +0.055 ns estimate; routed and extracted again before the final report

Hold stayed at +0.08 ns in the flow's corners.
The router ended each round at 0 violations: round 1 from 1,020 (with an antenna pass, 213 to 0), round 2 from 115, round 3 from 78 in four iterations.

Check
-----

``make top-eco-check``: no banned instance; 37,324 of 37,335 standard cells in place (99.97%), 11 moved, 29 added, none removed; 7 macros, 231 pins and the outline unchanged.

Not run
-------

The top's ECO sign-off (``signoff run signoff/kinnow_bcl_eco.toml``) has not run in full, so the kit update of the top is not signed off.
A partial run, ``signoff run signoff/kinnow_bcl_eco.toml --only lock,design,placement,antenna,parasitics,electrical,slack,corners,clocks,macros,frozen,grid -j 4`` on 263a0f1 (its own output folder), gave SIGNOFF PARTIAL with those 12 checks passed: with the updated rules functional setup +0.055 ns at slow, +1.390 typical, +1.888 fast; hold +0.221 slow, +0.152 typical, +0.076 fast; shift setup +0.349 ns at slow; electrical, clocks and the ``[frozen]`` table pass.
drc, lvs, the benches, equivalence, ir and levels were not run on the ECO'd top.

Run 5
-----

``make top-kit-eco`` in run 5 (``make -j2 signoff`` on the sources of b51dea6, *Rebuild from committed files (make -j2 signoff)*), on the top of run 4 after its route ECO and holding the lane ECO of the same run, 1,589 s.
Functional figures of the repair sessions (ECO extraction, updated rules, ``scan_en`` and ``test_mode`` at 0):

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at slow, start of the round / estimate after repair (ns)
     - Route
   * - 1
     - 27 cells added, 36 resized, 167 nets; 9 drivers over 90% of a limit buffered, 1 resized; 36 slow stages resized or buffered
     - -0.264 / -0.215
     - 1,174 violations to 0
   * - 2
     - 2 added, 1 resized, 7 nets
     - +0.017 / +0.085
     - 114 to 0
   * - 3
     - 1 added, 2 nets; fill
     - +0.132 / +0.132
     - 113 to 0

Hold stayed at +0.084 ns; no new cell moved more than 20 um in legalisation.
The routing session's own "after" line reads -0.765 ns, since it times with ``scan_en`` free (its tree into the scan enables).

``make top-eco-check``: no banned instance; 37,776 of 37,807 cells in place (99.92%), 6 resized in place, 31 moved, 30 added; 7 macros, 231 pins and the outline unchanged.

The recorded ECO sign-off (``signoff run signoff/kinnow_bcl_eco.toml --record -j 6``, sources of b51dea6) is SIGNOFF PASS with 31 checks, in 2,666 s (drc 2,660 s of it, 0 markers).
Functional setup +0.133 ns at slow, hold +0.052 ns at fast; power 269.3 mW.
A partial run of 17 checks beforehand (``--only`` without drc and the benches, its own output folder) had given the same slack.

Run 6
-----

The closed top of run 6 carries the route ECO's rounds 4 and 5 (*kinnow_bcl boundary clock window (R10) in the route ECO*).
In that run's first ``make signoff`` the top kit ECO kept rounds 1 and 2 from run 5, made on the closed top before them; the ECO was run again from round 1 (*Rebuild from committed files (make -j2 signoff)*), 1,656 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at slow, start of the round / estimate after repair (ns)
     - Route
   * - 1
     - 26 cells added, 37 resized, 167 nets; 8 drivers buffered, 2 resized; 36 slow stages resized or buffered
     - -0.226 / -0.188
     - 1,134 violations to 0
   * - 2
     - 2 added, 1 resized, 7 nets
     - +0.014 / +0.082
     - 117 to 0
   * - 3
     - 1 added, 2 nets; fill
     - +0.141 / +0.141
     - 109 to 0

``make top-eco-check``: no banned instance; 37,811 of 37,843 cells in place (99.92%), 6 resized in place, 32 moved, 29 added; 7 macros, 231 pins and the outline unchanged.

The recorded ECO sign-off of run 6 (``signoff run signoff/kinnow_bcl_eco.toml --record -j 6``, sources of e36cb9d) is SIGNOFF PASS with 31 checks, in 2,812 s (drc 2,806 s, 0 markers).
Functional setup +0.141 ns at slow, +1.389 typical, +1.869 fast; hold +0.173 / +0.109 / +0.047 ns; shift setup +4.777 ns at slow; power 269.7 mW.

Run 7
-----

The release run's closed top differs from run 6's from the route ECO's round 3 on (*Rebuild from committed files (make -j2 signoff)*, section Run 7), so its kit ECO ran on a slightly different top.
It read -0.225 ns with the updated rules before the ECO and +0.137 ns before its last round, in 1,808 s; its rounds added 26, 2 and 1 cells and resized 36, 1 and 0.
``make top-eco-check``: no banned instance; 37,811 of 37,842 cells in place (99.92%), 6 resized in place, 31 moved, 29 added.
Top ECO sign-off of run 7: SIGNOFF PASS, 31 checks. With the updated rules, functional setup +0.137 ns at slow, +1.388 typical, +1.869 fast; hold +0.173 / +0.117 / +0.052 ns; shift setup +4.770 ns at slow; clock slew 71.20 ps at typical; port skew 0.147 ns; IR drop 0.118%; power 269.7 mW; drc 0 markers in 3,178 s.

Run 8
-----

Run 8's closed top (sources of 5818bc8, the ingest's enable repair) read -0.265 ns with the updated rules before the ECO (``g_port[2].u_port.ready_q`` on the worst path).
With the rounds as in run 7, each round's repair estimate rose above 0 but the routed round read no better:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at slow, start of the round / estimate after repair (ns)
   * - 1
     - 10 cells added, 7 resized, 48 nets
     - -0.265 / +0.003
   * - 2
     - 1 buffer for capacitance, one pin swap, 4 nets
     - -0.050 / +0.010
   * - 3
     - one pin swap, 2 nets; fill
     - -0.051 / +0.004

Each round's route ended at 0 violations.
The top ECO's sign-off then read functional setup -0.050 ns at slow on four endpoints (``u_update.mean_intensity_q[4]``, ``mean_lifetime_q[4]`` and ``[5]``, from ``u_multiplier.product[20]`` through the divider's compare chain of ``nor2_1`` and ``and2_1`` stages); hold, the typical and fast corners and shift passed.
The run was stopped there, before its drc had ended.

Run 9 (a884f02): a setup margin of 0.1 ns
-----------------------------------------

With ``ECO_SETUP_MARGIN = 0.1`` every round ran again: round 1 added 10 cells and resized 7 (52 nets), estimated +0.109 ns and read -0.058 ns routed; round 2 swapped pins (1 cell added, 6 nets), estimated +0.108 ns and read -0.051 ns; round 3 resized one cell and estimated +0.141 ns.
The run was stopped in round 3.

A probe of round 2's repair (the repair session with the worst path reported before and after) showed the cause.
The nets whose pins the repair swaps or whose cells it changes lose their extracted parasitics and take the global route's estimate, which is lower on these short nets: 30 against 37 fF on ``product[20]``, 5 against 8 fF behind ``_26543_`` (``nor4_1``).
Those two swaps alone gave about 0.17 ns on paper, so the margin only bought more such moves.
A second probe on the closed top, with the extracted parasitics kept (a cell swap keeps them), read -0.265 ns, +0.020 ns after the flow's pass on edges slower than 0.5 ns (25 cells), and +0.191 ns after a second pass on edges slower than 0.2 ns (10 more, along the divider's chain).

Run 10 (4da3ce3): stronger cells first
--------------------------------------

The top's kit ECO hook (``flow/kinnow_bcl/kit_eco_top.tcl``) runs that second pass in every round ahead of the repair, which keeps its 0.1 ns margin.
In run 10 the ECO took 1,985 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at slow, start of the round / estimate after repair (ns)
   * - 1
     - 17 cells added, 31 resized, 125 nets (35 of them upsized or buffered on slow edges before the repair)
     - -0.265 / +0.143
   * - 2
     - 1 buffer for capacitance, 2 nets
     - +0.220 / +0.220
   * - 3
     - none; fill
     - +0.219 / +0.219

Each round's route ended at 0 violations.
``make top-eco-check``: no banned instance; 37,103 of 37,130 cells in place (99.93%), 4 resized in place, 27 moved, 19 added; 7 macros, 231 pins and the outline unchanged.
Top ECO sign-off of run 10: SIGNOFF PASS, 31 checks. With the updated rules, functional setup +0.220 ns at slow, +1.262 typical, +1.800 fast; hold +0.222 / +0.139 / +0.081 ns; shift setup +4.357 ns at slow; clock slew 107.58 ps at typical; port skew 0.108 ns; IR drop 0.081%; power 269.6 mW; drc 0 markers in 3,301 s.

Boundary clock window on the ECO
--------------------------------

Flat timing of run 10's ECO (``make signoff``, item ``flat-timing-eco``) fails R10 at slow:

.. list-table::
   :header-rows: 1

   * - Lane
     - Top's registers on its ports, slow (ns)
     - Lane's port registers, slow (ns)
     - Spread slow / fast (ns); closed design
   * - ``u_lane0``
     - 4.176 to 4.372
     - 4.229 to 4.423
     - 0.247 / 0.105; 0.194 / 0.133
   * - ``u_lane1``
     - 4.179 to 4.365
     - 4.312 to 4.506
     - 0.328 / 0.100; 0.268 / 0.110
   * - ``u_lane2``
     - 4.293 to 4.555
     - 4.428 to 4.622
     - 0.329 / 0.154; 0.262 / 0.163
   * - ``u_lane3``
     - 4.425 to 4.588
     - 4.548 to 4.742
     - 0.317 / 0.132; 0.249 / 0.103

Against the closed design the lane's port registers come about 0.1 ns later at slow (the lane's kit ECO and the +10% on its tree's wires), and the top's registers on the lane ports about 0.05 ns later.
The top's kit ECO repairs timing only; the lane pins' delay buffers are set for the closed lane in the route ECO's round 4.
Every other flat check passes on the ECO: setup +0.043 ns at slow (in a lane), hold +0.050 ns at fast, across a lane boundary +1.949 ns and +0.109 ns, shift setup +2.142 ns.

Two edits of the ECO's netlist were timed flat on the ECO's sign-off parasitics (``make flat-timing FLOW_VARIANT=eco HIER_TOP_OUT=build/signoff/kinnow_bcl_eco HIER_LANE_OUT=build/signoff/bcl_lane_eco FLAT_MODES=func`` with ``FLAT_TOP_NETLIST`` naming the edited copy), the last ``sg13g2_buf_4`` in front of the clock pins of ``u_lane1`` to ``u_lane3`` swapped:

.. list-table::
   :header-rows: 1

   * - Swapped to
     - Spread at slow, ``u_lane1`` to ``u_lane3`` (ns)
     - Lane's port registers moved at slow (ns)
     - Hold at fast (ns)
   * - ``sg13g2_buf_16``
     - 0.340, 0.427, 0.321
     - -0.29
     - +0.037
   * - ``sg13g2_buf_8``
     - 0.268, 0.349, 0.254
     - -0.215
     - +0.049

A stronger driver at the lane pin moves the lane by more than ``u_lane2`` allows (0.03 to 0.17 ns earlier at slow); ``sg13g2_buf_2`` in place of one or two of the ``sg13g2_buf_4`` ahead of that ``sg13g2_buf_8`` moved ``u_lane2``'s lane earlier still (0.361 and 0.385 ns).
At ``u_lane2``, with its driver kept, ``sg13g2_buf_8`` for the first or the middle delay buffer moved the lane 0.032 or 0.027 ns (0.297, 0.302 ns), and for both 0.063 ns.
Of the ten sets timed, this one passes every lane with the most to spare; one rule for all lanes, every delay buffer but the pin's driver as ``sg13g2_buf_8``, left ``u_lane1`` at 0.298 ns:

.. list-table::
   :header-rows: 1

   * - Swapped to ``sg13g2_buf_8`` (ECO netlist, flat timing on run 10's ECO parasitics)
     - Spread at slow, ``u_lane0`` to ``u_lane3`` (ns)
     - Spread at fast (ns)
   * - ``u_lane1``'s and ``u_lane3``'s pin drivers; ``u_lane2``'s two buffers ahead of its driver
     - 0.247, 0.268, 0.266, 0.254
     - 0.105, 0.146, 0.168, 0.129

Commit 457b622 makes these four swaps in round 1 of the top's kit ECO, ahead of its repair (``flow/kinnow_bcl/kit_eco_top.tcl``), so that the repair times them with the lane views.

Run 11 (457b622)
----------------

In run 11 the ECO took 2,357 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at slow, start of the round / estimate after repair (ns)
   * - 1
     - four delay buffers at lane pins to ``sg13g2_buf_8``; 26 cells added, 35 resized, 150 nets
     - -0.265 / +0.145
   * - 2
     - 1 buffer for capacitance, 2 nets
     - +0.212 / +0.212
   * - 3
     - none; fill
     - +0.212 / +0.212

Each round's route ended at 0 violations.
``make top-eco-check``: no banned instance; 37,099 of 37,130 cells in place (99.92%), 4 resized in place, 31 moved, 28 added; 7 macros, 231 pins and the outline unchanged.
Top ECO sign-off of run 11: SIGNOFF PASS, 31 checks. With the updated rules, functional setup +0.212 ns at slow, +1.263 typical, +1.801 fast; hold +0.221 / +0.139 / +0.082 ns; shift setup +4.367 ns at slow; clock slew 108.02 ps at typical; port skew 0.110 ns; IR drop 0.081%; power 269.6 mW; drc 0 markers in 2,522 s.
Flat timing of the ECO passes: R10 spreads 0.247, 0.214, 0.279 and 0.233 ns at slow and 0.105, 0.114, 0.163 and 0.120 ns at fast (on run 10's parasitics the edits had read 0.247, 0.268, 0.266 and 0.254 ns at slow); functional setup +0.043 ns at slow (in a lane), hold +0.050 ns at fast; across a lane boundary +1.792 and +0.095 ns; shift setup +2.147 ns at slow; 2,607 hold buffers at the top and 4,617 in each lane, no delay cell (184,445 cells).
