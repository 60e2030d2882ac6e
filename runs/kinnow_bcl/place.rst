kinnow_bcl placement run
========================

The top level was built by ``make top-cts TOP_NUM_CORES=4 LANE_ABSTRACT_DIR=build/flow/results/ihp-sg13g2/bcl_lane/base/abstract_cts``, which ran synthesis, the floorplan and placement in OpenROAD-flow-scripts on four threads before the tree, and then by ``make top-report top-images top-capacitance`` with the same settings.
The four lanes are the lane views written after the lane's clock tree by ``make lane-abstract-cts`` (``bcl_lane.lef`` and one Liberty view a corner, 957.60 x 1655.64 um), so every figure that involves a lane pin is an estimate until the abstract of the routed lane replaces it.
Timing is at the slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks and 5% derates on cells and nets.
These views carry the lane's tree in their arcs, so with ideal clocks the lanes' registers tick at the top's ideal edge, as the top's tree makes them do (Kinnow-BCL design review, R10); the placed lane's views would need the pin latency of ``flow/kinnow_bcl/lane_clock.tcl``.
The netlist has scan flops in four stitched chains, 3,813 flops of clk in chains 4 and 5, 180 of axi_clk in chain 6 and 152 of link_clk in chain 7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (core fills it)
     - 3908.64 x 1954.26 um, 2:1, strip 298.62 um under the lanes
   * - Synthesized cells
     - 24,122 cells, 446,948 um2 with their scan twins (synthesis buffers left out)
   * - Utilization at the floorplan
     - 46.6% of the free area (core less lanes, SRAMs and halos, 959,608 um2), 53.9% of the strip's rows (target 54%)
   * - Placed cells
     - 30,811 cells, 505,260 um2, 61.8% of the strip's rows; every 100 x 38 um bin of the strip between 13% and 79%
   * - Setup at placement, functional mode
     - WNS -0.015 ns, TNS -0.015 ns (target no worse than -0.43 ns)
   * - Setup at placement, flow constraints
     - WNS -0.015 ns, TNS -0.015 ns (scan_en free, as the flow times it)
   * - Lane boundary
     - +4.09 ns into the lanes (``u_lane1/rst_n``), +2.78 ns out of them (``u_lane3/scan_out[3]`` to its port)
   * - Readout pins to capture registers
     - 0.80 ns of the 3.0 ns left inside, slack +1.61 ns
   * - Wire capacitance +10%
     - WNS -0.015 to -0.401 ns; 0.29 to 0.33 ns less on the ten worst long-wire paths, which keep +0.47 ns or more
   * - Supplies
     - VDD and VSS connected to every placed cell, SRAM and lane (check_power_grid)
   * - Early sign-off
     - lock, constrained, exceptions and sdc pass in both modes on ``3_place.odb`` (``signoff run --early``)
   * - Run time, peak memory
     - about 4.5 min from the synthesised netlist to placement, of which 142 s global placement and 42 s detailed placement with the repair step; 708 MB

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower left (um)
     - Orientation
   * - ``u_lane0``
     - bcl_lane
     - (9.60, 298.62)
     - R0
   * - ``u_lane1``
     - bcl_lane
     - (986.88, 298.62)
     - R0
   * - ``u_lane2``
     - bcl_lane
     - (1964.16, 298.62)
     - R0
   * - ``u_lane3``
     - bcl_lane
     - (2941.44, 298.62)
     - R0
   * - ``u_centroid_store.u_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - (392.64, 0.00)
     - MX, pins north
   * - ``u_sums_store.u_memory.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - (849.60, 0.00)
     - MX, pins north
   * - ``u_call_fifo.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - (3222.72, 0.00)
     - MX, pins north

The lanes stand 19.68 um apart, the widest whole number of sites under 20 um.
Lane 3's ports end at x = 3054.34 um, 168 um west of the call FIFO.

Worst paths
-----------

The worst functional endpoints (``top_place.txt``, full paths in the build's ``top_place_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoint
     - Cause
   * - -0.01
     - ``u_counters.counters[111]/D``
     - A 32-bit counter's upper half from ``u_counters.carry_q[1]``, 22 cells in one cycle.
   * - +0.04
     - ``u_counters.carry_q[3]/D``
     - The counters' carry stage.
   * - +0.15
     - ``u_adapt.g_set[0].lifetime_q[71]/D``
     - An adaptation accumulator.

The update engine's multiplier, worst in the run before (+0.14 ns), is no longer among them.
The lane boundary keeps +2.78 ns or more.

Decisions in this run
---------------------

The floorplan writes no router reserve into the database (``flow/kinnow_bcl/fastroute.tcl``): with the common reserve (Metal2 0.65, Metal3 0.5) the routability-driven placer saw the strip as overfull, raised its target density from 0.65 to 0.80 and packed the strip's east end above the call FIFO to 90-100%, where the clock tree's buffers then could not be legalised. The router's reserve is set before global routing.
Setup repair runs after legalisation and is legalised again.
Before it we repaired ahead of legalisation, which lost most of the gain when the new buffers moved (-0.31 to -0.79 ns on an early netlist).
Repair also strung up to 60 drive-1 buffers on one accumulator path and then failed on it (-3.67 ns), so the buffer move is left out of the sequence.
Delay cells and drive-1 buffers and inverters are banned from synthesis and repair (``DONT_USE_CELLS``), because the kit update bans them.
The detailed placement optimiser ignores the drive-1 padding and failed the placement check, so it is off.

What was not run or does not pass
---------------------------------

Setup misses by 0.015 ns at one counter endpoint; with +10% wire capacitance the design misses by 0.401 ns.
The clock tree and global routing are in *kinnow_bcl clock tree run*; detailed routing and the power analysis are not part of this run.
``signoff run --early`` passes only because its timing check leaves out slack; the whole run is still to come.
