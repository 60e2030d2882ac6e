kinnow_bcl late kit update by ECO
=================================

``make top-kit-eco`` applied the kit update to the closed top (``base/6_final.odb`` after the route ECO, commit 4d8f63e's flow) in the flow variant ``eco``, holding the lane's ECO views and layout (``bcl_lane/eco``), four threads.
The rounds are the lane's (``runs/bcl_lane/kit_eco.rst``), with two settings of the top's own (8a33bad): ``scan_en`` and ``test_mode`` held at 0 as in sign-off's functional mode, and a buffer or a stronger cell at each slow edge on a path with less than 0.1 ns of setup.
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
