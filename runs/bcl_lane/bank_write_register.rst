bcl_lane per-bank write register, tried and withdrawn
=====================================================

The lane's sign-off after the route ECO failed slew on three SRAM enable pins (1.07 ns at slow against 0.595 ns).
Each bank of the bank bus has its own write register in the RTL, but all four load the same request bit, so flat synthesis merged them into one flop.
That flop and the inverter behind it drove the write and read enables of all four SRAMs, over about 1 mm of the column.

We changed each bank's write register to load ``selected & request_write_q`` (commit f7baddd, design review row A2).
The SRAM reads the bit only together with its enable, which the same selection loads, so every access sees the value it saw before.
Synthesis then kept four write registers, and the lane bench, coverage and mutants passed (``signoff run signoff/bcl_lane.toml --only lock,design,bench,coverage,mutants``, 28 of 30 and 18 of 20 mutants caught).

The changed netlist placed differently, and global route after the tree overflowed:

.. list-table::
   :header-rows: 1

   * - Run (flow variant)
     - Layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - Overflow
     - Wire (um)
   * - Frozen RTL (``base``)
     - 0.5, 0.4, 0, 0.15
     - 0
     - 2,169,691
   * - Per-bank write registers (``newrtl``)
     - 0.5, 0.4, 0, 0.15
     - 3,435
     - 2,439,885
   * - Same, study ``g1``
     - 0.4, 0.3, 0, 0.15
     - 2,308
     - 2,362,608
   * - Same, study ``g2``
     - 0.3, 0.25, 0, 0.05
     - 509
     - 2,305,591

In ``g2`` 409 of the 451 congested cells had no capacity at all: they lie over the SRAMs, where only Metal5 runs, and the router had put nets there because the side channels were full.
Placement by region was close to the frozen run's (``lane_utilization.txt``; main band 55.5%, bands 60%, channels 45 to 56%), so the cause is not the cell count but which nets cross the column:

- The SRAM clock's delay chain was legalised on both sides of bank 0 (``delaybuf_19`` and ``delaybuf_20`` at y = 692 um, south of the bank, and ``delaybuf_21`` at y = 907 um, in band A).
- ``clkbuf_leaf_0_clk`` in band A drove the pin clock gates of banks 2 and 3 in band B, across banks 1 and 2.
- Seven ``u_pulse.info`` registers sat in band B on a gated leaf whose buffer was in band A.

Fencing the bands for the bank bus alone (``LANE_FENCE=1``, channels left open) stopped global placement with GPL-0307, as in the placement studies.
The RTL change was withdrawn (commit 17dd0f1), and the enables are fixed in the route ECO instead: a load far from its driver now gets a buffer among the loads, placed by pin position (``route_eco::electrical_fix``).

Not followed up: a clock-tree step that keeps leaf nets and delay chains on one side of each SRAM, which the per-bank registers would need before they can be placed.
