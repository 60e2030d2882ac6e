Design review
=============

The plan was reviewed against the requirements by reading, before the RTL was written.
Each row gives the failing case, its severity, the fix taken into the plan and the test or run that covers it.
The state column says whether that test or run has passed yet, and which run gave the figure.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - After reset the lanes read 8,192 unwritten words. A random pulse bit ends about 4,096 false pulses as calls, and simulation reads X.
     - High
     - Each lane writes an initial word to all 2,048 addresses after every reset. ``rd_ready`` stays low until all lanes are done.
     - Top bench run ``reset``: no call and no X in frame 0, ``rd_ready`` low during the sweep.
     - Passed, top bench run ``reset``
   * - R2
     - The gate width written in frame n is shadowed at the next ``rd_sof`` while about 60 wells of frame n are still in each lane, and they are fitted with the new value.
     - Medium
     - Two configuration copies in each lane, chosen per well-frame by the frame parity on ``wf_frame[0]``. A copy is rewritten only when no lane holds a well-frame of that parity.
     - Top bench run ``config`` and lane bench run with both copies, every call against the model.
     - Passed, top run ``config`` and lane run ``config``
   * - R3
     - A pulse in frames 10 to 13 ends at frame 14, which is dim and nearest background. The call carries background truncated to dye 0.
     - High
     - The state word carries the pulse's base and margin from its strongest frame. Base is over the four dyes, margin to the nearest other class, background included.
     - Model and bench cases with a dye pulse ending in a dim frame and a pulse nearest background.
     - Passed, lane run ``pulse`` and top run ``pulses``
   * - R4
     - One 8-slot ring at four passes per well-frame caps a lane at 4 cycles. NUM_MULT = 4 adds area for no rate, and a fixed-slot schedule for 2 gives 6.4 cycles (8,972 frames/s).
     - Medium
     - Every well-frame runs all four passes. NUM_MULT is chosen among values that reach 9,000 frames/s.
     - Workload run with every fit taking four iterations, FIGURE frames_per_s.
     - Passed, workload run 14,361 frames/s at NUM_MULT = 3
   * - R5
     - With k = 4, mean 1,000 and centroid 990, the step (10 >> 4) is 0 and the centroid never moves. Downward steps round to -1, so centroids settle up to 15 units low.
     - Medium
     - Centroids carry four fraction bits, k is at most 4 and the step is rounded.
     - Model unit test converging from both sides within one unit. Top bench run ``adapt``.
     - Passed, model unit tests and top run ``adapt``
   * - R6
     - ``rd_sof`` at beat 300 leaves region 0 of the new frame with the same parity as region 2 still in use. Lane 0 stalls for good or classifies with the wrong centroids, and features land in the wrong sums.
     - High
     - Lanes drain before the new frame's beat 0, the open region is closed and flushed, both sets are cleared and region 0 is loaded again. The set bit toggles per region change and sets carry a region tag.
     - Top bench run ``short`` with frames of 1, 300 and 4,095 beats and a missing ``rd_sof``.
     - Passed, top run ``short``
   * - R7
     - In shift mode the generated ``axi_clk`` follows ``clk`` to 80 ns, which the limits do not allow, and the tester drives every clock at 40 ns.
     - Medium
     - The func SDC keeps the generated clock. The shift SDC creates all three clocks on their ports at 40 ns, in phase.
     - ``signoff run --early`` in both modes.
     - Passed, ``signoff run --early`` at both levels, both modes
   * - R8
     - ``rst_n`` reaches the synchronisers with no bound, the scan ports have no delay in func, and check_setup is not clean.
     - Medium
     - ``rst_n`` gets a maximum delay of 8.5 ns and no hold check in func. Scan ports get delays, and ``scan_en`` and ``test_mode`` are held at 0.
     - ``signoff run --early`` clean on constrained and sdc in both modes.
     - Passed, ``signoff run --early`` at both levels, both modes
   * - R9
     - A fit-ring stage of 7.32 ns of logic costs 8.72 ns with derate, clock-to-output, setup and uncertainty, before skew and the +10% wire capacitance.
     - High
     - At most 6.6 ns of un-derated logic per ring stage.
     - Placed timing at the slow corner, worst ring path in the run record, and the +10% capacitance study.
     - Passed at placement (worst ring stage +1.017 ns, +10% capacitance study in ``runs/bcl_lane/lane_wire_cap.txt``) and in the routed lane's sign-off (setup +0.149 ns over all corners, *bcl_lane clock tree, route and route ECO run*)
   * - R10
     - Lane registers clock about 1.5 ns after the top registers that feed them. About 680 boundary bits miss hold by up to 1.1 ns and would need about 1,360 delay cells, which the kit update bans.
     - High
     - The top's tree drives each lane's clock pin early by the lane's insertion delay per corner, so boundary registers on both sides are within 0.3 ns.
     - Flat timing of both levels with the arrival spread of boundary registers and the hold-buffer count.
     - Passed: flat timing of run 11 puts the boundary registers within 0.268 ns at slow and 0.163 ns at fast on the closed design, with 2,597 hold buffers at the top and 4,463 in each lane and no delay cell, and within 0.279 ns at slow on the kit-update ECO, whose top's kit ECO sets stronger delay buffers at three lane pins (*kinnow_bcl late kit update by ECO*, section Boundary clock window on the ECO)
   * - R11
     - A 50 um band holds 24,800 um2 of capture registers, ties and hold cells in 31,400 um2 (79%) between two facing rows of 350 pins.
     - Medium
     - Bands of at least 90 um, each reported as its own utilization region.
     - Lane global route with no overflow and the per-region utilization report.
     - Passed at global route: bands 90 um (band A 60.6%, band B 60.1% placed), 0 overflows on the placed lane and after the tree with the lane's layer capacities (*bcl_lane clock tree, route and route ECO run*)
   * - R12
     - 3% inside the lane plus 3% in the top down to its pins lets a lane cell see 6%.
     - Medium
     - Lane limit 2%, the top's drop at the lanes' supply pins at most 1%, the top's own cells 3%.
     - Both levels' IR checks and the project's script that adds the two drops.
     - Passed by number, input open: ``make ir-sum`` in run 11 gives 0.247% at every lane's pins on VDD (lane 2.32 mV, top 0.64 mV), 0.253% on the kit-update ECO; the top's own drop is 0.080% (0.96 mV), but sign-off feeds it at every TopMetal2 strap, so its share at the lanes' pins stays small until the bump or pad positions are given as sources
   * - R13
     - With a 240 um strip the FIFO's pin edge is 20 um from lane 3's port edge, where about 33,000 um2 of port registers and FIFO control would have to sit.
     - Medium
     - Every lane's pins within the west 150 um of its south edge, the FIFO in the south-east corner clear of lane 3's pins, and a strip of at least 280 um.
     - Top global route with no overflow and the layout picture of the strip.
     - Passed: top global route 0 overflows, pictures of the strip in *kinnow_bcl global route run*
   * - R14
     - SRAM address and data need 0.85 to 1.0 ns of hold at the slow corner. A register at the pins gives about 0.45 ns, so 1,168 inputs would need delay cells, which the kit update bans.
     - High
     - SRAM clock pins are clocked about 0.5 ns ahead of the registers around them, which also helps the 6.42 ns read.
     - Lane timing at every corner with the SRAM clock arrival and the count of hold cells on SRAM inputs.
     - Passed after the tree: SRAM clocks 1.06 to 1.11 ns ahead of their input registers at slow (0.45 to 0.51 ns at fast), no hold buffer on an SRAM input; a 0.55 ns lead had left 1,135 (*bcl_lane clock tree, route and route ECO run*). The lead is larger than the review's 0.5 ns because the data-in hold is 1.02 ns at slow at the bank bus's slews. The lane's route ECO later adds 14 hold buffers (``sg13g2_buf_2``) on bank 3's ``A_DIN`` pins (``runs/bcl_lane/sram_input_hold.txt``)

Second review
-------------

A second reading of the plan gave five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - S1
     - Port delays count from the ``clk`` port. If the readout registers are clocked as late as the lanes (top tree plus 1.5 ns), ``rd_ready`` has about 0.5 ns left for the tree, and the readout inputs fail hold with their 0 ns minimum delay.
     - High
     - The readout port registers are clocked from an early tap of the tree, near the pins. Data passes to the late-clocked registers near the lanes through one register slice whose hold is met by its own clock arrival, not by delay cells.
     - Top timing after the clock tree at both corners with the port budgets counted from the mean arrival.
     - Open, needs the top's clock tree
   * - S2
     - Region 0 is preloaded with tag 0 while region 31 classifies. The host stops the block, rewrites centroids and starts it again, and the next frame's region 0 matches its tag and uses the old values.
     - High
     - Both lane sets are cleared at every start of running and after every short frame, and region 0 is loaded again after the flush and update.
     - Top bench run ``stale``.
     - Passed, top run ``stale``
   * - S3
     - A reset at beat 1,000 while the readout keeps sending leaves a beat without ``rd_sof`` on the bus. If the ingest held ``rd_ready`` low while stopped, the block would never see the next ``rd_sof``.
     - High
     - After the lanes are initialised the ingest takes and discards beats while not running, without counting them as errors.
     - Top bench run ``short`` (reset in mid-frame, then recovery).
     - Passed, top run ``short``
   * - S4
     - ``rst_n`` asserted during a centroid update clears the SRAM's control registers just before its clock edge and can corrupt a word, which the host then never reloads.
     - Medium
     - Every reset marks all 160 centroid words unwritten, and enable cannot take effect until the host has written all of them again (``STATUS.centroids_valid``).
     - Top bench runs ``reset`` and ``axi``.
     - Passed, top run ``reset``
   * - S5
     - The host writes 2,000 to a centroid word while the update engine is between its read of 1,000 and its write of 1,012. The host gets OKAY and its value is lost.
     - Medium
     - Each centroid update is indivisible. A host write to the word is held until the engine has written back, and then overwrites it.
     - Top bench run ``axi`` (host writes during adaptation).
     - Passed, top run ``axi``

Sign-off review
---------------

The first routed top's sign-off failed on one structure in the RTL, which was changed after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - A1
     - The accumulator sets' clock gates take their enable from the close state through the clear decode, whose buffers drive about 200 fF, and a ``nand3_1`` drives the gate over a long wire. The gate's latch is clocked at the root of its own tree, about 1.8 ns before the registers that launch the enable, and functional setup at slow misses by 1.27 ns on 36 endpoints (the first routed top's sign-off).
     - High
     - The enable is a register (``set_enable_q``), loaded one cycle ahead from the slice's set hits and from the close's last write. Only the reset term stays outside the register, so the gates open during reset as before.
     - Top bench (every run), coverage and mutants, and functional setup at slow after the tree and at global route.
     - Passed bench, coverage and mutants. Timing open until sign-off: the adaptation's clock gate enables at global route +2.01 ns at slow, -0.43 ns with 1.7 times the wire capacitance, both at the addend gate (*kinnow_bcl closure at placement, clock tree and global route*)
