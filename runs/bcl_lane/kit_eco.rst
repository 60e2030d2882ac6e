bcl_lane late kit update by ECO
===============================

The kit update bans every delay cell, every drive-1 buffer and inverter and the scan flop with asynchronous set and reset, and raises wire capacitance by 10% on Metal1 to Metal5.
``make lane-kit-eco`` applies it to the closed lane (``base/6_final.odb`` of commit cdfa227) in the flow variant ``eco``.

Update files
------------

``make kit-update-files`` writes them into ``build/kit_update``:

- The banned list is read from the flow's Liberty at all three corners: ``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_sdfbbp_1``.
  The closed lane holds none of them, because the flow has kept them out since the first synthesis.
- The extraction rules get 1.10 times every coupling and fringe capacitance on rule levels 1 to 5 (780 rows), and the layer RC gets the same on Metal2 to Metal5 of the fitted figures (``flow/common/layer_rc.tcl``).

ECO
---

An extraction session reads the closed lane with the updated rules.
Then three rounds of a repair session and a routing session follow, each as in the lane's final route ECO rounds (*bcl_lane route ECO, final rounds that keep the routing*): banned cells swapped in place, clock drivers strengthened, far clock leaves grouped in the first round only, slew and capacitance fixed at their drivers, slow stages upsized, setup and hold repaired with the ban as dont-use.
Only new and resized cells move, and only the nets that a round touched are routed again.
The last round places the fill cells, and the flow's final report and GDS follow.

The 10% more capacitance cost the closed lane about 0.14 ns of setup in the flow's view (+0.103 ns after the closing rounds, -0.035 ns with the updated rules).

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets rerouted
     - Setup after route (ns)
     - Hold after route (ns)
   * - closed lane, updated rules
     -
     -
     -
     - -0.035
     - +0.034
   * - 1
     - 108
     - 9
     - 218
     - +0.080
     - -0.405
   * - 2
     - 86
     - 2
     - 160
     - +0.081
     - -0.033
   * - 3
     - 24
     - 2
     - 52
     - -0.410 (scan enable, timed only in shift)
     - -0.012

The flow's figures time ``scan_en`` free, so their setup includes the scan enables into the clock gates, which the functional mode holds at 0.
Legalisation still moved one cell over 300 um in each round.

Own checks
----------

``make lane-eco-check`` against the closed lane::

    PASS banned instances: 0 (6 masters banned)
    PASS standard cells in place: 36280 of 36286 (99.98%, at least 95%); 3 resized in place, 6 moved, 0 removed, 248 added
    PASS macros unchanged: 4 in the closed database
    PASS pins unchanged: 216
    PASS outline unchanged

``make eco-check-fails`` passes the closed lane against itself, and each of the five targets fails on a copy with one ``buf_2`` swapped to ``buf_1``, 2,243 cells moved by 1 um, one SRAM moved, one pin moved and the die 1 um wider.

Sign-off
--------

``signoff run signoff/bcl_lane_eco.toml -j 8 --out build/signoff/bcl_lane_eco`` on the ECO lane, with the updated rules at every corner:

- Setup passes at every corner and mode; frozen (ports, logic, pins, pin order, outline), equiv, rtl, gatesim, routing, antenna, ir and lvs pass.
- Hold -0.017 ns at fast on one scan hop (``u_prepare.context_q[0]`` to ``u_ring.entry_context_q[1]/SCD``).
- Leaf clock slew 360 ps at typical on 3 pins (``u_pulse.waiting_q[8]``): the first round's leaf buffers were placed over 300 um from their sinks by legalisation.
- SRAM enable slew 1.39 ns at slow (0.595 limit), the closed lane's open electrical miss with 10% more capacitance.

Each miss is a pending row of ``bcl_lane_eco``; the recorded run (``--record``) is SIGNOFF OPEN with 27 checks passed, drc among them, and setup +0.068 ns at slow.
The top's ECO was not run, since the top was not closed again on the present RTL.

On the signed-off lane
----------------------

``make lane-kit-eco`` was run again on the lane that passed sign-off (``base/6_final.odb`` of commit d7ef4ed).
On that lane the 10% more capacitance cost 0.24 ns of setup in the flow's view (+0.084 ns after route ECO round ``final7``, -0.158 ns with the updated rules), against 0.14 ns on the cdfa227 lane.
The ECO's placement of new cells now skips gaps across an SRAM from their target and searches up to 160 um; it slides no cell, unlike the lane's route ECO.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets rerouted
     - Setup after route (ns)
     - Hold after route (ns)
   * - closed lane, updated rules
     -
     -
     -
     - -0.158
     - +0.026
   * - 1
     - 69
     - 9
     - 158
     - +0.019
     - +0.022
   * - 2
     - 15
     - 3
     - 38
     - +0.045
     - +0.049
   * - 3
     - 8
     - 0
     - 16
     - +0.063
     - +0.051

The first try of round 2 stalled in detailed routing: the route of its 38 nets reached 0 violations, then antenna repair with five diode passes (the tool warns, GRT-0121, that one pass should be made on a detailed route) left 4,529 violations, and the router stayed at 75 for 55 minutes.
It was stopped, the ECO's antenna step now makes one pass before each detailed route, and rounds 2 and 3 were run again from round 1's database; round 1 itself was routed with the five passes.
In the new round 2 the route after 5 diodes began at 784 violations and reached 0 in 5 minutes.

``make lane-eco-check`` against the signed-off lane::

    PASS banned instances: 0 (6 masters banned)
    PASS standard cells in place: 36662 of 36672 (99.97%, at least 95%); 2 resized in place, 10 moved, 0 removed, 108 added
    PASS macros unchanged: 4 in the closed database
    PASS pins unchanged: 216
    PASS outline unchanged

A first sign-off of the quick items (``--only frozen,electrical,slack,clocks,routing,antenna,parasitics,corners``) passed slack (setup +0.063 ns, hold +0.040 ns), clocks, frozen, routing and antenna.
Electrical had one pin over: ``A_DOUT[3]`` of bank 1 drives 68.06 fF at slow (limit 64 fF).
Its capture register ``u_bank_bus.capture_q[67]`` sits in the side channel at (66, 1045) um, 123 um from the pin at (131, 988) um, because the band between banks 0 and 1 is full; the ECO buffers no SRAM read output, so that the read path keeps its register at the pins.
This is the pending row of ``bcl_lane_eco``; the rows for hold and leaf slew were removed.

The recorded sign-off (``signoff run signoff/bcl_lane_eco.toml --record``, commit 770daab) is SIGNOFF OPEN with 29 checks passed, drc (1,988 s), lvs, ir and frozen among them, and electrical open on that one pin.


SRAM read output buffered
-------------------------

The kit ECO now gives an SRAM read output over 90% of its capacitance limit one ``buf_8`` for all its loads, placed at the nearest free place to the pin (``electrical_fix`` in ``flow/common/eco.tcl``, enabled only in the kit ECO; the lane's route ECO still leaves SRAM outputs alone).
The read path into ``capture_q[67]`` had 2.12 ns of setup at slow in the 770daab sign-off, so the buffer's delay costs nothing there.
``make lane-kit-eco`` kept rounds 1 and 2 and ran round 3 again (29 minutes):

- Round 3 added 9 cells on 18 nets; the buffer ``drive_0`` stands at (19.7, 982.8) um. The band beside the pin is full, so it went to the side channel, 111 um from the pin and nearer the register; the ECO moves no existing cell to make room.
- The flow's extracted figures after the round: setup +0.053 ns, hold +0.049 ns.
- ``make lane-eco-check``: 36,662 of 36,672 cells in place (99.97%), 2 resized in place, 10 moved, 109 added; SRAMs, 216 pins and the outline unchanged.

In the sign-off below, the SRAM outputs' worst capacitance at slow is 54.11 fF (bank 0, ``A_DOUT[1]``, 64 fF limit), and the worst setup is +0.053 ns at slow (``u_prepare.held_counts_q[8]`` to ``photons_q[8]``).

The recorded sign-off (``signoff run signoff/bcl_lane_eco.toml --record -j 4 --out build/signoff/bcl_lane_eco``, commit 33a81f4, which drops the pending row) is SIGNOFF PASS with 30 checks, electrical 19 of 19 and drc (2,665 s) among them; setup +0.053 ns at slow, hold +0.040 ns; 45 minutes in all.
The first run of the same items, with the row still in place, failed electrical only because nothing failed under it.


On run 4's lane
---------------

``make lane-kit-eco`` on the lane of run 4 (rebuilt by commit a43cc85, *Rebuild from committed files (make -j2 signoff)*), ECO extraction with the updated rules, slow / fast worst slack:

.. list-table::
   :header-rows: 1

   * - Round (commit a43cc85)
     - Repair
     - After the round's route (ns)
   * - closed lane
     -
     - -0.213 / +0.029
   * - 1
     - 99 cells added, 7 resized; 66 hold endpoints, 73 hold buffers
     - +0.006 / -0.447
   * - 2
     - 139 added, 5 resized; 73 hold endpoints, 136 hold buffers
     - -1.383 / -0.027
   * - 3
     - 470 hold buffers for 403 endpoints; stopped in legalisation
     -

Round 1 put two leaf buffers, ``clock_group_1`` and ``clock_group_2`` (groups of two sinks of ``u_pulse.u_waiting_gate``'s gated clock, in the band between banks 0 and 1 at y = 928 and 947 um), at their groups' centres: the band is 97% full and the ECO, which then slid no cell, found no free place within 160 um on that side of the SRAMs.
Legalisation took them 236 and 299 um away, below bank 0 (y = 650 and 696 um), and five buffers of the electrical repair (``drive_0``, ``drive_1``, ``drive_8`` to ``drive_10``) went the same way, 219 to 325 um.
Their sinks' clock came through wires round the SRAM (299 ps of slew at slow at ``u_pulse.waiting_q[6]``), and round 2's worst path ended at that register (-1.383 ns).
The ECO repair sessions now report every new cell that legalisation moved over 20 um (FLW-0996).

Changes, each kept only for the kit ECO (the lane's route ECO keeps its settings, so that its rounds are rebuilt as they ran):

- commit 5190bc8: new cells may slide their neighbours along the row to find room, as in the route ECO (slides of 30, 60 and 120 um). The two leaf buffers still found none and were moved as before; the run was stopped in round 1.
- commit 5c3f446: slides up to 240 um, and a leaf group with no free place stays on its leaf (its driver is upsized by the step before).
- commit 1dfaa56: a driver within its limit (the repair acts from 90% of it) gets no buffer when no free place is found; a driver over its limit still gets one.

Round 1 on 1dfaa56: both leaf groups and five drivers within their limits (two ``a21oi_2`` at 2.45 and 2.32 ns of slew against 2.51, three ``request_data_q`` registers at 0.28 ns against 0.30) were left; 92 cells added, 7 resized, 7 of them hold buffers moved 25 to 188 um in legalisation; worst slack before routing +0.051 / +0.050 ns (changed nets estimated).

Its route began at 4,687 violations (the slid cells' nets routed again), reached 76 in the fourth iteration, and then stayed in one tile of the fifth for over 40 minutes on one or two threads; it was stopped.
Commit e2e9455 takes the slides out of the kit ECO again and keeps the rest: leaf groups and drivers within their limits that find no free place are left out, so no clock or drive buffer is legalised across an SRAM.
The ECO runs again from round 1 on that commit.

Round 1 on e2e9455: the same two leaf groups and five drivers left out; 92 cells added and 7 resized, 190 nets changed; 8 of the 92 new cells moved over 20 um in legalisation, all hold buffers, four of them 210 to 292 um across bank 0.
Its route began at 95 violations and ended at 0; after it, setup -0.014 ns and hold -0.047 ns (ECO extraction, updated rules).
Round 2: 82 cells added, 14 of them moved over 20 um in legalisation; after its route -0.005 / -0.034 ns.
Round 3: 7 cells added, none moved over 20 um; after its route +0.043 / +0.046 ns.
``make lane-eco-check``: no banned instance (6 masters banned); 36,624 of 36,632 cells in place (99.98%), 2 resized in place, 8 moved, 190 added; SRAMs, 216 pins and outline unchanged.

The recorded ECO sign-off (``signoff run signoff/bcl_lane_eco.toml --record -j 8``, commit e2e9455) is SIGNOFF FAIL with 29 checks passed and electrical failed on one pin: ``u_bank_bus.request_data_q[32]`` drives 302 fF at slow (300 fF limit), in both modes.
That is one of the three registers that the round 1 left unbuffered, since its slew (0.28 ns against 0.30) was within the limit and no free place was found; its capacitance was not judged.
Setup +0.043 ns at slow, +1.840 typical, +2.610 fast; hold +0.089 / +0.083 / +0.046 ns; clock slew 135.66 ps at typical, port skew 0.458 ns at slow; IR drop 0.200%; power 57.07 mW; drc (1,004 s), lvs and frozen pass.
Not done: a driver left unbuffered should be judged on capacitance too, and a register over its limit could take the stronger scan flop in place.


Drivers judged on slew and capacitance together
-----------------------------------------------

Commit b51dea6 changes the rule for a driver with no free place beside it.
Each driver now takes the worst share of any of its limits, slew and capacitance alike.
Below 95% of every limit it is left out, as before.
Above that, its loads over 100 um away get a ``buf_8`` among each group of them (150 um groups, FLW-1000), and the driver keeps its near loads.
The lane's route ECO does not use the rule, so the closed lane is unchanged.

``make lane-kit-eco`` from round 1 on b51dea6, run 5 (``make -j2 signoff``, *Rebuild from committed files (make -j2 signoff)*), 24 minutes; ECO extraction with the updated rules, slow / fast worst slack:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - New cells moved over 20 um
     - After the round's route (ns)
   * - closed lane
     -
     -
     - -0.213 / +0.029
   * - 1
     - 93 added, 7 resized, 192 nets; 73 hold buffers for 66 endpoints; ``_31416_`` (``a21oi_2``, 98% of its slew limit) buffered at its far loads
     - 8 of 93
     - +0.012 / -0.074
   * - 2
     - 67 added, 2 resized, 124 nets; 64 hold buffers for 32 endpoints; ``request_data_q[32]`` (100%) and ``request_data_q[22]`` (97%) buffered at their far loads
     - 13 of 67
     - -0.007 / +0.041
   * - 3
     - 19 added, 40 nets; 17 hold buffers for 13 endpoints
     - 1 of 19
     - +0.043 / +0.050

``make lane-eco-check``: no banned instance (6 masters banned); 36,625 of 36,632 cells in place (99.98%), 2 resized in place, 7 moved, 184 added; SRAMs, 216 pins and outline unchanged.

The recorded ECO sign-off of run 5 (``signoff run signoff/bcl_lane_eco.toml --record -j 8``, sources of b51dea6) is SIGNOFF PASS with 30 checks.
Setup +0.043 ns at slow, +1.839 typical, +2.610 fast; hold +0.088 / +0.083 / +0.050 ns; shift setup +25.210 ns at slow.
Electrical passes at every corner: the worst capacitance share is bank 0's ``A_DOUT[1]``, 51.06 fF against 64 at slow, and the worst slew share bank 1's ``A_DIN[6]``, 0.545 ns against 0.595.
Clock slew 142.57 ps at typical; port skew 0.460 ns at slow; IR drop 0.199%; power 57.06 mW; drc (956 s), lvs and frozen pass.
The sign-off counts 179 cells added, 9 resized, 7 moved and 474 nets routed again against the closed lane.

Weaknesses seen in these rounds:

- Round 3 gave ``request_data_q[22]`` two more buffers, each beside one of the two that round 2 had put at its far loads: the driver's long wires to those buffers are unchanged, so the two new ones do nothing.
- ``_31420_`` (``a21oi_2``, 2.32 ns of slew against 2.51, 92%) and ``request_data_q[25]`` (0.28 ns against 0.30) stay unbuffered, below 95%.
- Hold buffers are still legalised across bank 0 when the band is full (8, 13 and 1 of the rounds' new cells moved over 20 um).
