bcl_lane port registers and R10, a study on the signed-off lane
=================================================================

R10 asks that the port registers on both sides of each lane boundary see the clock within 0.3 ns of each other.
Flat timing of the signed-off lane (commit d7ef4ed) in the top of commit 4d8f63e puts them 0.669 ns apart at slow and 0.334 ns at fast; the top's own port registers span at most 0.18 ns, so the spread is the lane's.
This record gives the cause and two ECO trials on a scratch flow variant of the signed-off lane.
Neither trial changed the lane that is signed off, and their scripts were not committed: they and the variant were lost with the build folder when the machine was shut down.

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

What closing R10 needs
----------------------

Balancing the port registers belongs in the lane's clock tree synthesis, as a sink group of its own or with its branch taken from the tree's south half, rather than in a route ECO that adds a stage of delay.
Any such change is a change to the signed-off lane: the lane's sign-off, its kit-update ECO and sign-off, the top's route ECO on the new lane views, the top's sign-off and its kit-update ECO and sign-off all follow.
