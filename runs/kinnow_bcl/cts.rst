kinnow_bcl clock tree run
=========================

This record is of the top of commit 83d93f0 (RTL before the setup fixes, lane views after the lane's tree); the top of the present RTL, its tree and its global route are recorded in *kinnow_bcl clock tree, route and final run*.

The tree was built by ``make top-cts TOP_NUM_CORES=4 LANE_ABSTRACT_DIR=build/flow/results/ihp-sg13g2/bcl_lane/base/abstract_cts`` on the placement recorded in *kinnow_bcl placement run*, with the lane views written after the lane's tree (``make lane-abstract-cts``).
Hooks: ``flow/kinnow_bcl/cts_pre.tcl``, ``cts_post.tcl``, ``clock_tree.tcl``, ``lane_latency.tcl``.
Timing is the flow's: placement parasitics, propagated clocks, slow and fast corners, 5% derates, the functional SDC sourced again after the tree.
The schedule at each corner after repair is ``top_cts_schedule.txt`` (written by ``cts_post.tcl``).

Clock schedule
--------------

- Tree builder: insertion delay on, fanout 8 (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100 um): 910 buffers, 77 of them delay buffers that hold the clk register tree back by the lanes' insertion delay, 129 dummy loads.
- Lane insertion delay: the views' clock tree path is 1.28 to 2.86 ns at slow; the tree builder drives the lane pins early by the longest path, while the lane's 287 port registers have 2.43 ns (2.28 to 2.53) at slow and 1.20 ns (1.12 to 1.29) at fast (``lane_latency.tcl`` on the lane database beside the views).
- Lane pins: 2 or 3 ``sg13g2_buf_4`` in front of each, chosen to minimise the larger corner's error.
- axi_clk: a chain of 28 ``sg13g2_buf_4`` at its root, because it is clk divided by two outside and its registers must tick with clk's.
- SRAM clock pins: off the nets while the tree is built, then on taps of their own about 0.5 ns ahead of their clock's registers at slow.
- Readout capture registers (66): two taps, 0.25 ns ahead of the clk mean at slow.

Figures (after repair, ``top_cts_schedule.txt``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - clk registers (3,813), mean and range
     - 4.291 ns, 3.913 to 4.459
     - 1.985 ns, 1.778 to 2.169
   * - Top registers on the lanes' ports (530)
     - 4.255 ns, 4.149 to 4.390
     - 1.959 ns, 1.888 to 2.093
   * - Lane pins (lanes 0 to 3)
     - 1.754, 1.788, 1.743, 1.711 ns
     - 0.898, 0.849, 0.845, 0.908 ns
   * - Lane port registers against the top's (mean against mean)
     - -0.073, -0.040, -0.084, -0.117 ns
     - +0.134, +0.086, +0.082, +0.145 ns
   * - axi_clk registers (180)
     - 4.533 ns (+0.24 from clk's)
     - 1.930 ns (-0.06)
   * - Sums, centroid, FIFO write clock against the clk mean
     - -0.66, -0.77, -0.55 ns
     - -0.21, -0.12, +0.30 ns
   * - Readout registers against the clk mean
     - -0.28 ns
     - -0.01 ns

- Setup after repair, functional mode (scan_en held low), slow: WNS +0.06 ns, TNS 0.
- Setup after repair, flow constraints: WNS -1.00 ns, on scan_en into the link_clk scan flops under the clk-to-link_clk max-delay, a path that only exists while the flow leaves scan_en free.
- Hold after repair: worst +0.05 ns over both corners (the flow's margin is 0.08 ns).
- Hold buffers: 3,384 (``sg13g2_buf_2`` and up; no delay cell, no drive-1 cell), of which 22 drive lane pins (13 on lane 3's ``wf_counts``, 7 on lane 2's, 2 on lane 0's ``scan_in``) and 105 drive SRAM data and address inputs; 2,174 drive further hold buffers.
- Run time 8 min 52 s, 601 MB.

What is open
------------

- Kinnow-BCL design review, R10: the lanes' port registers are within 0.15 ns of the top's on the mean at both corners; the spread of both sides together (the flat timing check) was not run.
- The hold buffers sit in chains in the top's own logic (``u_adapt`` 223, ``u_ingest`` 143, ``u_sums_store`` 63 at their first stage): the clk register tree spreads over 0.55 ns at slow, because the builder balances the gated branches coarsely. Not reduced in this run.
- The SRAM and readout taps are chosen at slow only; at fast the FIFO write clock is 0.30 ns late, so its 32 data inputs took hold buffers.
- The tree was built on the placed lane's views too, as a trial (``flow/kinnow_bcl/clock_tree.tcl`` then leaves the lanes plain sinks): that view's 4.3 pF clock pin made the lanes 1.2 to 1.6 ns late and took 8,467 hold buffers, so no figure of it stands.
