kinnow_bcl clock tree, route and final run
==========================================

The top of this commit's RTL was taken from synthesis to GDS by ``make top-place``, ``make top-grt`` (clock tree and global route), ``make top-route`` and ``make top-final`` (``LANE_ABSTRACT_DIR=build/flow/results/ihp-sg13g2/bcl_lane/base``: the views of the final lane, written one corner a session by ``make lane-abstract``), placement, tree and global route on four threads, detailed routing on eight (``TOP_ROUTE_CORES``).
Timing in the flow sections is the flow's: slow and fast corners, 5% derates, the functional SDC with ``scan_en`` free; figures marked functional hold ``scan_en`` at 0 as sign-off's functional mode does.
The pictures ``route.png`` and ``route_congestion.png`` come from ``make top-route-images``: the routed signal wires of ``6_final.odb``, then the global router's congestion map of the final netlist (green free, red full; lanes and SRAMs are red because they are blocked).

Clock tree
----------

- Schedule after repair: ``top_cts_schedule.txt`` (written by ``flow/kinnow_bcl/cts_post.tcl``), placement parasitics.
- clk registers: mean 4.337 ns at slow (4.176 to 4.681), 2.012 ns at fast; axi_clk registers 4.522 ns at slow, onto clk's mean by the tree's delay chain; link_clk registers 0.899 ns.
- Lane clock pins driven early by the lanes' insertion delay (R10): lane port registers -0.074 to +0.006 ns from the top's on the mean at slow, +0.050 to +0.112 ns at fast.
- Readout capture registers on the register tree (no tap of their own): mean -0.014 ns from clk's at slow. On a tap 0.1 ns ahead by placement parasitics they had come out 1.3 ns ahead at global route, which cost 0.36 ns of setup at the readout inputs and failed the port-register skew limit.
- SRAM clocks: 0.43 to 0.54 ns ahead of their clock's register mean at slow.
- Hold repair after the tree: 2,516 buffers (drive 2 and up, no delay cell).

Global route
------------

- Reserve (``flow/kinnow_bcl/pre_global_route_capacity.tcl``): Metal3 0.05, Metal5 0; 0 overflow. With Metal3 and Metal5 at 0.1 the route left 16 overflows east of the sums SRAM (x 1,217 to 1,231 um).
- Flow repair at global route, then the project's hook (``flow/kinnow_bcl/post_global_route.tcl``): functional setup repair with ``scan_en`` held at 0 (margin 0.1 ns; 4 cells resized, worst functional setup +0.078 ns), then repair_design with 20% slew and capacitance margins (7 buffers).
- Flow figures after the stage: worst setup -0.41 ns (``scan_en``'s tree into the scan enables, which the functional mode holds at 0), worst hold +0.02 ns; functional setup +0.08 ns at slow and hold 0.00 ns at fast in a scratch session on global-route parasitics.
- Antenna: 57 then 3 diodes at global route.

Detailed route and final
------------------------

- Router: violations 16,824, 5,669, 5,160, 470, 201, 102, 4, 4, 2, 2, 0; antenna rounds of 4, 1 and 1 nets, then 0 nets and 0 pins; 1,884 s on eight threads, 3.6 GB.
- Cells (``6_report.json``): 35,700 standard cells and 7 macros (4 lanes, 3 SRAMs); 972 antenna diodes, 6,311 repair buffers, 1,177 clock buffers, 4,312 flops, 9 clock gates; 74,114 fill cells.
- Standard-cell utilization 56.4% of the free area (``finish__design__instance__utilization__stdcell``), 599,830 um2.
- Flow's final report (flow SDC): setup -0.65 ns, TNS -64.8 ns, 155 endpoints (``scan_en`` paths included), hold +0.001 ns; 4 slew, 18 capacitance and 7 fanout violations by the flow's own count.
- Final report's supply check passes. With 4 um channel straps at 4 um apart it had failed on VSS (PSM-0069): the routed lane's abstract blocks TopMetal1 to 0.335 um of its edge, and the VSS strap beside the lanes was dropped; the pair is now 3 um wide, 3 um apart (``flow/kinnow_bcl/pdn.tcl``).
- GDS: ``6_final.gds`` with the SRAMs and the final lane's ``6_final.gds``.

Sign-off
--------

``signoff run signoff/kinnow_bcl.toml --record -j 12 --out build/signoff/kinnow_bcl`` (signoff 1.6d): SIGNOFF FAIL, 23 checks passed; figures in ``runs/signoff.csv``.

- Passed: lock, design, size, placement, structure, antenna, grid, bench, parasitics, crossings, equiv, corners, constrained, exceptions, sdc, coverage, gatesim, power, routing, ir, rtl, mutants; clocks and macros passed every item but failed on their stale pending rows, which were removed after the run.
- Functional setup: -1.266 ns at slow on 36 endpoints, all enables of the adaptation's clock gates (``u_adapt.close_state_q[1]`` through buffers loaded with 150 to 220 fF into ``u_adapt.g_set[*].u_gate`` GATE, 1.78 ns in the last nand3_1): the flow's timing repair does not take a clock gate's enable as an endpoint.
- Functional hold: -0.008 ns at fast on 3 scan hops into ``u_sums_store.write_data_q``; typical and slow pass.
- Shift mode: setup -10.0 ns and recovery -9.45 ns (2,059 registers) at slow, from ``rst_n`` through the ``test_mode`` reset bypass against the shift SDC's 8.5 ns bound: the flow's SDC holds ``test_mode`` at 0, so no repair sees the bypass nets, and one nand2_1 drives 831 fF across 3.1 mm (slew 8.1 ns).
- Electrical: the same bypass nets (slew up to 8.1 ns at slow, 24 pins over), and up to 740 fF on ``buf_2`` drivers of lane configuration inputs that span three lanes (600 fF limit, 40 pins over): the flow's wire estimate at global route is below the extracted 0.29 fF/um.
- lvs: 13 of 14 items; the lane macro is not signed off, so nothing shows it clean inside the top. levels: open for the same reason.
- drc: error after 4,256 s, one KLayout deck killed (exit -9) for want of memory at -j 12 beside the project's other runs; the other decks did not report. Not known.
- record: failed only on its stale pending row; 15 figures written.
- IR: 0.133% (1.59 mV), fed at every TopMetal2 strap; ``make ir-sum``: 0.183% at each lane's pins, of which 0.00 mV the top's.
- Power: 38.83 mW at typical; sign-off notes that the lanes count only with what their Liberty states, so power and IR drop are estimates. Port-register skew 0.084 ns; clock slew 89 ps.
