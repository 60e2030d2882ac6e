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
Its route reached 0 violations in the first pass after about 40 minutes, then 24 nets needed 51 antenna diodes, and the second pass was at 59 violations in its 7th iteration, over an hour into the round, when the run was stopped.
So far the gaps cost more routing time than they did in the recorded rounds (``final6``, 318 nets, 35 minutes); whether the rounds ``final3`` to ``final7`` converge to a lane that passes sign-off is not known.
Nothing after the lane's route ECO (the lane's sign-off, both kit-update ECOs, the top's route ECO, the four sign-off runs and the checks that read them) has run on the rebuilt lane.
