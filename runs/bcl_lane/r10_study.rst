bcl_lane port registers and R10, a study on the signed-off lane
=================================================================

R10 asks that the port registers on both sides of each lane boundary see the clock within 0.3 ns of each other.
Flat timing of the signed-off lane (commit d7ef4ed) in the top of commit 4d8f63e puts them 0.669 ns apart at slow and 0.334 ns at fast; the top's own port registers span at most 0.18 ns, so the spread is the lane's.
This record gives the cause, two ECO trials on a scratch flow variant of the signed-off lane, and the change to the lane's tree that the flow now makes (commit 89bff45).
The two ECO trials did not change the lane that is signed off, and their scripts were not committed: they and the variant were lost with the build folder when the machine was shut down.

Cause
-----

Lane alone, slow corner, sign-off's parasitics: the 287 boundary registers (data prefixes ``wf_``, ``cl_``, ``cfg_``, ``lc_``, ``ft_``, ``st_``) clock at 2.685 to 3.388 ns, median 2.831 ns.
Against a window of the median -0.06 to +0.14 ns, 3 are early (-0.24 to -0.13 ns) and 46 late (+0.15 to +0.56 ns).

- Most boundary registers have no clock gate, so they hang from the lane's plain register tree.
- The late cluster sits near (340, 520) um: the call FIFO's ``fifo_q`` and ``lc_data`` registers, ``u_config.data_q`` and the pulse unit's ``st_`` and ``ft_`` registers.
  It is clocked from the north half of the H-tree: the driver of ``clknet_6_36_0`` sits at y = 903 um and its wire runs back south to a leaf buffer that the route ECO's clock round added.
- The west port registers also hang from north branches.
- The tree builder balances all sinks of a net to one latency; nothing asks it to hold the port registers in a tighter group than the rest.

Found on the way: ``route_eco::port_register_clock_pins`` (route ECO, clock round) returns every register, not only the port registers, because ``all_inputs`` includes ``clk`` and ``rst_n``, whose fan-out reaches every register.
It is left as it is, since the signed-off lane was built with it.

Trials
------

Each trial was an extra ECO round on a copy of the lane's last route ECO round (``final7``): buffers of eight port registers each (``buf_8``, registers within 80 um of each other) for every register outside the window, fed from a tree net of the same clock gate, then the round's electrical repair and an incremental route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Feed of the new buffers
     - Buffers
     - Routed setup / hold (flow, slow / fast)
     - Flat spread at slow
     - Result
   * - 1
     - The nearest ancestor net on the cluster's own branch, for example ``clknet_4_9_0`` at y = 903 um
     - 23
     - +0.196 / -0.341 ns
     - 0.740 ns (0.669 before)
     - Worse: the late group got later by 0.69 ns (0.75 ns of buffer and wire, ``clkbuf_4_9_0`` at 14 loads and 0.5 pF), and hold repair could not see the new clock nets before they were routed
   * - 2
     - The tree net of the same domain nearest the group, 180 to 220 um away, with fan-out under 8
     - 17
     - not measured
     - not measured
     - Cut off in detailed routing by the machine's shutdown

Why the tree puts them late
---------------------------

Traced on the rebuilt lane (commit 38f922c, rounds ``final`` and ``final3`` of its route ECO, flow's extraction at slow), with the same 287 registers:

- The tree builder splits the register tree's sinks in halves by count. The north half (707 sinks: bands, side channels and the top of the logic region from y = 415 um) has its branch points in the band above SRAM 0 (y = 903 to 979 um), so the registers of that half below SRAM 0 hang from wires that come back south: ``clknet_6_36_0`` runs 483 um from (293, 903) to a leaf buffer at (401, 529).
- No layer runs upright over an SRAM, so every such wire goes round through a side channel. The global route of ``clknet_1_1_0`` from the root at (408, 695) to (388, 903) takes 880 um for 210 um, along Metal5 under SRAM 0 to the west channel, up Metal4 at x = 80 um and back east on Metal3.
- The tree builder and the placement estimate see the straight wire: on the routed lane before the ECO, the placement estimate puts the late groups 0.24 to 0.30 ns earlier than the extraction, the other registers within 0.02 ns. The global route's estimate (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``) is within 0.07 ns of the extraction on every port register (mean +0.019 ns, standard deviation 0.023 ns), so R10 is judged at global route.
- The route ECO's round ``clock`` then adds a leaf buffer in front of the slow leaves of that half, 0.19 ns more.

``make lane-port-arrival`` reports the port registers' arrival, midway between early and late as flat timing takes it, at global route or on a routed stage with its extraction:

.. list-table::
   :header-rows: 1

   * - Lane of 38f922c, stage
     - Slow (ns)
     - Fast (ns)
   * - Global route
     - 2.607 to 3.076, spread 0.469
     - spread 0.334
   * - Routed, before the route ECO
     - 2.580 to 3.027, spread 0.447
     - spread 0.256
   * - After route ECO round ``final3``
     - 2.557 to 3.241, spread 0.684
     - spread 0.347

Trial 3: port registers moved on the tree after it is built
-----------------------------------------------------------

After the tree and before the SRAM clocks are hung on it, ``flow/bcl_lane/port_clock.tcl`` marks every tree net below a wire whose ends lie over an SRAM's width on both sides of it.
Each port register on such a net, or further than a window from the median of the others at slow, has its load moved: the leaf buffer's input when the leaf drives registers only (with the tree builder's dummy loads), else the register's clock pin.
Taps are nets of the same tree, not below a crossing and not below any moved buffer, with fewer than eight loads, within 600 um of a leaf buffer or 150 um of a register, and reached without crossing an SRAM.
All loads try their next tap at once, one placement estimate a round, up to 20 rounds; each then keeps the tried tap that landed nearest the median, and a load on a crossed net moves only to a tap that lands within 0.10 ns of it.
A second pass takes the loads that the first pass's moves together left outside the window.

Variants from the same placed lane (``3_place.odb`` of 38f922c), tree and global route only, four threads; the control at four threads gives the same tree as the flow's eight (33,736 cells, 2,196 hold buffers):

.. list-table::
   :header-rows: 1

   * - Variant
     - Window, tries, accept, reach
     - Moves
     - Spread at global route, slow / fast (ns)
     - Hold buffers
     - Global route
   * - Control (the flow of 38f922c)
     - none
     - 0
     - 0.469 / 0.334
     - 2,196
     - 0 overflow, 2,169,691 um
   * - a
     - 0.08 ns, 10, 0.15 ns, 600 um
     - 27
     - 0.241 / 0.178
     - 2,181
     - 0 overflow, 2,174,860 um
   * - b: a, with the tree builder's dummy loads taken with their leaf
     - as a
     - 27
     - 0.372 / 0.167
     - 2,156
     - 0 overflow, 2,171,397 um
   * - c (committed, 89bff45)
     - 0.06 ns, 20, 0.10 ns, 600 um
     - 33
     - 0.281 / 0.177
     - 2,155
     - 0 overflow, 2,169,403 um
   * - d
     - 0.05 ns, 20, 0.10 ns, 800 um
     - 51
     - 0.338 / 0.159
     - 2,131
     - 0 overflow, 2,172,405 um

Worst slack after the tree's repair is +0.05 ns setup and +0.05 ns hold in every variant.
In c (median 2.761 ns at slow) the early end is the gated tree of ``u_pulse.output_clk``: its 20 port registers sit at 2.648 to 2.672 ns, inside the window by the placement estimate and 0.1 ns early at global route.
The late end is ``u_input.port_q[14]`` at 2.929 ns, whose leaf at the top of the west channel found no tap within 600 um that lands near the median and stays on its crossed net; the next latest is at 2.821 ns.
The variants scatter by 0.13 ns: a move judged by the placement estimate lands up to 0.1 ns off at global route on wires of 400 um and more, and loads moved in one round change each other's taps.
Variant b was a fix to a (dummy loads had kept two leaves from moving), and it came out worse; c and d tighten the window and widen the search.
c is committed as the best of the runs with the dummy-load fix; a stays the best figure and is not the committed code.

Late register after the route ECO
---------------------------------

On run 4's lane after the round ``final`` (``make lane-port-arrival PORT_ODB=5_2_eco_final.odb PORT_SPEF_STEM=5_2_eco_final``) the port registers span 2.639 to 2.960 ns at slow, median 2.728 ns.
Only ``u_input.port_q[14]`` (x = 2.4, y = 1,175.6 um, top of the west channel beside bank 1) lies outside 2.804 ns.
Its leaf ``clknet_leaf_108`` hangs on ``clknet_6_44_0``, whose loads see the clock at 2.79 to 2.82 ns, against 2.52 to 2.56 ns at the inputs of the other west-channel leaves (``clknet_5_5_0`` and ``clknet_5_7_0``); those two nets have 8 and 7 loads, so the tree stage found no tap for the leaf.
The nearest leaf with room whose registers arrive near the median is ``clknet_leaf_99`` (7 loads, ``u_input.queue_q[2][12]`` at 2.735 ns, 156 um away).

Fix (commit dbadec6): in the route ECO's round ``final6`` (``lane_port_clock::rehang_late``), a port register later than the median by more than 0.15 ns at slow moves its clock pin to the nearest clock net of the same tree, within 200 um and fewer than eight loads, whose nearest register arrives within 0.075 ns of the median.
The round after it (``final7``) repairs the hold that the earlier clock costs.
A trial of the round on run 4's ``5_2_eco_final.odb`` moved that one register to ``clknet_leaf_99`` and found no other; a second call on the changed database moved none.

What closing R10 needs
----------------------

- The lane of 89bff45 through its route ECO: whether the ECO's round ``clock`` and the leaf buffers of the rounds ``final`` and ``final6`` keep the port registers within the window (``make lane-port-arrival PORT_ODB=5_2_eco_final7.odb PORT_SPEF_STEM=5_2_eco_final7``).
- Flat timing of that lane in the top built on its views, which adds the top's port registers (at most 0.18 ns apart in the top of 4d8f63e).
- Moves judged at global route instead of the placement estimate would take the scatter out; the tree step has no global route of its own.
