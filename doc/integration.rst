Integration notes
=================

Kinnow-BCL is delivered as one hard block, ``kinnow_bcl``, that contains four placements of the hardened lane ``bcl_lane``.
Sixteen blocks serve the sensor's 131,072 wells.
Ports, registers and formats are in the Kinnow-BCL interface document; these notes give what chip integration needs beyond them.

Hand-off views
--------------

Each level is handed off as one folder of views, ``build/handoff/LEVEL/VARIANT``, which is built from the flow's results and never committed.
The flow variant ``base`` is the closed run of the level and ``eco`` the late kit-update ECO of it.
``make lane-handoff`` and ``make top-handoff`` write one level of ``FLOW_VARIANT`` (``base`` by default), and ``make handoff`` writes both levels for both variants.
The targets read the final database of the level and run no stage of the flow, so the level must have been finished first: ``make lane-final``, ``make top-final`` on the lane views of ``make lane-abstract``, or the kit-update ECOs with ``make lane-kit-eco-views``.
A view that cannot be made stops the target with an error.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout
     - ``LEVEL.gds``
     - The flow's ``6_final.gds``. The top's holds the SRAMs' and the lanes' layout in place of their abstracts.
   * - Abstract
     - ``LEVEL.lef``
     - ORFS ``generate_abstract`` (``write_abstract_lef -bloat_occupied_layers``) on ``6_final.odb``
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ORFS ``generate_abstract`` (``write_timing_model``) on ``6_final.odb`` with that corner's SPEF below, one corner in each openroad run, and the flow's final SDC without the clock ports' driving cells
   * - Netlist
     - ``LEVEL.v``
     - ``6_final.odb`` without its physical-only cells (fill), as the flow writes ``6_final.v``. The top's netlist holds the lanes as instances of ``bcl_lane``, whose netlist is the lane's own view.
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX on ``6_final.odb`` with the kit's rules, for ``eco`` the kit update's rules (see below). The top's file covers the top's own nets; each lane instance takes the lane's file.
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The committed SDC of each mode, unchanged
   * - Pin order (lane)
     - ``bcl_lane.pin_order.tsv``
     - Written by the lane's pin script at floorplan and checked pin for pin against ``6_final.odb``. The kit ECO keeps every pin, so ``eco`` takes the closed lane's file.

Each folder also holds ``handoff.txt``, which names the database, the SDC, the extraction rules and the lane views that the views were made from.

All three corners share one extraction rules file, the kit's nominal OpenRCX rules, which the flow reads as ``RCX_RULES`` and sign-off reads from the kit's LibreLane copy (the kit-update script checks that the two are identical).
The corner SPEFs therefore come from one extraction and differ only in capacitance, which is scaled by 1.12 at slow, 1.0 at typical and 0.88 at fast, the route ECO's scales for its corners (*bcl_lane clock tree, route and route ECO run*, section Route ECO), with the kit's via resistances.
For ``eco`` the rules are the kit update's copy, with 10% more capacitance on Metal1 to Metal5 (*bcl_lane late kit update by ECO*).

The lane views that the top's flow and sign-off read (``make lane-abstract``) are made the same way, each corner on its own scaled SPEF.
The top's views are made the same way, with each lane timed by the lane views of the same variant that the top was built on.

Clocks
------

* ``clk`` is the core clock at 117.6 MHz (8.5 ns).
* ``axi_clk`` must be ``clk`` divided by two outside the block, with its rising edges aligned to every other ``clk`` rising edge. The block times ``clk`` and ``axi_clk`` paths against each other and has no synchroniser between them, so a phase error between the two clocks comes straight off those paths' slack.
* ``link_clk`` comes from the output serializer at 100 MHz and is asynchronous to ``clk``. Only the call FIFO's read side and the call stream run on it.
* In shift mode the tester drives all three clock ports at 40 ns, in phase.

Reset
-----

* ``rst_n`` is asynchronous and active low, and serves all three domains. Hold it low for at least 40 ns. Every register that has a reset is cleared asynchronously and released by its domain's synchroniser.
* After release the lanes initialise their state memories in 512 ``clk`` cycles, and ``rd_ready`` stays low until they are done.
* A reset marks every centroid word unwritten. The host must write all 160 centroid words again before enable takes effect.

Ports and timing budgets
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Budget outside the block
   * - ``rd_``
     - South, centre
     - ``clk``
     - Inputs arrive 5.5 ns after the clock; ``rd_ready`` is needed 5.5 ns before the next edge
   * - ``call_``
     - East
     - ``link_clk``
     - 4.0 ns in and out of 10 ns
   * - ``s_axi_``
     - West
     - ``axi_clk``
     - 7.5 ns in and out of 17 ns
   * - ``scan_``, ``test_mode``, ``scan_en``, ``rst_n``
     - West
     - none
     - 10 ns in and out of 40 ns in shift mode

Budgets count from the mean clock arrival at the block's port registers.
Every output is driven from a register, and every input goes into a register near its pin.

Constraints by mode
-------------------

Each level has one SDC for each mode, and the hand-off gives them as committed.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Clocks
     - Port budgets
     - Test ports
   * - ``kinnow_bcl``, ``func``
     - ``clk`` 8.5 ns, ``axi_clk`` generated from ``clk`` by two, ``link_clk`` 10 ns and asynchronous
     - As in the table above. ``rst_n`` reaches its synchronisers within 8.5 ns and has no hold check; the call FIFO's pointers cross within 8.5 ns each way
     - ``scan_en`` and ``test_mode`` held at 0; the scan ports get a quarter of their clock's period
   * - ``kinnow_bcl``, ``shift``
     - All three at 40 ns, each created on its own port, in phase
     - 10 ns in and out against each port's own clock; ``rst_n`` reaches every register, the lanes' included, within 8.5 ns of ``clk``'s edge at the port
     - ``scan_en`` and ``test_mode`` held at 1
   * - ``bcl_lane``, ``func``
     - ``clk`` 8.5 ns
     - 4.25 ns in and out, since the top registers every lane port beside the lane's pins
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``bcl_lane``, ``shift``
     - ``clk`` 40 ns
     - 10 ns in and out
     - ``scan_en`` and ``test_mode`` held at 1

Every mode has 5% early and late derates on cells and nets, a hold uncertainty of 50 ps and a setup uncertainty of 3% of the period.
Each SDC sources ``/opt/signoff/sdc.tcl`` from the sign-off tool, whose ``at_mean_arrival`` sets the port delays against the register nearest the mean clock arrival, so a timer outside the project needs that file beside the SDC.
The flow reads the same files with ``SDC_FREE_TEST_PORTS`` set, which leaves ``scan_en`` and ``test_mode`` free in ``func`` so that the shift paths are repaired as well.
Leave it unset when timing the block.

Test
----

* ``test_mode`` and ``scan_en`` are 0 in functional operation.
* Eight scan chains. Chains 0 to 3 pass through lanes 0 to 3 in that order, chains 4 and 5 hold the top's ``clk`` registers, chain 6 its ``axi_clk`` registers and chain 7 its ``link_clk`` registers.
* ``scan_en`` opens every clock gate. ``test_mode`` bypasses the reset synchronisers, so ``rst_n`` controls every register's reset directly.

Lane partition
--------------

The lane is placed four times in orientation R0, in one row along the north edge, lane 0 at the west.
Its supply pins are its TopMetal1 straps, and the top's grid joins them from TopMetal2.
Its 214 signal pins lie on its south edge (y = 0) within the west 150 um, in the same order on every copy, at a pitch of 0.48 um with 1.44 um between groups, alternating on Metal2 and Metal4 from Metal2 at the west.
The order below is that of the lane's placement run (``runs/bcl_lane/pin_order.tsv``), and the hand-off's ``bcl_lane.pin_order.tsv`` gives each pin's position, layer and x.

.. list-table::
   :header-rows: 1

   * - Positions
     - x (um)
     - Ports, west to east
   * - 0 to 54
     - 4.80 to 30.72
     - ``wf_valid``, ``wf_ready``, ``wf_index[10:0]``, ``wf_counts[31:0]``, ``wf_frame[8:0]``, ``wf_cset``
   * - 55 to 92
     - 32.16 to 49.92
     - ``cl_valid``, ``cl_clear``, ``cl_set``, ``cl_word[2:0]``, ``cl_data[31:0]``
   * - 93 to 128
     - 51.36 to 68.16
     - ``cfg_valid``, ``cfg_copy``, ``cfg_addr[1:0]``, ``cfg_data[31:0]``
   * - 129 to 140
     - 69.60 to 74.88
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 141 to 172
     - 76.32 to 91.20
     - ``lc_valid``, ``lc_ready``, ``lc_data[29:0]``
   * - 173 to 206
     - 92.64 to 108.48
     - ``ft_valid``, ``ft_dim``, ``ft_class[2:0]``, ``ft_region[4:0]``, ``ft_lifetime[11:0]``, ``ft_intensity[11:0]``
   * - 207 to 213
     - 109.92 to 112.80
     - ``st_init_done``, ``st_pending[1:0]``, ``st_unconverged``, ``st_clamped``, ``st_dim``, ``st_short_pulse``

Bus bits run from bit 0 at the west within each group.
The lane's timing views are written one corner in each openroad run, because with several corners loaded the fast view would take the slow clock-to-output and hide hold misses at the top.

Clock schedule
--------------

The lane's insertion delay is 2.57 to 2.76 ns at slow and 1.28 to 1.36 ns at fast, taken as the mean clock arrival of the registers around each SRAM (*bcl_lane clock tree, route and route ECO run*).
Without a schedule at the top, the lane's registers would clock about 1.5 ns after the top registers that feed them, and about 680 boundary bits would need delay cells, which the kit update bans (Kinnow-BCL design review, R10).
The top's tree therefore drives each lane's clock pin early by the lane's insertion delay.

The stock tree builder does most of it.
A lane view written after the lane's tree carries the tree's shortest and longest path, and the builder drives the lane pins early by the longest one and holds the top's ``clk`` register tree back to match.
The longest path is longer than the path to the lane's port registers (2.86 against 2.43 ns at slow in the top's first tree run, *kinnow_bcl clock tree run*).
After the tree the flow measures the lane's port-register latency on the lane database beside its views, one corner at a time, and adds buffers in front of each lane pin, one at a time, while the larger of the slow and fast errors against the top's registers on that lane's ports falls.
The top's tree procedures are in ``flow/kinnow_bcl/clock_tree.tcl``, ``lane_clock.tcl`` and ``lane_latency.tcl``, and the schedule is written after the tree, after the taps and after repair.

The lane's route ECO moves its port registers after the top's tree has set those buffers, so the top's route ECO sets them again against the final lane (round 4, *kinnow_bcl boundary clock window (R10) in the route ECO*) and moves any top register on a lane's ports that falls outside the 0.3 ns window onto another leaf of its tree.
After it, flat timing of run 11 (both netlists, sign-off's SPEF) gives, for the closed design and for the kit-update ECO:

.. list-table::
   :header-rows: 1

   * - Lane
     - Delay buffers at its pin
     - Top's registers on its ports, slow (ns)
     - Lane's port registers, slow (ns)
     - Spread slow / fast (ns)
     - ECO: spread slow / fast (ns)
   * - ``u_lane0``
     - 3
     - 4.122 to 4.316
     - 4.126 to 4.301
     - 0.194 / 0.133
     - 0.247 / 0.105
   * - ``u_lane1``
     - 2
     - 4.125 to 4.309
     - 4.218 to 4.393
     - 0.268 / 0.110
     - 0.214 / 0.114
   * - ``u_lane2``
     - 3
     - 4.244 to 4.491
     - 4.331 to 4.506
     - 0.262 / 0.163
     - 0.279 / 0.163
   * - ``u_lane3``
     - 5
     - 4.370 to 4.521
     - 4.445 to 4.619
     - 0.249 / 0.103
     - 0.233 / 0.120

Across the boundary setup is +2.214 ns at slow and hold +0.087 ns at fast (ECO: +1.792 and +0.095 ns).
R10 holds on the closed design with 32 ps to spare and on the kit-update ECO with 21 ps. The ECO's lanes come about 0.1 ns later at slow than the closed design's, so its top's kit ECO sets stronger delay buffers at the clock pins of ``u_lane1`` to ``u_lane3`` (*kinnow_bcl late kit update by ECO*, section Boundary clock window on the ECO): the delay buffers at the lane pins differ between the two variants.
A chip that places the block must keep the lane pins' buffers and the top's tree as they are.

The other clocks of the top follow the same tree:

* The three SRAMs' clock pins are taken off the tree while it is built and hung on taps of their own, 1.0 ns ahead of their clock's register mean at slow (Kinnow-BCL specification, section Clock structure).
* ``axi_clk``'s registers are brought onto ``clk``'s mean at slow by a chain of buffers at the ``axi_clk`` root: 4.522 against 4.337 ns (``runs/kinnow_bcl/top_cts_schedule.txt``).
* The readout capture registers stay on the register tree, 0.014 ns ahead of the ``clk`` mean at slow (*kinnow_bcl clock tree, route and final run*), so the readout budgets count from the mean as the table above states.


Power and IR drop
-----------------

Signals are routed on Metal2 to Metal5. The lane's grid uses Metal5 and TopMetal1, the top's grid Metal5, TopMetal1 and TopMetal2.
The static IR-drop limit of 3% per rail is shared: at most 2% inside each lane and at most 1% from the block's supply pins to the lanes' supply pins (Kinnow-BCL design review, R12).

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Measured
     - Run
   * - Inside each lane
     - 2%
     - 0.193% (2.32 mV); ECO 0.199% (2.39 mV)
     - Lane sign-offs, run 8 (the README, section Targets and results)
   * - Top, at the lanes' supply pins
     - 1%
     - 0.053% (0.64 mV VDD, 0.63 mV VSS); ECO 0.054% (0.65 mV VDD, 0.64 mV VSS)
     - ``make ir-sum``, run 11
   * - Top, its own cells
     - 3%
     - 0.080% (0.96 mV); ECO 0.081% (0.97 mV)
     - Top sign-offs, run 11
   * - Sum at each lane's pins
     - 3%
     - 0.247% on VDD, 0.238% on VSS; ECO 0.253% and 0.245%
     - ``make ir-sum``, run 11

Sign-off feeds the top's grid at every TopMetal2 strap, so the top's share is small.
It becomes a real figure once the bump or pad positions are given as sources, and until then R12 passes by number only.

Antennas at macro pins
----------------------

The antenna rule counts a driver or diode only from the metal layer that joins it to the gate.
The router's check, and sign-off's, read a macro through its LEF, so neither sees a lane's gates and drivers (the lane's abstract has no antenna values) or the wire inside an SRAM between its pin and its gates, which takes up to 41% of the limit.
Before global routing the top therefore places an ``sg13g2_antennanp`` two rows out from each input pin of a lane or SRAM and one beside each standard cell that a lane or SRAM output drives (``flow/kinnow_bcl/pre_global_route.tcl``).
Inside the lane, each input port has a diode of its own in the first row.

``make antenna-gds`` runs the kit's antenna deck on the top's GDS, which holds the lanes' and SRAMs' layout, with each driver and diode credited only from the layer that joins it, and fails on any ratio over 220 against the limit of 200 (``scripts/antenna_gds.sh``; a ratio up to 220 may stand, and such markers are listed).
``make antenna-gds-fails`` shows it failing on small layouts that break the rule, one of them a diode joined only on Metal4, which the kit's own deck passes.

What was checked
----------------

* Run 11 (``make signoff`` in a clean checkout of 457b622 over the build folder of runs 8 to 10, which took the lane's items from run 8; *Rebuild from committed files (make -j2 signoff)*): the lane, the top, the lane's kit-update ECO and the top's kit-update ECO pass sign-off (SIGNOFF PASS, 29, 30, 30 and 31 checks; the top ECO with setup +0.212 ns at slow and hold +0.082 ns at fast under the updated rules).
* On the closed design and on the ECO alike, flat timing in both modes at both corners (R10 among them), the IR-drop sum, the scan flush of both levels' final netlists (with broken copies that fail; Kinnow-BCL verification, section "Netlist checks") and both floorplan and scan target checks pass. The lane's Liberty view has no path from its reset pin to its registers, so only flat timing times ``rst_n`` into the lanes (shift setup +2.249 ns at slow, ECO +2.147 ns).
* The reset X check reads the RTL and the synthesised netlists, which the ECO keeps.
* ``make handoff`` wrote every view of both levels for both variants from the databases of run 11: GDS, LEF, a Liberty view and a SPEF at each corner, the netlist, both SDC files, and the lane's pin order, checked pin for pin against the lane database. A pin order with one pin moved, a SPEF of an unrouted database and a GDS of a stage other than the final one each stop the target (tried on the placed lane).
* Nothing compares the Liberty views with the layout's own timing, and sign-off does not judge this either.
