bcl_lane route ECO, final rounds that keep the routing
======================================================

The recorded lane sign-off of the two-round route ECO (*bcl_lane clock tree, route and route ECO run*) missed on four classes: setup -0.127 ns at slow on four ``u_prepare`` endpoints, hold -0.057 ns at fast on seven scan hops, clock-pin slew up to 263 ps at typical on 14 pins, and slew up to 1.27 ns on the SRAM read and write enables with capacitance up to 409 fF on the bank bus's write-data registers.
Each earlier round routed the whole lane again, which moved the tree's wires by about 0.1 ns, so every round left new misses behind.
This record covers the rounds ``final`` to ``final5`` that now follow the rounds ``clock`` and ``timing`` in ``make lane-eco`` (``LANE_ECO_ROUNDS``): each repairs on the extracted lane and routes only the nets that it touched.
All figures are the flow's own (``FLW-0970``, slow and fast corners, extracted with the platform's rules at 1.12 and 0.88 times nominal capacitance, functional SDC with ``scan_en`` and ``test_mode`` free) unless the line says sign-off.

Routing that keeps wires
------------------------

The first attempt recorded in *bcl_lane clock tree, route and route ECO run* failed because the router read 1,578 untouched nets back with diagonal segments (DRT-1010).
The cause: ``extract_parasitics`` rewrites the wire encoding of every routed net in the session that runs it.
On ``5_2_eco_timing.odb``, extraction alone changed the decoded wire of all 35,312 routed nets.
A repair session that extracted and then wrote its database handed those rewritten wires to the router, and the first ``final`` trial stopped on 16 of them::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(326.28, 1460.47) end=(326.4, 1459.5), layer Metal2 on net u_bank_bus.g_bank\[3\].data_q\[21\]

Without extraction in the session, 117 nets released on the routed lane were routed again in 195 s on eight threads, with no violation and no DRT-1010.
So the final rounds never extract in a session that writes a database.
The repair session reads the SPEF that the previous routing session wrote after its database (``route_eco::read_extracted``), and the routing session routes only the released nets.

What the repair does
--------------------

- ``repair_design`` does not see the extracted wires on a routed database (EST-0027), so the shared SRAM read enable, an ``inv_2`` into 300 fF, kept 1.27 ns of slew through every earlier round.
  ``route_eco::electrical_fix`` reads the timer's slew and capacitance report at slow and at fast and fixes each pin over 90% of its limit at its driver.
  A buffer or inverter becomes the drive-16 cell of its kind, and any other driver gets a ``buf_8`` beside it; SRAM outputs are left alone.
- ``route_eco::upsize_slow_stages`` moves cells with an edge over 0.5 ns on the worst setup paths up one drive strength.
  An ``xor2`` or ``xnor2`` gets a ``buf_4`` after it, because those come in drive 1 only.
  This closed the ``u_prepare`` photon count (``_18004_``, an ``xor2_1`` into 80 fF with a 0.82 ns edge, where ``repair_timing`` had stopped with RSZ-0075).
- ``route_eco::strengthen_clock_drivers`` gives every clock net with a register clock pin over 170 ps at slow a ``buf_16`` driver.
  The first final round also moves far sinks of such nets to ``buf_8`` leaves by groups within 80 um of each other (``group_clock_leaves``).
  A single buffer at the centroid of all far sinks had sat between groups 500 um apart.
- Leaf buffers are added in the first final round only.
  Each one delays its sinks' clock by about 0.25 ns once routed, which the round that adds it cannot see.
  When every round added them, a scan hop behind a new buffer lost 0.19 ns of hold and the rounds oscillated (setup -0.28 ns, hold -0.36 ns after the second round).
- New and resized cells are set at the nearest free place before legalisation (``route_eco::free_spot``), because every other cell is locked.
  A resized ``inv_2`` grown to ``inv_16`` in the full band between banks 0 and 1 had gone 290 um south.
  Legalisation still moved one cell 326 um in the first final round, and the read enable's driver chain sits south of bank 0 since then.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets rerouted
     - Setup after route (ns)
     - Hold after route (ns)
     - Router
   * - before (``timing``)
     -
     -
     -
     - -0.368 (scan enables); -0.127 functional
     - -0.057
     - 0 violations
   * - final
     - 192
     - 12
     - 398
     - +0.121
     - -0.171
     - 0 violations, 0 antenna
   * - final2
     - 83
     - 2
     - 162
     - -0.279 (a scan enable, timed only in shift)
     - +0.041
     - 0, 0
   * - final3
     - 9
     - 5
     - 25
     - +0.102
     - +0.048
     - 0, 0
   * - final4
     - 7
     - 2
     - 16
     - +0.103
     - +0.051
     - 0, 0
   * - final5
     - 2
     - 2
     - 6
     - +0.103
     - +0.051
     - 0, 0

Each final round took 5 to 8 minutes on eight threads, against about 25 for a round that routes the whole lane.

Rebuild with the enable fix
---------------------------

The lane was rebuilt from synthesis on the frozen RTL with two changes to the route ECO.
The capacitance scale of each corner is now applied to the extracted values: ``adjust_rc`` scales those, not the last adjusted ones, so the fast corner had 0.79 of nominal instead of 0.88 in every earlier ECO round.
And a drive-16 driver whose loads lie over 100 um away gets one ``buf_8`` among each group of them (loads within 150 um of each other, by pin position), so that the long wire ends at one input; any other driver still gets one buffer beside it.
A first try that buffered among far loads for every driver left the long wire on the flop (3.0 ns of slew at the new buffer's input in the next round), so the rounds from ``final`` on were run again.

The rebuild placed and routed like the recorded run: global route after the tree 0 overflow with 2,169,691 um of wire (2,176,797 before), 2,196 hold buffers after the tree, and 0 router violations after 1,156 s of detailed routing with 13 antenna diodes.
Figures below are the flow's own, as in the table above.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets changed
     - Setup after route (ns)
     - Hold after route (ns)
   * - clock
     - 39
     - 0
     - 88
     - -0.205
     - -0.277
   * - timing
     - 1,921
     - 15
     - 3,208
     - -0.393
     - -0.002
   * - final
     - 155
     - 12
     - 315
     - +0.185
     - -0.067
   * - final2
     - 111
     - 1
     - 217
     - +0.158
     - -0.010

In ``final2`` the read enable of banks 0 and 1 (``_35231_``, an ``inv_16``) was at 0.77 ns at slow in the extraction after ``final``, and got a ``buf_8`` in band A for banks 0 and 1 and one in band B for banks 2 and 3.
``5_2_eco_final2.odb`` was then timed with the slow SPEF of its routing session (flow SDC, slow corner only, in a session of its own): the read enables of banks 0 and 1 were at 0.42 ns (1.07 ns in the recorded sign-off), the write enables at 0.56 to 0.59 ns, and bank 0's memory enable at 2.09 ns.
That last one was the round's own hold buffer on ``g_bank[0].enable_q``: legalisation had put it 190 um south of the flop, below bank 0, so the flop's net ran round the SRAM.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets changed
     - Setup after route (ns)
     - Hold after route (ns)
   * - final3
     - 143
     - 1
     - 281
     - -0.612
     - +0.048
   * - final4
     - 9
     - 3
     - 23
     - +0.092
     - +0.043
   * - final5
     - 15
     - 1
     - 31
     - +0.096
     - +0.050

``final3`` added 132 hold buffers. Its routed nets left two ``buf_2`` stages (``place11097``, ``fanout15820``) with edges of 0.41 and 0.47 ns on the -0.612 ns path, and ``final4`` sized both up.
The rounds took 8 to 25 minutes each.

Sign-off after ``final5``
-------------------------

The lane was finished and signed off after ``final5`` (``make lane-abstract``, then ``signoff run signoff/bcl_lane.toml --record``).
Slack passed at every corner and mode, and so did drc, lvs, antenna, routing, ir and the rest, except two items:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off after ``final5``
   * - electrical
     - slew at fast 0.390 ns on ``A_WEN`` of banks 0 and 1 (limit 0.38 ns); slow and typical pass
   * - clocks
     - leaf slew 170 ps at typical on 3 of 4,739 pins (limit 150 ps), worst ``u_bank_bus.capture_q[191]``

Both have one cause.
The band between banks 0 and 1 is 97% full around the enable pins (4 to 6 free sites within 30 um of ``g_bank[0].enable_q`` on each row), so a new ``buf_8`` (13 sites) found no gap within the ECO's 40 um search.
Legalisation then placed it in the nearest gap of its own choosing, which lay south of bank 0:

.. list-table::
   :header-rows: 1

   * - New cell (round)
     - Meant for
     - Placed at (um)
   * - ``drive_015576``, ``buf_16``
     - ``A_WEN`` of banks 0 and 1 (pins at y = 897 and 988)
     - (450, 640)
   * - ``drive_015962``, ``buf_8``
     - beside ``g_bank[0].enable_q`` at (444, 915)
     - (448, 618)
   * - ``clock_group_615550``, ``buf_8``
     - leaf of ``u_pulse.write_word[15]`` at (427, 958)
     - (353, 690)

The leaf of ``capture_q[191]`` is a tree buffer in the band at (767, 954) driving a sink at (887, 1363), past bank 1.
Each of these nets runs round an SRAM.

The ECO's placement of new cells now does two more things (``route_eco::free_spot``, ``open_gap``).
It skips any gap whose box with the target touches an SRAM, and widens its search to 80 and 160 um.
And, in the lane's route ECO only, when no gap lies within 40 um it opens one by sliding the cells of one of the nearest rows apart, none past a tap, an SRAM or the row's end, within 30, 60 or 120 um of the target.
Unlocking the neighbours and letting legalisation do this instead was tried in a scratch session: the new ``buf_8`` stayed beside ``enable_q``, but seven neighbours moved by up to 81 um.
On ``5_2_eco_final5.odb`` the new step placed four test buffers at their targets, with 17 to 39 cells slid by 46 to 102 um in all, and legalisation moved none of them.

Two rounds were added: ``final6`` puts new leaf buffers beside slow leaves (as ``final`` does) and repairs as before, and ``final7`` repairs the hold that the new leaf buffers cost.
In ``final6`` the ECO made 14 leaf groups, among them one beside ``capture_q[191]`` at (884, 1365); a ``buf_8`` for the write enables at (454, 937), between the two banks' pins; and one beside ``enable_q`` at (437, 907).
Gaps were opened 9 times, with 2 to 39 cells slid by 2 to 91 um in all.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets changed
     - Setup after route (ns)
     - Hold after route (ns)
   * - final6
     - 22
     - 1
     - 318
     - +0.089
     - -0.082
   * - final7
     - 85
     - 0
     - 311
     - +0.084
     - +0.045

``final6``'s detailed route took 35 minutes: it kept 32 violations (17 shorts on Metal5) through three guide iterations, one of them 12 minutes long, and reached 0 in the stubborn-tile passes.
``final7`` added 19 hold buffers among its new cells and opened 8 gaps (3 to 13 cells slid, 6 to 14 um in all).

Sign-off after ``final7`` (``signoff run signoff/bcl_lane.toml --record``, commit d7ef4ed): SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func (ns)
     - Hold, func (ns)
     - Setup, shift (ns)
   * - slow
     - +0.190
     - +0.121
     - +25.04
   * - typical
     - +1.745
     - +0.093
     - +26.55
   * - fast
     - +2.562
     - +0.032
     - +27.37

Electrical passes at every corner (19 of 19 items), and clocks pass (leaf slew and port-register spread).

Not checked or still open
-------------------------

- Cells are slid only in the lane's route ECO. The kit-update ECO moves no cell but new and resized ones, so where no gap lies within 160 um of a new cell's target, legalisation can still put it across an SRAM from there.
- Each gap opened releases the wires of the slid cells' nets, so a round that opens many gaps routes more nets again (318 nets in ``final6``).
