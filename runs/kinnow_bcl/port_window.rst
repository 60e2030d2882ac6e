kinnow_bcl boundary clock window (R10) in the route ECO
=======================================================

R10 asks that each lane's port registers and the top's registers on that lane's ports tick within 0.3 ns of each other.
``make flat-timing`` of run 5 (sources of b51dea6, *Rebuild from committed files (make -j2 signoff)*) failed it at every lane at slow and at two lanes at fast, though the lane's own port registers spanned only 0.175 ns.

Cause
-----

A dump of every boundary register's clock arrival, in the flat-timing setup of that run (both netlists, sign-off's SPEF), slow corner:

.. list-table::
   :header-rows: 1

   * - Lane
     - Top's registers on its ports (ns): min / median / 95% / max
     - Lane's port registers (ns)
     - Delay buffers at the lane pin
   * - ``u_lane0``
     - 4.202 / 4.232 / 4.270 / 4.539
     - 3.914 to 4.089
     - 2
   * - ``u_lane1``
     - 4.215 / 4.243 / 4.284 / 4.540
     - 4.067 to 4.242
     - 1
   * - ``u_lane2``
     - 4.227 / 4.259 / 4.539 / 4.543
     - 4.353 to 4.528
     - 3
   * - ``u_lane3``
     - 4.219 / 4.255 / 4.275 / 4.539
     - 4.096 to 4.270
     - 2

- The delay buffers (``sg13g2_buf_4``) in front of each lane pin were set at the top's tree against the port-register latency of the lane's views after its tree. The lane's route ECO has since moved its port registers, so the lanes now sit 0.33, 0.18, -0.07 and 0.17 ns before the top's median.
- The top's registers on a lane's ports lie within 0.08 ns of each other, except 42 of them, most of them ``g_port[2]``'s, on the leaves ``clknet_leaf_206`` to ``_233_clk_regs``. Those leaves are 0.3 ns later than the rest.

Fix (commit e36cb9d)
--------------------

Round 4 of the top's route ECO (``flow/kinnow_bcl/port_window.tcl``) does two things on the routed top, timed with the extracted parasitics of round 3:

1. Each lane pin gets the number of delay buffers that brings the middle of the lane's port registers nearest the median of the top's registers on its ports at both corners. The lane's latency comes from the final lane database with its own SPEF of each corner (``lane_latency.tcl``). One buffer's step is measured on the buffers already in place: 0.270 ns at slow, 0.103 ns at fast.
2. A top register that falls outside the range keeping it within 0.3 ns (less 0.04 ns) of the lane's port registers, at either corner, moves to the nearest leaf of its own tree within 200 um whose registers lie inside the range. Registers that find no such leaf are grouped, up to eight, under a new ``buf_16`` leaf beside them. Each new leaf is fed through one or two new buffers from the nearest net of the same tree, within 400 um, whose arrival plus that many stages of a leaf buffer's delay (0.122 / 0.051 ns) lies inside the range.

Round 5 repairs what round 4 moved; both route only the nets they change.

Tool lines of round 4::

    [INFO FLW-1001] Lane clock u_lane0/clk: +1 delay buffers (2 before, 0.270 / 0.103 ns each); port registers -0.325 ns at slow and -0.137 at fast from the top's median, -0.055 and -0.034 after
    [INFO FLW-1001] Lane clock u_lane1/clk: +1 delay buffers (1 before, 0.270 / 0.103 ns each); port registers -0.183 ns at slow and -0.082 at fast from the top's median, +0.087 and +0.020 after
    [INFO FLW-1001] Lane clock u_lane2/clk: +0 delay buffers (3 before, 0.270 / 0.103 ns each); port registers +0.074 ns at slow and +0.013 at fast from the top's median, +0.074 and +0.013 after
    [INFO FLW-1001] Lane clock u_lane3/clk: +1 delay buffers (2 before, 0.270 / 0.103 ns each); port registers -0.171 ns at slow and -0.047 at fast from the top's median, +0.099 and +0.056 after
    [INFO FLW-1005] Port window: 8 registers on clkwin_4 (sg13g2_buf_16) at (1992.0, 204.1), fed from clknet_6_55_0_clk_regs through 1 new buffers, 99 um; 0.122 / 0.051 ns a stage
    [INFO FLW-1004] Port window: 5 top registers moved, 0 left outside
    [INFO FLW-0971] Route ECO: 35 cells added, 0 resized; 67 nets changed, wires of 0 released

Five registers moved to existing leaves, and 37 went under seven new leaves (12 new buffers).
Round 4's route began at 515 violations and ended at 0; round 5's began at 70 and ended at 0.
Functional setup in the ECO's extraction: +0.109 ns before round 4, +0.106 ns after round 5; hold +0.081 and +0.082 ns.

Result, ECO extraction
----------------------

Flat timing (``scripts/flat_timing.tcl``) on the top's netlist after round 5 with the ECO's SPEF of round 5, and the lane's sign-off netlist and SPEF, functional mode.
The ECO's SPEF leaves 126 pins unannotated (the ports' nets and a few hold buffers' inputs), so this run's parasitics check fails, and its figures are not sign-off's:

.. list-table::
   :header-rows: 1

   * - Lane
     - Spread at slow, run 5 (ns)
     - Spread at slow, after round 5 (ns)
     - Spread at fast, run 5 (ns)
     - Spread at fast, after round 5 (ns)
   * - ``u_lane0``
     - 0.625
     - 0.279
     - 0.389
     - 0.182
   * - ``u_lane1``
     - 0.473
     - 0.271
     - 0.336
     - 0.230
   * - ``u_lane2``
     - 0.316
     - 0.288
     - 0.219
     - 0.180
   * - ``u_lane3``
     - 0.443
     - 0.216
     - 0.283
     - 0.130

Setup +0.106 ns at slow and hold +0.050 ns at fast in the same run; across a lane boundary setup +1.992 ns and hold +0.103 ns at slow.
The margin at ``u_lane2``, 12 ps at slow, is thin.
The lane latency is taken against an ideal edge at the lane pin, and it came out about 0.1 ns short of flat timing at slow, so the lanes sit about 0.1 ns later at slow than the step aims.

A second try took the lane's latency with its pin driven by a ``buf_4`` and took that buffer's step off. It was run in the same way and dropped, since it came out worse: 0.339, 0.363, 0.292 and 0.308 ns at slow.
That step removed a buffer at ``u_lane2`` and added one at ``u_lane0`` only, and 79 top registers went under 13 new leaves. The lanes then came out about 0.07 ns earlier than the step aimed (``u_lane0``: 4.091 to 4.265 ns against about 4.167 to 4.341), and the top's registers on a lane's ports spanned up to 0.30 ns.

Result, sign-off
----------------

``make flat-timing`` in run 6 (sources of e36cb9d, *Rebuild from committed files (make -j2 signoff)*), on both levels' sign-off netlists and SPEF, passes every check, R10 at every lane and both corners.
Spread at slow 0.277, 0.271, 0.290 and 0.218 ns for ``u_lane0`` to ``u_lane3``, at fast 0.181, 0.227, 0.179 and 0.130 ns; within 2 ps of the ECO extraction's figures above.
The top's sign-off of the same run passes (setup +0.106 ns at slow, hold +0.040 ns at fast, port skew 0.135 ns).

Run 7, the release run from an empty build folder on f102c02, rebuilt the same edits on a round 3 database without fill (*Rebuild from committed files (make -j2 signoff)*).
Its flat timing gives 0.277, 0.270, 0.290 and 0.219 ns at slow and 0.180, 0.227, 0.179 and 0.130 ns at fast, so ``u_lane2`` keeps 10 ps of margin at slow.
