Runs
====

One row for each flow run that decided something, failed ones included.
Timing is at the slow corner with the functional SDC, 5% derates and ideal clocks unless the row says otherwise.
Hold before the clock tree is the unrepaired figure.
Overflow is the global-route estimate on the placed database.
DRC is the router's own count at the end of detailed routing; sign-off's counts are in the sign-off rows of the README.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Die (um)
     - Record
   * - Sized on synthesized cells, 28 um channels
     - bcl_lane
     - Clock tree failed (DPL-0036)
     - +0.74
     - 0
     - -0.70
     - 12,602
     - not run
     - 845.28 x 1,629.18
     - *bcl_lane placement run*, table Studies
   * - Sized with scan twins and ties, 28 um channels
     - bcl_lane
     - Clock tree (flow SDC)
     - +0.78 (+0.03 after the tree)
     - 0
     - -0.71 (+0.07 after the tree, 1,371 hold buffers)
     - 4,863
     - not run
     - 845.28 x 1,874.88
     - *bcl_lane placement run*, table Studies
   * - 45 um channels
     - bcl_lane
     - Clock tree (flow SDC)
     - +0.46 (+0.04 after the tree)
     - 0
     - +0.06 after the tree
     - 1,612
     - not run
     - 879.36 x 1,803.06
     - *bcl_lane placement run*, table Studies
   * - 56 um channels
     - bcl_lane
     - Clock tree (flow SDC)
     - +0.82 (+0.07 after the tree)
     - 0
     - +0.03 after the tree
     - 2,304
     - not run
     - 901.44 x 1,757.70
     - *bcl_lane placement run*, table Studies
   * - 84 um channels, 2:1 die (kept)
     - bcl_lane
     - Placement
     - +0.714
     - 0
     - -0.705
     - 2,377
     - not run
     - 957.60 x 1,655.64
     - *bcl_lane placement run*
   * - Placed-lane abstract, four lanes
     - kinnow_bcl
     - Placement
     - -1.262
     - -79.4
     - not run
     - not run
     - not run
     - 3,893.76 x 1,946.70
     - *kinnow_bcl placement run*
   * - Rebuilt lane, kit-update cells banned from synthesis and repair
     - bcl_lane
     - Placement
     - +0.672
     - 0
     - -0.709
     - 0
     - not run
     - 957.60 x 1,655.64
     - *bcl_lane placement run*
   * - Lane tree, SRAM clocks 0.55 ns early
     - bcl_lane
     - Clock tree (flow SDC)
     - +0.04
     - 0
     - +0.05 (3,086 hold buffers, 1,135 on SRAM inputs)
     - 1,788 (common capacities)
     - not run
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*
   * - Lane tree, SRAM clocks 1.1 ns early (kept)
     - bcl_lane
     - Clock tree (flow SDC)
     - +0.04
     - 0
     - +0.05 (2,196 hold buffers, none on SRAM inputs)
     - 1,301 with default clock rules; 0 with the lane's capacities
     - not run
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*
   * - Lane fenced bands and channels (study)
     - bcl_lane
     - Global placement failed (GPL-0307)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 957.60 x 1,655.64
     - ``flow/bcl_lane/blockages.tcl``
   * - Lane detailed route, before the ECO
     - bcl_lane
     - Detailed route
     - +0.138 (extracted)
     - 0
     - -0.228 (extracted)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*
   * - Lane route ECO in the router's session (dropped)
     - bcl_lane
     - Final
     - +0.031 (extracted); sign-off -0.051
     - sign-off -0.131
     - -0.021 (extracted); sign-off -0.013
     - 0
     - 0 by the router; sign-off 25,635 minimum-area faults
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*
   * - Lane route without the ECO (landed, variant ``noeco``)
     - bcl_lane
     - Final, sign-off
     - +0.149 (sign-off)
     - 0
     - -0.234 (sign-off)
     - 0
     - 0 (sign-off drc passes)
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*
   * - Lane route ECO, one round of tree and timing edits together (study)
     - bcl_lane
     - Detailed route
     - -0.022 (extracted)
     - see log
     - -0.204 (extracted)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*, section Route ECO
   * - Lane route ECO, second round of both (study)
     - bcl_lane
     - Detailed route
     - -0.247 (extracted)
     - see log
     - -0.287 (extracted)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*, section Route ECO
   * - Lane route ECO, tree round then timing round (landed)
     - bcl_lane
     - Final, sign-off
     - -0.127 (sign-off, 4 endpoints)
     - -0.41 (sign-off, sum)
     - -0.057 (sign-off, 7 endpoints)
     - 0
     - 0 (sign-off drc passes)
     - 957.60 x 1,655.64
     - *bcl_lane clock tree, route and route ECO run*, section Sign-off
   * - Top placed on the lane's post-tree views
     - kinnow_bcl
     - Placement
     - -0.015
     - -0.015
     - not run
     - 12,521 (common capacities)
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl placement run*
   * - Top tree, lanes early by their insertion delay
     - kinnow_bcl
     - Clock tree (flow SDC, functional)
     - +0.06
     - 0
     - +0.05 (3,384 hold buffers)
     - 0 with Metal3 and Metal5 at 0.1
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl clock tree run* and *kinnow_bcl global route run*
   * - Top routed on the lane's post-tree views
     - kinnow_bcl
     - Final, sign-off
     - -0.937 (sign-off, functional)
     - see record
     - -0.029 (sign-off, functional)
     - 0
     - 0 by the router
     - 3,908.64 x 1,954.26
     - *kinnow_bcl clock tree, route and final run*
   * - Top routed on the final lane's views (landed)
     - kinnow_bcl
     - Final, sign-off
     - -1.266 (sign-off, functional, 36 endpoints)
     - -4.68 (sign-off, functional, sum)
     - -0.008 (sign-off, functional, 3 endpoints)
     - 0
     - 0 by the router; sign-off drc did not end
     - 3,908.64 x 1,954.26
     - *kinnow_bcl clock tree, route and final run*
   * - Top closure 1: bypass seen, reset trees, lane drivers, registered set enables
     - kinnow_bcl
     - Global route (sign-off SDC, functional; shift in the record)
     - -0.05
     - -0.08
     - -0.00 (fast)
     - 0
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Top closure 2: trunk buffers, enable drivers beside the clock gates
     - kinnow_bcl
     - Global route (sign-off SDC, functional; shift -0.214)
     - +0.044
     - 0
     - +0.015 (fast)
     - 0
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Top closure 3: enable drivers follow the clock gates after the tree
     - kinnow_bcl
     - Global route failed (GRT-0116 after the stage's hold repair); tree judged (sign-off SDC, functional; shift -0.292)
     - -0.292
     - -0.292
     - +0.046 (fast)
     - failed
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Top closure 4: synchroniser flops beside the rst_n pin (dropped)
     - kinnow_bcl
     - Clock tree (sign-off SDC, functional; shift -0.291)
     - -0.291
     - -0.291
     - +0.046 (fast)
     - not run
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Lane route ECO, final rounds keeping the routing (``final`` to ``final5``)
     - bcl_lane
     - Routed, sign-off (three corners, both modes)
     - +0.334 (sign-off, slow)
     - 0
     - +0.030 (sign-off, fast)
     - 0
     - 0 (router); sign-off drc 0
     - 957.60 x 1,655.64
     - *bcl_lane route ECO, final rounds that keep the routing*
   * - Top on the registered enables, full present flow
     - kinnow_bcl
     - Global route failed (GRT-0116 after the stage's hold repair, 194 buffers at the centroid SRAM's pins)
     - not run
     - not run
     - not run
     - failed
     - not run
     - 3,908.64 x 1,954.26
     - the README, section Closed and open
   * - Lane kit-update ECO, three rounds
     - bcl_lane
     - Routed, ECO sign-off (updated rules)
     - setup passes at every corner
     - 0
     - -0.017 (sign-off, fast, 1 endpoint)
     - 0
     - 0 (router)
     - 957.60 x 1,655.64
     - *bcl_lane late kit update by ECO*
   * - Lane with per-bank write registers (RTL withdrawn)
     - bcl_lane
     - Global route failed (GRT-0116)
     - not run
     - not run
     - not run
     - 3,435 (509 with the lowest reserve tried)
     - not run
     - 957.60 x 1,655.64
     - *bcl_lane per-bank write register, tried and withdrawn*
   * - Lane with band fence, per-bank write registers
     - bcl_lane
     - Global placement failed (GPL-0307)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 957.60 x 1,655.64
     - *bcl_lane per-bank write register, tried and withdrawn*
   * - Top on the placed lane's views (variant ``t7``, study)
     - kinnow_bcl
     - Clock tree
     - not judged
     - not judged
     - 8,187 hold buffers (lane pins late: the views carry no tree)
     - not run
     - not run
     - 3,908.64 x 1,954.26
     - this table
   * - Top on the lane's views after its tree, SRAM lead 1.0 ns (variant ``t8``, study)
     - kinnow_bcl
     - Clock tree, stopped
     - -1.99 at 209 scan enables (scan_en free, core period); repair stalled there for over 30 minutes
     - -51.9
     - not judged
     - not run
     - not run
     - 3,908.64 x 1,954.26
     - this table
   * - Lane rebuilt, route ECO with buffers among far loads (stopped in round ``final3``)
     - bcl_lane
     - Routed, route ECO round ``final2``
     - +0.158 (flow, extracted, after ``final2``)
     - not taken
     - -0.010 (flow, extracted)
     - 0
     - 0 (router)
     - 957.60 x 1,655.64
     - *bcl_lane route ECO, final rounds that keep the routing*
   * - Top, full present flow on the lane's views after its tree
     - kinnow_bcl
     - Detailed route (second pass after antenna repair unfinished)
     - -0.19 (flow, global route)
     - not taken
     - +0.05 (flow, global route)
     - 0
     - 0 after the first pass (stalled at 88 shorts on one repeater cluster for three iterations)
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Lane, route ECO rounds ``final3`` to ``final5`` and sign-off
     - bcl_lane
     - Final (sign-off: electrical and clocks missed)
     - +0.228 (sign-off, slow)
     - not taken
     - +0.040 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 957.60 x 1,655.64
     - *bcl_lane route ECO, final rounds that keep the routing*
   * - Lane, route ECO rounds ``final6`` and ``final7`` (gaps opened by sliding cells), sign-off on d7ef4ed
     - bcl_lane
     - Final, SIGNOFF PASS
     - +0.190 (sign-off, slow)
     - not taken
     - +0.032 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 957.60 x 1,655.64
     - *bcl_lane route ECO, final rounds that keep the routing*
   * - Lane, R10 trial 1: port-register leaf buffers fed from their branch (scratch variant of the d7ef4ed lane, study)
     - bcl_lane
     - ECO round routed; rejected (flat spread 0.740 ns at slow)
     - +0.196 (flow, slow)
     - not taken
     - -0.341 (flow, fast)
     - not taken
     - not taken
     - 957.60 x 1,655.64
     - *bcl_lane port registers and R10, a study on the signed-off lane*
   * - Lane, R10 trial 2: the same fed from the nearest net of the domain (study)
     - bcl_lane
     - Cut off in detailed routing by the machine's shutdown
     - not measured
     - not taken
     - not measured
     - not taken
     - not taken
     - 957.60 x 1,655.64
     - *bcl_lane port registers and R10, a study on the signed-off lane*
   * - Lane, R10 trial 3a: port registers moved after the tree, window 0.08 ns, 10 tries (study, placed lane of 38f922c)
     - bcl_lane
     - Global route; spread 0.241 / 0.178 ns at global route, slow / fast
     - +0.05 (after the tree, flow)
     - not taken
     - +0.05 (after the tree, flow)
     - 0, 2,174,860 um
     - not routed
     - 957.60 x 1,655.64
     - *bcl_lane port registers and R10, a study on the signed-off lane*
   * - Lane, R10 trial 3b: port registers moved after the tree, a with dummy loads taken with their leaf (study, placed lane of 38f922c)
     - bcl_lane
     - Global route; spread 0.372 / 0.167 ns at global route, slow / fast
     - +0.05 (after the tree, flow)
     - not taken
     - +0.05 (after the tree, flow)
     - 0, 2,171,397 um
     - not routed
     - 957.60 x 1,655.64
     - *bcl_lane port registers and R10, a study on the signed-off lane*
   * - Lane, R10 trial 3c: port registers moved after the tree, window 0.06 ns, 20 tries (committed in 89bff45, placed lane of 38f922c)
     - bcl_lane
     - Global route; spread 0.281 / 0.177 ns at global route, slow / fast
     - +0.05 (after the tree, flow)
     - not taken
     - +0.05 (after the tree, flow)
     - 0, 2,169,403 um
     - not routed
     - 957.60 x 1,655.64
     - *bcl_lane port registers and R10, a study on the signed-off lane*
   * - Lane, R10 trial 3d: port registers moved after the tree, c with 800 um reach and a 0.05 ns window (study, placed lane of 38f922c)
     - bcl_lane
     - Global route; spread 0.338 / 0.159 ns at global route, slow / fast
     - +0.05 (after the tree, flow)
     - not taken
     - +0.05 (after the tree, flow)
     - 0, 2,172,405 um
     - not routed
     - 957.60 x 1,655.64
     - *bcl_lane port registers and R10, a study on the signed-off lane*
   * - Top, repeaters spread after global route (variant ``t9``, study)
     - kinnow_bcl
     - Global route
     - -0.517 (sign-off's SDC, global route)
     - -9.116
     - +0.010
     - 0
     - not run
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Top, full present flow, detailed route again
     - kinnow_bcl
     - Detailed route, stopped (second pass after antenna repair)
     - -0.019 (sign-off's SDC, global route)
     - -0.019
     - +0.006 at slow, -0.044 at fast (sign-off's SDC, global route)
     - 0
     - 33, unchanged through a 66-minute iteration
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Lane kit-update ECO on the signed-off lane (three rounds), sign-off on 770daab
     - bcl_lane
     - Final, SIGNOFF OPEN (electrical, one SRAM read output)
     - +0.063 (sign-off, slow, updated rules)
     - not taken
     - +0.040 (sign-off, fast, updated rules)
     - 0
     - 0 (sign-off)
     - 957.60 x 1,655.64
     - *bcl_lane late kit update by ECO*
   * - Top, each lane with its own port registers (variant ``t10``)
     - kinnow_bcl
     - Detailed route: first pass 0 violations in 42 minutes; second pass (after 107 diodes) not ended
     - +0.097 (sign-off's SDC, global route)
     - 0
     - +0.120 at slow, +0.014 at fast (sign-off's SDC, global route)
     - 0
     - not ended
     - 3,908.64 x 1,954.26
     - *kinnow_bcl closure at placement, clock tree and global route*
   * - Lane kit-update ECO, round 3 again with a buffer at one SRAM read output, sign-off on 33a81f4
     - bcl_lane
     - Final, SIGNOFF PASS (30 checks)
     - +0.053 (sign-off, slow, updated rules)
     - not taken
     - +0.040 (sign-off, worst of three corners, updated rules)
     - 0
     - 0 (sign-off)
     - 957.60 x 1,655.64
     - *bcl_lane late kit update by ECO*
   * - Top, antenna repair with a margin before detailed routing (``t11``, renamed ``base``), sign-off on eb0d57f
     - kinnow_bcl
     - Final, SIGNOFF FAIL (26 passed; slack, electrical, clocks, lane LEF)
     - -0.196 (sign-off, slow)
     - -0.300 (sign-off)
     - +0.006 (sign-off, worst of three corners)
     - 0
     - 0 after three passes, 1 h 18 min on eight threads; sign-off drc 0
     - 3,931.20 x 1,965.60
     - *kinnow_bcl detailed route, sign-off and route ECO*
   * - Top route ECO, three rounds on the routed top, sign-off on 4d8f63e
     - kinnow_bcl
     - Final, SIGNOFF PASS (30 checks)
     - +0.144 (sign-off, slow)
     - 0
     - +0.073 (sign-off, worst of three corners)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *kinnow_bcl detailed route, sign-off and route ECO*
   * - Top kit-update ECO (three rounds) on the top of 4d8f63e
     - kinnow_bcl
     - Final; ECO sign-off not run in full
     - +0.055 (ECO extraction, slow, updated rules)
     - 0
     - +0.079 (ECO extraction, flow corners)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *kinnow_bcl late kit update by ECO*

   * - Run 4, lane: port registers moved after the tree, route ECO rounds ``clock`` to ``final7`` (``final6`` moves ``u_input.port_q[14]``), sign-off on the sources of a43cc85
     - bcl_lane
     - Final, SIGNOFF PASS (29 checks)
     - +0.121 (sign-off, slow)
     - 0
     - +0.050 (sign-off, worst of three corners)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *Rebuild from committed files (make -j2 signoff)*
   * - Run 4, top: keep-out under the edge pins (a92e52b), routed on the lane's views after the tree, route ECO, sign-off on the sources of a43cc85
     - kinnow_bcl
     - Final, SIGNOFF FAIL (routing: two Metal3 shorts at ``u_lane3``; drc stopped, 26 other checks passed)
     - slack check passed (39 items)
     - 0
     - slack check passed
     - 0
     - 0 (router); 2 in sign-off's routing check
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)*
   * - Run 4, lane kit-update ECO (a43cc85)
     - bcl_lane
     - Stopped in round 3's repair (470 hold buffers)
     - -1.383 (ECO extraction after round 2, updated rules)
     - not measured
     - -0.027 (same)
     - 0
     - 0 after rounds 1 and 2
     - 957.60 x 1,655.64
     - *bcl_lane late kit update by ECO*
   * - Run 5, lane kit-update ECO: a driver near a limit with no free place beside it gets buffers at its far loads (b51dea6)
     - bcl_lane
     - ECO, SIGNOFF PASS (30 checks)
     - +0.043 (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *bcl_lane late kit update by ECO*
   * - Run 5, ``make -j2 signoff`` on the sources of b51dea6: lane, top and both kit-update ECOs
     - both
     - Lane, top, lane ECO and top ECO SIGNOFF PASS (29, 30, 30, 31 checks); flat timing fails R10 (0.316 to 0.625 ns at slow)
     - top +0.109, top ECO +0.133 (sign-off, slow)
     - 0
     - top +0.040, top ECO +0.052 (sign-off, fast)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)* and *kinnow_bcl late kit update by ECO*
   * - Top route ECO round 4, boundary clock window (e36cb9d), on run 5's top
     - kinnow_bcl
     - Routed; flat timing in the ECO's extraction: R10 spread 0.216 to 0.288 ns at slow
     - +0.106 (ECO extraction, slow)
     - 0
     - +0.082 (same)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *kinnow_bcl boundary clock window (R10) in the route ECO*
   * - Run 6, ``make signoff`` on the sources of e36cb9d: route ECO rounds 4 and 5 at the top (boundary clock window), both levels and both kit-update ECOs
     - both
     - Lane, top, lane ECO and top ECO sign-off, flat timing (R10 0.218 to 0.290 ns at slow) and every project check: see *Rebuild from committed files (make -j2 signoff)*
     - top +0.106 (sign-off, slow)
     - 0
     - top +0.040 (sign-off, fast)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)* and *kinnow_bcl boundary clock window (R10) in the route ECO*
   * - Run 8, ``make signoff`` on the sources of 5818bc8 (the ingest's enable repair): both levels and both kit-update ECOs, project checks on both variants
     - both
     - Lane, lane ECO SIGNOFF PASS as run 7; top ECO sign-off failed functional setup at slow (stopped): see *Rebuild from committed files (make -j2 signoff)*
     - top +0.208, top ECO -0.050 (sign-off, slow)
     - 0
     - top +0.070 (sign-off, fast)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)* and *kinnow_bcl late kit update by ECO*
   * - Run 9, top kit-update ECO with a setup margin of 0.1 ns (a884f02)
     - kinnow_bcl
     - Stopped in round 3: rounds 1 and 2 estimated +0.109 and +0.108 ns and read -0.058 and -0.051 ns routed
     - -0.051 (ECO extraction, slow)
     - 0
     - +0.082 (same)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *kinnow_bcl late kit update by ECO*
   * - Run 10, ``make signoff`` on the sources of 4da3ce3: the top kit-update ECO upsizes slow edges before its repair
     - both
     - Lane, top, lane ECO and top ECO SIGNOFF PASS (29, 30, 30, 31 checks); flat timing passes on the closed design (R10 0.194 to 0.268 ns at slow) and fails R10 on the ECO (0.317 to 0.329 ns at slow on three lanes)
     - top +0.208, top ECO +0.220 (sign-off, slow)
     - 0
     - top +0.070, top ECO +0.081 (sign-off, fast)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)* and *kinnow_bcl late kit update by ECO*
   * - Run 11, Release 1.1, ``make signoff`` on the sources of 457b622: stronger delay buffers at three lane clock pins in the top's kit ECO
     - both
     - Lane, top, lane ECO and top ECO SIGNOFF PASS (29, 30, 30, 31 checks); flat timing passes on both variants (R10 at most 0.268 ns closed, 0.279 ns ECO, at slow)
     - top +0.208, top ECO +0.212 (sign-off, slow)
     - 0
     - top +0.070, top ECO +0.082 (sign-off, fast)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)* and *kinnow_bcl late kit update by ECO*
   * - Run 12, from an empty build folder on the sources of 6122d2a: antenna diodes at the top's SRAM pins
     - kinnow_bcl
     - SIGNOFF PASS (30 checks); the antenna check on the final GDS, lanes included, finds no SRAM pin and two ``u_adapt`` nets at 200.01 and 200.27, on the closed design and on the kit-update ECO
     - +0.169 (sign-off, slow)
     - 0
     - +0.080 (sign-off, fast)
     - 0
     - 0
     - 3,931.20 x 1,965.60
     - *Rebuild from committed files (make -j2 signoff)*, section Run 12
   * - Run 12, the lane
     - bcl_lane
     - SIGNOFF PASS (29 checks), route ECO rounds ``clock`` to ``final7`` as in run 4; kit-update ECO passed
     - +0.121 (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0 after its tree
     - 0
     - 957.60 x 1,655.64
     - *Rebuild from committed files (make -j2 signoff)*, section Run 12
   * - Study: lane chains by clock gate, nearest-neighbour order with a 40 um penalty on a gate change (patch, not in the release flow)
     - bcl_lane
     - Signed off apart from ``record`` (29 checks pass; setup +0.584 ns, hold +0.051 ns); 1,593 hold buffers against 4,463
     - +0.584 (sign-off, slow)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *bcl_lane scan chain order and shared tie cells, a study*
   * - Study: the same with tie cells shared within 20 um (patch, not in the release flow)
     - bcl_lane
     - Route ECO stopped in round ``final5`` (RSZ-0074); finished from ``final4``: sign-off fails electrical on one clock buffer's fanout (9 of 8) and record, 28 checks pass; 1,443 tie cells against 5,617
     - +0.336 (sign-off, slow)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 957.60 x 1,655.64
     - *bcl_lane scan chain order and shared tie cells, a study*
   * - Study: the top with both changes, to its tree
     - kinnow_bcl
     - Tree: 1,314 hold buffers against 2,896, 710 tie cells against 3,082
     - -1.12 (estimated)
     - not read
     - +0.06 (repaired)
     - not run
     - not run
     - 3,931.20 x 1,965.60
     - *bcl_lane scan chain order and shared tie cells, a study*

Cell area at placement: lane 522,172 um2 in 943,125 um2 of free area (55.4%), top 30,811 cells in 61.8% of the strip's rows.
