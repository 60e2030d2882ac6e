Kinnow-BCL specification
========================

Kinnow-BCL is the base classifier of the pulsed-laser sequencing sensor.
The sensor die reads 131,072 wells through 16 copies of the block, and one block serves 8,192 wells.
For every laser frame the readout delivers four time-gate photon counts per well.
The block fits the decay ratio of each well-frame, turns it into a lifetime, classifies (lifetime, intensity) against five centroids, and tracks incorporation pulses per well.
At the end of each pulse it writes a 32-bit call.
Ports, registers and formats are in the Kinnow-BCL interface document; this document gives the behaviour and the arithmetic, bit for bit.
The reference model (``model/``) implements exactly this text.

Levels
------

The top level ``kinnow_bcl`` holds the ingest, the centroid adaptation, the centroid loader, the call output, the AXI4-Lite registers and three SRAMs.
It instantiates the lane partition ``bcl_lane`` four times (``u_lane0`` to ``u_lane3``).
Lane i serves wells with w[1:0] = i, 2,048 of them, kept in four 512x64 SRAMs (bank = local index bits 10:9).

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Macro
     - Count
   * - Well state
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 16, four in each lane
   * - Class sums
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
   * - Centroids
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
   * - Call FIFO
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1

Every SRAM sits behind a wrapper (``rtl/common``) that ties A_DLY high, the BIST inputs inactive and the bit masks to whole-word writes.

Rate
----

A lane takes one well-frame every 12 / NUM_MULT cycles, with NUM_MULT = 3 time-shared 16x16 multipliers: 4 cycles.
A frame of 8,192 wells is 2,048 well-frames per lane, so 8,192 cycles, and 117.6 MHz / 8,192 = 14,355 frames/s against the 9,000 required.
The rate does not depend on the data, because every well-frame occupies its fit slot for all four iterations.

State word
----------

Each well has one 64-bit word in its lane.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - hist
     - The previous frame's gate counts, gate 0 in the low byte.
   * - 43:32
     - ratio
     - Decay ratio of the last fit, unsigned 0.12. Start value of the next fit.
   * - 52:44
     - len
     - Frames in the open pulse, saturating at 511.
   * - 53
     - in_pulse
     - A pulse is open.
   * - 55:54
     - base
     - Dye with the largest margin in the open pulse.
   * - 63:56
     - margin
     - That margin.

After every reset each lane writes the initial word (hist 0, ratio 0x800, all else 0) to all 2,048 addresses, four banks at a time, before ``st_init_done`` rises.

Lane arithmetic
---------------

All quantities are integers.
``>>`` is a shift that rounds toward minus infinity (arithmetic for signed values), and ``clamp(x, lo, hi)`` limits x to [lo, hi].
c_i are the new counts of gates 0 to 3 and h_i the ``hist`` bytes.
The configuration copy is the one selected by ``wf_frame[0]``.

Prepare
~~~~~~~

::

   n    = c0 + c1 + c2 + c3                      # intensity, 0..1020
   n_i  = c_i + h_i                              # two-frame histogram
   N    = n0 + n1 + n2 + n3                      # 0..2040
   S    = n1 + 2*n2 + 3*n3                       # 0..6120
   dim  = (N == 0) or (N < min_photons)
   m    = (S << 14) // N   if not dim else 0     # mean gate index, unsigned 2.14, exact division
   r    = clamp(ratio << 4, r_min << 4, r_max << 4)   # unsigned 0.16

The fit uses two frames of counts, so that a dim frame next to a bright one still has photons to fit.

Fit
~~~

The counts of a truncated exponential over four equal gates follow p_i proportional to r^i.
The maximum-likelihood ratio solves g(r) = m, where g(r) = Q(r) / P(r), P = 1 + r + r^2 + r^3 and Q = r + 2r^2 + 3r^3.
Newton's method on m - g(r) = 0 steps by (m - g) / g'(r) = E / (P g'), with E = mP - Q.
E is formed with three multiplies, and 1 / (P g') depends only on r, so it comes from a reciprocal table.

::

   done = dim;  clamped = 0
   repeat 4 times:
       if not done:
           r2 = (r * r) >> 16                                  # multiply 1, unsigned 0.16
           u  = (m * r) >> 16                                  # multiply 2, unsigned 2.14
           a  = (m + u - 2*16384 - 3*(r >> 2)) >> 2            # signed 4.12, fits 16 bits
           v  = (r2 * a) >> 14                                 # multiply 3, signed 2.14
           E  = m + u - (r >> 2) + v                           # = mP - Q, signed 2.14
           K  = KTAB[r >> 10]                                  # reciprocal table, unsigned 0.10
           d  = (E * K) >> 8                                   # step, signed 0.16
           rn = r + d
           if   rn <= r_min << 4:  rn = r_min << 4; clamped = 1; done = 1
           elif rn >= r_max << 4:  rn = r_max << 4; clamped = 1; done = 1
           if abs(d) <= fit_tol:   done = 1
           r = rn
   unconverged = not done
   ratio_out = r >> 4

``KTAB[i] = min(1023, round(1024 / (P(x) * g'(x))))`` with x = (i + 0.5) / 64, for i = 0 to 63, computed in double precision and rounded half away from zero.
Multiplies 1 and 2 do not depend on each other; multiply 3 needs both.
A fit that stopped (``done``) keeps its slot and its r for the remaining passes, so the rate stays fixed.
Zero photons and fewer than ``min_photons`` give no fit (``st_dim``).
All photons in gate 0 drive r to r_min, and a flat histogram drives it to r_max; both count as ``st_clamped``.
A fit that is neither done nor clamped after four passes counts as ``st_unconverged``.

Lifetime and intensity
~~~~~~~~~~~~~~~~~~~~~~

::

   L = min(4095, (LTAB[r >> 9] * gate_width) >> 8)      # lifetime feature, 12 bits
   I = n                                                 # intensity feature, 12 bits

``LTAB[j] = min(4095, round(-256 / ln(x)))`` with x = (j + 0.5) / 128, for j = 0 to 127.
It is tau / gate width in unsigned 4.8, so L is the lifetime in the units of ``gate_width``.

Classifier
~~~~~~~~~~

The centroid set selected by ``wf_cset`` holds (cL_c, cI_c) for classes c = 0 to 4, unsigned 12.4; class 4 is background.

::

   for c in 0..4:
       dl  = clamp(L - (cL_c >> 4), -2047, 2047)
       di  = clamp(I - (cI_c >> 4), -2047, 2047)
       D_c = dl*dl + di*di                              # 23 bits
   best   = argmin over c = 0..4 of D_c                # lowest c on a tie
   dye    = argmin over c = 0..3 of D_c                # lowest c on a tie
   other  = min over c != dye of D_c
   margin = min(255, max(0, other - D_dye) >> 6)

The margin is the gap from the best dye to the nearest other class, background included, so a frame nearer background than any dye has margin 0.

Pulse state machine
~~~~~~~~~~~~~~~~~~~

::

   if not in_pulse:
       if n >= start_thr and best != 4:
           in_pulse = 1; base = dye; margin = margin_f; len = 1
   elif n < end_thr:
       if len >= min_len: emit call (base, margin, wf_frame)
       else:              st_short_pulse
       in_pulse = 0; base = 0; margin = 0; len = 0
   else:
       len = min(511, len + 1)
       if margin_f > margin: base = dye; margin = margin_f

``margin_f`` is the frame's margin above.
The call carries the pulse's best frame, never the dim frame that ends it.
The written word is hist = this frame's counts, ratio = ratio_out, and the pulse fields above.

Feature record
~~~~~~~~~~~~~~

Every well-frame gives a record on ``ft_``: ``ft_dim`` = dim, ``ft_class`` = best, ``ft_region`` = index[10:6], ``ft_lifetime`` = L, ``ft_intensity`` = I.

Lane order and hazards
~~~~~~~~~~~~~~~~~~~~~~

Well-frames leave the lane (calls, features, write-back) in the order they were accepted.
A well-frame whose index is still in flight waits until the earlier one has written its word back; only a short frame can cause this.
A well-frame waits for its centroid set (loaded and tagged with its region).
Calls wait in a four-entry queue; when it is full the lane stops taking well-frames.

Ingest
------

The ingest takes beats as the interface document describes, splits each into its two well-frames and passes them to the lanes through one register slice per lane.
Beat k of a frame carries wells 2k and 2k+1, so lanes 0 and 1 are fed on even beats and lanes 2 and 3 on odd beats.
Each beat carries the frame number and the centroid-set bit of its region.
The set bit toggles at every region change in the stream and is 0 for region 0 of a frame that follows an enable or a short frame.

Centroid load
-------------

Each lane holds two centroid sets, each tagged with a region and a loaded flag.
The loader reads a region's five words from the centroid SRAM and writes them into one set of every lane, then marks the set loaded for that region.
Region r+1 is loaded into the idle set while region r is classified, but only after every lane has left region r-1.
At every start of running and after every short frame both sets are cleared (``cl_clear``) and region 0 is loaded again, after the flush and update of the closed region have finished.
So a host that rewrites centroids while the block is stopped gets them used from the next frame on.

Centroid adaptation
-------------------

Two accumulator sets (the region being closed and the next one) hold, per class 0 to 4, a count (16 bits) and sums of L and I (24 bits each).
Each sum keeps its carry out of bit 13 in a register until the set's next update, and is read with that carry added, so its value is exact in every cycle.
Each set's registers sit behind their own clock gate, which is open in a cycle in which the addend stage holds a record of that set or the set is cleared, and during reset.
The gate's enable is a register that is decoded one cycle ahead, from the slice's set hits and from the last write of a close, so that the gate's latch sees nothing but that register and the reset.
A feature record with ``ft_dim`` = 0 adds to class ``ft_class`` of the set for ``ft_region``; a dim record only counts toward closing.
A region closes when every lane has delivered its 64 records of that region, or at a short frame once the lanes have drained.
A region with no record is not closed, so its ``SUMS`` words keep its last closed pass.
At close the five classes are written to the sums SRAM (word region*8+c: [15:0] count, [39:16] L sum, [63:40] I sum) and the set is cleared.
If ``CTRL.adapt`` is set, the update engine then steps each class with a non-zero count:

::

   RTAB[q]  = round(2**24 / q), q = 1..256                      # reciprocal of the count
   meanL    = min(65535, (sumL * RTAB[min(count,256)] + 2**19) >> 20)   # unsigned 12.4
   meanI    = min(65535, (sumI * RTAB[min(count,256)] + 2**19) >> 20)
   k        = min(avg_shift, 4)
   step(c, mean) = mean                               if k == 0
                 = c + ((mean - c + (1 << (k-1))) >> k)   otherwise
   cL', cI' = clamp(step(cL, meanL), 0, 65535), clamp(step(cI, meanI), 0, 65535)

One shared multiplier serves both features.
The engine registers the table index from the count one cycle before it reads ``RTAB``, and the multiplier has three register stages (three partial products, then bits 24:0 of the product with their carry, then bits 48:25), so that no carry runs longer than 25 bits in one ``clk`` cycle.
The index register adds one ``clk`` cycle to the update of each class with a non-zero count; the multiplier's third stage adds none, because the intensity mean is ready in the cycle the centroid word arrives, three cycles after its read is granted. Neither changes a result.
The rounded step makes a centroid settle within half an integer unit of its mean from either side.
Because a region is used again only in the next frame, the centroids of frame n+1 reflect the sums of frame n.

Call output
-----------

A round-robin arbiter at ``clk`` takes one call per cycle from the four lane queues, adds the lane number (well = local index * 4 + lane) and writes it into the two-port FIFO on port A.
Port B is read on ``link_clk``.
The pointers cross as Gray codes through two-stage synchronisers, and a two-entry registered stage on ``link_clk`` drives ``call_``.
The FIFO's words cross inside the SRAM, whose port B launches them on ``link_clk``, so the netlist has no path between the clocks for them; they are read only after the synchronised write pointer shows them written.
In the shift mode the pointer bits reach only the deselected data inputs of the synchronisers, so hold between ``clk`` and ``link_clk`` is not checked there.

AXI4-Lite
---------

The slave runs on ``axi_clk``, which is ``clk`` divided by two and timed with it.
Configuration registers are read by the ``clk`` domain directly, except ``CTRL.enable``, which the ingest registers on ``clk`` first, because its paths through frame control would otherwise cross between the two clock trees.
Each beat enters the ingest's input queue one cycle after the pins take it, together with the registered enable of the cycle in which it was taken, and frame control decides a start or a stop with that bit.
The extra ``clk`` cycle is therefore not seen at the interface.
Counters live in the ``clk`` domain and are read directly.
Each cycle's count pulses are registered before they are added, so a counter shows an event one ``clk`` cycle later.
Accesses to the centroid and sums SRAMs are passed to the ``clk`` domain as a request toggle, which an edge detector turns into one request, because an ``axi_clk`` pulse lasts two ``clk`` cycles; a toggle returns the answer.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Relation
   * - ``clk``
     - 8.5 ns
     - 40 ns
     - Master
   * - ``axi_clk``
     - 17 ns
     - 40 ns
     - Generated from ``clk`` by two in func; its own port clock in phase with the others in shift
   * - ``link_clk``
     - 10 ns
     - 40 ns
     - Asynchronous in func

Uncertainty is 3% of the period for setup and 50 ps for hold in every mode.
In ``func``, ``scan_en`` and ``test_mode`` are held at 0.
In ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock port is toggled at 40 ns.
Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``.
Every domain has gated registers: the fit ring and classifier, the centroid sets and accumulators, the register file and the link output stage.
Scan chains hold one clock domain each and never end on a synchroniser's first stage.

Size and NUM_MULT
-----------------

Trial synthesis (Yosys, flat, mapped to the typical library, SRAMs and lanes as black boxes) gave 18,769 cells for the lane, 4,739 of them flip-flops, and 19,977 cells for the top's own logic, against estimates of 17,000 and 12,000.
The fit ring takes about 7,650 of the lane's cells, with about 1,600 for each 16x16 multiplier.
NUM_MULT = 4 would add one multiplier and a second ring for no rate gain.
NUM_MULT = 2 would save about 1,600 cells, which would bring the lane nearer 17,000, but it needs a six-cycle schedule that keeps both multipliers busy in every cycle to reach 9,570 frames/s, and it is not built.
The lane is built with NUM_MULT = 3, which gives 14,361 frames/s in the workload run.

Floorplan
---------

The die is a 2:1 rectangle with its long edge south.
The four lanes stand in one row along the north edge, lane 0 at the west, all in orientation R0, about 20 um apart.
The top's logic and SRAMs fill a strip along the south edge.

Each lane holds its four SRAMs in one column.
From north to south the column holds bank 3 (pins down), band B, bank 2 (mirrored, pins up), bank 1 (pins down) back to back with bank 2, band A, and bank 0 (mirrored, pins up).
Bands A and B are at least 90 um high, because each holds the capture and drive registers of two SRAMs between two facing rows of pins.
The main band (prepare, fit ring, classifier, queues) lies south of bank 0, down to the lane's port edge.
Side channels run beside the column for the bank bus.
All 214 lane signal pins lie within the west 150 um of the lane's south edge, in the same order on every copy.

The lane's size follows from three rules.
Its free area (core less SRAMs and halos) holds the synthesized cells, their scan twins and tie cells at 52%.
The column is 784.5 um wide.
Four lanes over a strip of about 300 um must form a 2:1 die.
A lane of width W then has height 2W - 270 um, and W(2W - 270) less the column's 627,000 um2 must give the free area of about 949,000 um2, so W is 958 um and each side channel 84 um.
The placed lane is 957.6 x 1,655.6 um and the die 3,893.8 x 1,946.7 um, with a strip of 291 um (run record of the lane's placement, and the top's).

In the strip the sums and centroid SRAMs sit west of centre and the call FIFO in the south-east corner, all flush with the south edge and mirrored so that their pins face north into the logic.
The readout pins and the ingest are at the centre of the south edge, the AXI4-Lite and test pins on the west edge and the call stream on the east edge.

Clock structure
---------------

``clk`` reaches every lane through the lane's clock pin, and the lane's own tree then reaches its registers and SRAMs.
The port registers on both sides of the lane boundary must see the clock within 0.3 ns of each other (Kinnow-BCL design review, R10), so the top's tree drives each lane's clock pin early by the lane's insertion delay.
The stock tree builder does most of this from the lane's view written after the lane's tree: it drives the lane pins early by the view's longest clock path and holds the top's ``clk`` register tree back to match.
That path is longer than the one to the lane's port registers (2.86 against 2.43 ns at slow in the top's first tree run, *kinnow_bcl clock tree run*).
After the tree the flow therefore measures the lane's port-register latency on the lane database beside the views, at slow and at fast, and adds buffers in front of each lane pin while the larger of the two corners' errors against the top's registers on that lane's ports falls.
The lane's route ECO moves its port registers again after these buffers are set, so the top's route ECO sets them once more against the final lane (round 4, ``flow/kinnow_bcl/port_window.tcl``): each lane pin gets the number of buffers that brings the middle of the lane's port registers nearest the median of the top's registers on its ports at both corners, and a top register left outside the 0.3 ns window moves to a nearby leaf of its own tree, or under a new leaf fed from that tree (*kinnow_bcl boundary clock window (R10) in the route ECO*).
No layer runs upright over an SRAM, so a lane tree wire between points below and above an SRAM goes round it through a side channel, which the tree builder does not see: the port registers under such wires came 0.2 to 0.3 ns late.
After the tree, and before the SRAM clocks are hung on it, the lane's flow moves each port register under such a wire, or outside 0.06 ns of the others' median at slow, onto a tap of its own tree on its own side of the SRAM (``flow/bcl_lane/port_clock.tcl``); at global route the port registers then span 0.281 ns at slow and 0.177 ns at fast, against 0.469 and 0.334 ns before (*bcl_lane port registers and R10, a study on the signed-off lane*).

Inside the lane the SRAM clock pins are taken off the tree while it is built and hung afterwards on a tap through a ``sg13g2_buf_4`` beside each pin, 1.1 ns ahead of the registers that drive the SRAM's inputs at slow (*Runs*).
At the bank bus's slews the SRAM's data-in hold is 1.02 ns at slow, and the lead pays it without delay cells: the routed lane has its SRAM clocks 1.06 to 1.11 ns ahead at slow and 0.45 to 0.51 ns at fast, and no hold buffer on an SRAM input, where a lead of 0.55 ns had left 1,135 (*bcl_lane clock tree, route and route ECO run*).

At the top the three SRAMs' clock pins are handled the same way, on taps 1.0 ns ahead of their clock's register mean at slow, since the SRAMs' address and data hold is 0.85 ns there.
A lead of about 0.5 ns (0.43 to 0.54 ns in the routed top of commit 6f8ca75, *kinnow_bcl clock tree, route and final run*) left the hold repair at global route 194 buffers to place at the centroid SRAM's inputs, and the route overflowed there (*kinnow_bcl closure at placement, clock tree and global route*).
The call FIFO's ``link_clk`` port cannot lead, because ``link_clk``'s register tree is only about 0.9 ns deep at slow; it takes the root's first tap.
``axi_clk`` is ``clk`` divided by two outside the block, so its registers must tick with ``clk``'s.
The builder holds back only the ``clk`` register tree, and a chain of buffers at the ``axi_clk`` root brings that clock's register mean onto ``clk``'s at slow (4.522 against 4.337 ns, ``runs/kinnow_bcl/top_cts_schedule.txt``).
The readout capture registers stay on the register tree, so that ``rd_ready`` and the readout inputs keep their budgets counted from the mean clock arrival.
An early tap for them came out 1.3 ns ahead of the mean at global route, which failed the port-register skew limit and cost 0.36 ns of setup at the readout inputs; on the tree they are 0.014 ns ahead at slow (*kinnow_bcl clock tree, route and final run*).

A view of the placed lane carries no tree, and the top's tree then takes the lanes as plain sinks of the register tree, with R10 not judged.
Flat timing of the routed design judges R10 register by register (``make flat-timing``; figures in the README, section Targets and results).
