kinnow_bcl global route run
===========================

This record is of the top of commit 83d93f0 (RTL before the setup fixes, lane views after the lane's tree); the top of the present RTL, its tree and its global route are recorded in *kinnow_bcl clock tree, route and final run*.

The top was routed globally by ``make top-grt TOP_NUM_CORES=4 LANE_ABSTRACT_DIR=build/flow/results/ihp-sg13g2/bcl_lane/base/abstract_cts`` on the clock tree recorded in *kinnow_bcl clock tree run*.
Hooks: ``flow/kinnow_bcl/pre_global_route.tcl`` (common layer capacities and padding, then the top's reserve from ``pre_global_route_capacity.tcl``, then the antenna diodes).
The pictures ``global_route.png``, ``global_route_strip_west.png`` and ``global_route_strip_east.png`` come from ``make top-grt-images``, which routes ``5_1_grt.odb`` again with the same reserve and shows the router's congestion map (green free, red full; SRAMs and lanes are red because they are blocked).

Antenna diodes at the lane boundary
-----------------------------------

- ``sg13g2_antennanp`` beside each lane input pin: 548, because the lane's abstract has no antenna values (closing notes, ihp-sg13g2).
- Beside each gate that a lane output drives: 288.
- Then ``global_connect``, ``detailed_placement`` and ``check_placement``: no failure.
- The router's antenna repair after global routing added 56 diodes and 104 jumpers and ended with 0 net and 0 pin violations (``grt_antennas.log``).

Router reserve
--------------

- Metal2 0.65 and Metal4 0.15 as in the common settings; Metal3 and Metal5 0.1 (common: 0.5 and 0.15).
- Reason: east-west capacity binds in the strip. Over the sums and centroid SRAMs Metal2 to Metal4 are blocked for 119 um of the strip's 299 um, and lane 1's port group stands over the sums SRAM. Probes of the placed top overflowed by 12,521 gcells with the common reserve and by 315 with Metal3 at 0.2, all east-west at x 1060 to 1180 um beside lane 1's port group (most of the rest being nets the router pushed over the lanes, where there is no capacity).
- Region adjustments over the SRAMs were tried and dropped: on gcells where Metal3 has no capacity they wrapped the router's capacity round (GRT-0113).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow after global routing (Kinnow-BCL design review, R13)
     - 0 on every layer, after the router's extra iterations; none reported after the incremental routes of repair
   * - Usage by layer
     - Metal2 59.1%, Metal3 55.0%, Metal4 19.3%, Metal5 38.9% of the derated capacity
   * - Wire length
     - 3,356,150 um, 35,832 nets
   * - Call FIFO corner
     - the rows above the FIFO and east of lane 3's port group are among the least used of the strip (``global_route_strip_east.png``)
   * - Busiest area
     - x 1000 to 1200 um, beside lane 1's port group over the sums SRAM (``global_route_strip_west.png``)
   * - Setup after the stage's repair, flow constraints (``5_global_route.rpt``)
     - WNS -0.10 ns, TNS -2.20 ns, 55 endpoints, on scan_en into the link_clk scan flops (a path only the flow times)
   * - Setup, functional mode, routed again in a scratch session
     - WNS -0.35 ns, TNS -1.03 ns: ``u_update.reciprocal_q[5]`` from ``u_update.count_q`` (the reciprocal table read in one cycle), then the update multiplier's product bits
   * - Hold
     - 0 violations in the stage's report; -0.07 ns in the scratch re-route
   * - Hold buffers in the database
     - 3,668 (3,384 from the clock tree stage, the rest from this stage's repair)
   * - Cells
     - 36,679, of which 892 antenna diodes
   * - Run time, peak memory
     - 6 min 35 s (155 s pin access, 55 s global route), 1,133 MB

What is open
------------

- Setup misses in the functional mode after global routing (-0.35 ns in the scratch re-route) at the update engine's reciprocal table and multiplier; detailed routing was not started.
- Electrical: max slew -0.52 ns on the reset fan-out net ``_11069_`` (driven by ``_26142_``, loads 3.2 mm apart), and max fanout 16 of 8 on ``clkbuf_0_u_axi.file_clock``; not repaired.
- Region reserve: the die-wide Metal3 and Metal5 reserve of 0.1 leaves detailed routing less room than the common setting everywhere, not only at the bottleneck.
