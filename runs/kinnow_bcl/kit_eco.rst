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
