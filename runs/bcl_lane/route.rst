bcl_lane clock tree, route and route ECO run
============================================

The lane was taken from the placement recorded in *bcl_lane placement run* through the clock tree, global and detailed routing (``make lane-route``), the two rounds of the route ECO (``make lane-eco``), fill and the final report and GDS (``make lane-final``), on eight threads.
Timing here is the flow's: slow and fast corners, 5% derates, the functional SDC with ``scan_en`` and ``test_mode`` free, as the flow times them; extracted figures use the platform's RC rules (OpenRCX). Sign-off's own figures are in the sign-off section.

Clock tree
----------

- Tree: ``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100 um, clock nets at default width and spacing (``-apply_ndr none``), 39 clock gates.
- Insertion delay: 2.57 to 2.76 ns (mean of the SRAM input registers) at slow, 1.28 to 1.36 ns at fast (``lane_sram_clock.tsv`` of the tree stage).
- SRAM clocks (R14): each SRAM clock pin is taken off the tree before it is built and hung after it on a tap through a ``sg13g2_buf_4`` beside the pin, 1.06 to 1.11 ns ahead of the registers that drive its inputs at slow (0.45 to 0.51 ns at fast). Hold buffers on SRAM inputs: none (10 buffers there are repair_design's, from placement).
- Study: a lead of 0.55 ns left 1,135 hold buffers on the SRAM inputs, because the SRAM's data-in hold is 1.02 ns at slow and 0.40 ns at fast at the bank bus's slews (``flow/bcl_lane/sram_clock.tcl``).
- Hold repair after the tree: 2,196 ``sg13g2_buf_2`` and up, no delay cell and no drive-1 cell; most sit on scan shift hops (Q to SCD) between flops of different clock gates, whose branches the tree builder balances to within about 0.3 ns.
- After the tree's repair: setup +0.04 ns, hold +0.05 ns (placement parasitics).

Global route
------------

- Layer capacities of the lane (``flow/bcl_lane/layer_capacity.tcl``): Metal2 0.5, Metal3 0.4, Metal4 0, Metal5 0.15. The SRAMs block Metal2 to Metal4, so every net between band A and band B and every tree branch that reaches the bands runs upright in the two 84 um side channels.
- Overflow after the tree: 1,788 with the common capacities (Metal2 0.65, Metal3 0.5, Metal4 0.15), 1,301 with the clock nets at default rules, 111 with Metal2 0.5, Metal3 0.45, Metal4 0.05 (two nets straight over banks 1 and 2), and 0 with the capacities above (R11). Wire 2,176,797 um (``route_congestion.txt``, picture ``route_congestion.png``).
- Timing repair at global route is off (``SKIP_INCREMENTAL_REPAIR``): hold there missed on 1,101 endpoints (-0.25 ns at fast), and the repair's buffers overflowed the channels (GRT-0232).
- Antenna check after global route: 0 nets.

Detailed route
--------------

- Router: 0 violations after the second optimisation iteration, 0 antenna violations; 137 antenna diodes beside the input ports (``flow/bcl_lane/pre_global_route.tcl``).
- Extracted timing of the routed lane, before the ECO: setup +0.138 ns, hold -0.228 ns (581 endpoints at the ECO's margin of 0).

Route ECO
---------

``make lane-eco`` (``LANE_ECO_ROUNDS = clock timing``) runs two rounds on the routed database, each a repair session (``flow/bcl_lane/eco_repair.tcl``) and a routing session (``eco_route.tcl``). Each repair session extracts the lane with the platform's rules (via resistances set, capacitance 1.12 and 0.88 times nominal for slow and fast), legalises only the new and resized cells, and updates the global route; each routing session releases every signal wire and routes the whole lane again from the guides, then repairs antennas.

- Round ``clock`` (tree edits only, on the route of ``5_2_route_pre_eco.odb``, extracted setup +0.005 ns, hold -0.234 ns):

  - 7 buffers over fanout 8 split (two clock buffers of ``u_classify.last_clk`` with 16 loads, two of ``u_pulse`` with 23 and 24).
  - 9 clock gates whose port registers sat more than 0.40 ns past the mean register clock arrival (2.932 ns, slow, derated) moved up their chain of tree buffers towards 0.25 ns past it: the four configuration gates of ``u_config`` (0.39 to 0.45 ns past the target, moved 0.43 to 0.55 ns earlier), four ``u_classify`` gates and the bank-0 pin gate.
  - 32 clock leaves with clock-pin slew over 170 ps at slow split: the far sinks onto a ``sg13g2_buf_8`` at their centroid.
  - After its route: setup -0.114 ns, hold -0.305 ns (extracted), because the repair session times the new tree nets without wires.

- Round ``timing`` (repair only, on the routed and extracted tree, margins 0.05 ns): 684 hold buffers (drive 2 and up, no delay cell), 9 buffers and 12 resized cells from repair_design; before its route setup +0.102 ns, hold +0.050 ns; after it setup -0.127 ns and hold -0.057 ns in the functional mode (the flow's own figure, -0.368 ns, includes ``scan_en``'s tree, which the functional mode holds at 0).
- Router: 0 violations after each round; antenna repair 28, 2, 1, then 0 nets in the timing round.
- Studies, each in its own log folder of that run: one round with both kinds of edit ended at hold -0.204 ns; a second such round moved 7 more gates and ended at setup -0.247 ns, hold -0.287 ns. Keeping the untouched nets' wires failed: the router read 1,578 of them back with diagonal segments (DRT-1010) and, with those released too, counted 165,000 violations at 80% of its first pass.
- The fault that had stayed through 20 router iterations in earlier ECO runs was a cell resized in place (``a21oi_1`` to ``a21oi_2``) overlapping its locked neighbour; resized cells are now legalised with the new ones (``route_eco::unlock_resized``).

Final lane
----------

- Cells: 35,972 (fill and the four SRAMs left out), of which 6,140 timing-repair buffers, 1,812 clock buffers, 365 antenna diodes, 4,739 flops, 39 clock gates; no delay cell, no drive-1 buffer or inverter (flow final report, ``6_report.log``).
- Cell area: 637,537 um2 with the diodes; design area 1,237,946 um2 with the SRAMs, 79% of the core in the flow's count.
- Pictures: ``route.png`` (the final lane), ``route_congestion.png`` (global route after the tree, router's congestion map: SRAMs red because blocked).

Sign-off
--------

``signoff run signoff/bcl_lane.toml --record -j 8 --out build/signoff/bcl_lane`` (signoff 1.6d, drc 944 s): SIGNOFF OPEN, 25 checks passed; slack, clocks and electrical open, each a row of ``signoff/pending``; figures in ``runs/signoff.csv``.

- Passed: lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings, antenna, grid, routing, placement, macros, parasitics, corners, constrained, exceptions, sdc, power, ir, drc, lvs.
- Setup (functional): -0.127 ns at slow on 4 endpoints (``u_prepare.held_counts_q[9]`` to ``u_prepare.photons_q[9]``), +1.797 ns at typical, +2.595 ns at fast; shift mode +25.13 ns at slow.
- Hold: +0.066 ns at slow, -0.0003 ns at typical (1 endpoint), -0.057 ns at fast (7 endpoints, ``u_lifetime.record_result[72]`` to ``u_bank_bus.capture_q[145]/SCD``), both modes; before the ECO -0.234, -0.205 and -0.212 ns on up to 515 endpoints.
- Reset recovery and removal: pass (removal -0.032 ns on 9 registers before the ECO).
- Clocks: port-register skew 0.435 ns at slow (0.5 limit; 0.66 before the ECO); leaf slew up to 263 ps at typical on 14 of 4,739 clock pins (150 ps limit; 607 ps on 90 before); latency 2.76 ns at slow.
- Electrical: fanout passes (16 before); slew up to 1.27 ns at slow on SRAM read and write enables (0.595 ns limit, 15 pins over) and capacitance up to 409 fF on ``u_bank_bus.request_data_q[23]`` (300 fF limit, 9 pins over).
- IR: 0.183% (2.19 mV) against the lane's 2%, fed over the TopMetal1 pin shapes.
- Power: 55.80 mW at typical on the bench run ``case=fit``, 26.9 mW of it in the clock.
- Cell area 637,537 um2, 78.8% in sign-off's count (SRAMs included); wire 1,705,162 um; router 0 violations; drc 0.
