Kinnow-BCL interface
====================

Kinnow-BCL classifies the photon arrival times of 8,192 wells of the sequencing sensor.
Every well-frame (four 8-bit time-gate photon counts of one well in one laser frame) is fitted for its decay ratio, classified against five centroids (four dyes and background), and followed by a pulse state machine that writes a 32-bit call at the end of each incorporation pulse.
This document gives what is seen at the ports and registers of the block (``kinnow_bcl``) and of its lane partition (``bcl_lane``).
The arithmetic that decides each output bit is given in the specification (Kinnow-BCL specification, sections "Lane arithmetic" and "Centroid adaptation").

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 117.6 MHz (8.5 ns). Every lane register and the ingest, adaptation, centroid load and FIFO write side.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising edges aligned to every other ``clk`` rising edge.
   * - ``link_clk``
     - in
     - Call stream clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Asynchronous reset, active low, for all three domains. Minimum assertion: 40 ns. Every register that has a reset is cleared asynchronously and released by its domain's synchroniser.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 bypasses the reset synchronisers for scan.
   * - ``scan_en``
     - in
     - 0 in functional operation. 1 shifts every scan chain and forces every clock gate open.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chains 0 to 3 pass through lanes 0, 1, 2 and 3 in that order, chain 4 and 5 hold the top's ``clk`` registers, chain 6 the ``axi_clk`` registers and chain 7 the ``link_clk`` registers.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Low in RTL, where no chain is stitched yet.

``rst_n`` is released synchronously in each domain by a two-stage synchroniser.
One reset serves all domains, so the domains are always reset together.
While ``rst_n`` is low and for two cycles of each clock after its release, ``rd_ready``, ``call_valid`` and every AXI4-Lite ready and valid output are low, so no port accepts or offers a transfer while the logic behind it is in reset.
After the release the four lanes write an initial state word to all 2,048 of their addresses, which takes 512 ``clk`` cycles.
``rd_ready`` stays low until every lane has finished (``STATUS.init_done``), and rises at most 520 ``clk`` cycles after ``rst_n`` rises.
The centroid and sums memories are not initialised.
A reset marks every centroid word as unwritten, and enable cannot take effect until the host has written all 160 centroid words again (see ``CTRL`` and ``STATUS``).

Readout input (``rd_``, south edge, ``clk``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rd_valid``
     - in
     - A beat is offered.
   * - ``rd_ready``
     - out
     - The beat is taken in this cycle when ``rd_valid`` and ``rd_ready`` are both high. Driven straight from a register.
   * - ``rd_data[63:0]``
     - in
     - Two well-frames. Beat k of a frame carries well 2k in ``rd_data[31:0]`` and well 2k+1 in ``rd_data[63:32]``. Each half holds gates 0 to 3 as bytes, gate 0 in the low byte.
   * - ``rd_sof``
     - in
     - Marks beat 0 of a frame.

A frame is 4,096 beats.
Well w goes to lane w[1:0] under local index w[12:2], and its illumination region is w[12:8] (32 regions of 256 wells, 64 in each lane).
Beats are taken as follows.

* While ``init_done`` is low, ``rd_ready`` is low.
* While the block is not running (``CTRL.enable`` low, or high but no ``rd_sof`` seen since it was set), beats are taken and discarded, and no counter moves. This lets a readout that was cut off by a reset in mid-frame drain up to its next ``rd_sof``.
* A beat with ``rd_sof`` starts a frame if ``CTRL.enable`` is high when the beat is taken. The frame counter (9 bits, from 0 after the block starts running) advances on every frame start but the first.
* A beat of the running frame is passed from the input queue to the lanes when both of its target lanes can accept a well-frame.
* A beat after beat 4,095 without ``rd_sof`` is an overrun beat: it is taken, discarded and counted in ``OVERRUN``.
* A ``rd_sof`` before beat 4,096 ends a short frame, which is counted in ``SHORT_FRAMES``. Its wells never seen keep their state.
* At every frame start the ingest holds the new frame's beat 0 at the head of its four-beat input queue (``rd_ready`` falls once the queue is full) until no lane holds a well-frame of the frame parity that the new frame will use, writes that configuration copy, and then passes the beat to the lanes. After a short frame it also waits until the lanes are empty, the open region is closed and flushed to the sums memory, both centroid sets in every lane are invalidated and region 0 is loaded again. Only short frames and the first frame after enable cost cycles here.
* When ``CTRL.enable`` is cleared, the running frame continues until its end (beat 4,095) or the next ``rd_sof``. The enable as it stands when beat 4,095 or the ``rd_sof`` is taken decides the stop. The block then stops running once the ingest has handled that beat and, after a short frame, its flush has finished. ``STATUS.running`` and ``STALLS`` follow this.

Call output (``call_``, east edge, ``link_clk``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``call_valid``
     - out
     - A call is offered. ``call_valid`` stays high until the call is taken. Driven straight from a register.
   * - ``call_ready``
     - in
     - The call is taken when ``call_valid`` and ``call_ready`` are both high.
   * - ``call_data[31:0]``
     - out
     - The call word, driven straight from a register, held while ``call_valid`` is high and ``call_ready`` low.

.. list-table:: Call word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - well
     - Well number, 0 to 8,191.
   * - 14:13
     - base
     - Dye 0 to 3 with the largest margin seen during the pulse.
   * - 22:15
     - margin
     - That largest margin (see specification, "Classifier").
   * - 31:23
     - frame
     - Frame number (9 bits) of the frame in which the pulse ended.

Calls are lossless.
The four lanes' call queues are served round robin into a 512-word FIFO.
When the FIFO is full the lanes stop taking calls, their queues fill, the lanes stop, and ``rd_ready`` goes low.
Each ``clk`` cycle in which a beat is offered and not taken while running counts in ``STALLS``.
The order of calls is the order in which they leave the arbiter.
Calls of one lane leave in the order of their pulse ends in that lane, and calls of different lanes in the same cycle leave in round-robin order starting after the lane served last.
Calls that one beat makes in two lanes need not reach the arbiter in the same cycle, so the order between lanes is otherwise free.

AXI4-Lite slave (``s_axi_``, west edge, ``axi_clk``)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - Write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data. Byte strobes are honoured for the configuration registers. A centroid word is written whole when any strobe is set.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response. OKAY (0) always, SLVERR (2) for a write to a read-only or unmapped address.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - Read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data. OKAY, or SLVERR and data 0 for an unmapped address.

The slave takes one write (address and data together) and one read at a time.
Address bits 1:0 are ignored.
A read and a write that are both pending are served write first.

.. list-table:: Register map (byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] enable, takes effect at the next ``rd_sof`` once ``STATUS.centroids_valid`` is set. [1] adapt, updates centroids at region close. Writing 1 to [8] clears every counter (reads 0).
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] init_done. [1] running. [2] centroids_valid, all 160 centroid words written since reset.
   * - 0x008
     - ``GATE``
     - RW
     - 0x0002_0A28
     - [7:0] gate_width (lifetime units per gate, 40). [15:8] fit_tol (ratio LSBs of 2^-16, 10). [19:16] min_len (frames, 2).
   * - 0x00C
     - ``THRESH``
     - RW
     - 0x0014_0028
     - [9:0] start_thr (photons, 40). [25:16] end_thr (photons, 20).
   * - 0x010
     - ``MINPH``
     - RW
     - 0x0000_0010
     - [10:0] min_photons (16), the two-frame total below which no fit is made.
   * - 0x014
     - ``CLAMP``
     - RW
     - 0x0FC0_0040
     - [11:0] r_min (2^-12 units, 64). [27:16] r_max (4,032). r_min must not exceed r_max.
   * - 0x018
     - ``ADAPT``
     - RW
     - 0x0000_0003
     - [2:0] avg_shift k, 0 to 4 (larger values read and act as 4).
   * - 0x020
     - ``FRAMES``
     - RO
     - 0
     - Frames started while running.
   * - 0x024
     - ``BEATS``
     - RO
     - 0
     - Beats taken into lanes.
   * - 0x028
     - ``CALLS``
     - RO
     - 0
     - Calls written into the FIFO.
   * - 0x02C
     - ``SHORT_FRAMES``
     - RO
     - 0
     - Frames ended early by ``rd_sof``.
   * - 0x030
     - ``OVERRUN``
     - RO
     - 0
     - Beats past beat 4,095.
   * - 0x034
     - ``STALLS``
     - RO
     - 0
     - Cycles with a beat offered and not taken while running.
   * - 0x038
     - ``UNCONVERGED``
     - RO
     - 0
     - Fits not converged after four iterations.
   * - 0x03C
     - ``CLAMPED``
     - RO
     - 0
     - Fits that reached r_min or r_max.
   * - 0x040
     - ``DIM``
     - RO
     - 0
     - Well-frames with fewer photons than min_photons (no fit).
   * - 0x044
     - ``SHORT_PULSES``
     - RO
     - 0
     - Pulses shorter than min_len, dropped without a call.
   * - 0x400 to 0x7FC
     - ``CENTROID[i]``
     - RW
     - unwritten
     - Centroid SRAM word i = (address - 0x400) / 4 = region * 8 + class (class 0 to 4). [15:0] lifetime, [31:16] intensity, each unsigned 12.4. Words with class 5 to 7 are stored and read but unused.
   * - 0x800 to 0xFFC
     - ``SUMS[i]``
     - RO
     - undefined
     - Sums SRAM word i = (address - 0x800) / 8 = region * 8 + class; address bit 2 selects the high half. The 64-bit word: [15:0] count, [39:16] lifetime sum, [63:40] intensity sum, of the region's last closed pass.

Counters are 32 bits and wrap.
A counter shows an event one ``clk`` cycle after it, and a counter clear also drops the events of the clear's own cycles.
Configuration registers (``GATE``, ``THRESH``, ``MINPH``, ``CLAMP``) are copied into the lanes at each frame start, so a write takes effect for whole frames only, from the next frame start on.
The copy is made just before beat 0 leaves the input queue.
That is a few cycles after its ``rd_sof`` is taken (more after a short frame or at the first frame after enable), or later while the call output stops the lanes.
A write answered before the ``rd_sof`` is taken applies to that frame, and a write answered after it applies to that frame or the next.
``ADAPT`` and ``CTRL.adapt`` are read by the adaptation unit at each region close.
A close follows the region's last beat by some cycles, or more while the call output stops the lanes.
A write answered before that beat is taken applies to the close, and a write answered later applies to that close or the next.

Centroid access ordering
~~~~~~~~~~~~~~~~~~~~~~~~

The centroid SRAM has one port, shared by the host window, the update engine and the centroid loader.
Each update of a centroid word (read, step, write back) is indivisible.
A host write that arrives while the update engine holds the word is held until the engine has written back, and then overwrites the engine's result, so the host's value is the one stored.
A host read returns the word as stored when the read reaches the SRAM.
The loader reads a region's five words only after the update engine has finished that region.

Lane ports (``bcl_lane``, south edge)
-------------------------------------

Every lane port is registered on both sides of the boundary.
All ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock. Reset, the top's synchronised core reset, active low.
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Test and four scan chains.
   * - ``wf_valid``, ``wf_ready``
     - in, out
     - Well-frame handshake.
   * - ``wf_index[10:0]``
     - in
     - Local well index (w[12:2]). Bits 10:6 are the region.
   * - ``wf_counts[31:0]``
     - in
     - Gate counts, gate 0 in the low byte.
   * - ``wf_frame[8:0]``
     - in
     - Frame number. Bit 0 selects the configuration copy.
   * - ``wf_cset``
     - in
     - Centroid set to classify with.
   * - ``cl_valid``, ``cl_clear``, ``cl_set``, ``cl_word[2:0]``, ``cl_data[31:0]``
     - in
     - Centroid load. Word 0 to 4 writes class 0 to 4 of set ``cl_set`` ([15:0] lifetime, [31:16] intensity). Word 5 marks the set loaded for region ``cl_data[4:0]``. ``cl_clear`` marks both sets unloaded.
   * - ``cfg_valid``, ``cfg_copy``, ``cfg_addr[1:0]``, ``cfg_data[31:0]``
     - in
     - Configuration copy write. Address 0 to 3 take the layouts of ``GATE``, ``THRESH``, ``MINPH`` and ``CLAMP``.
   * - ``lc_valid``, ``lc_ready``, ``lc_data[29:0]``
     - out, in, out
     - Calls: [10:0] local index, [12:11] base, [20:13] margin, [29:21] frame.
   * - ``ft_valid``, ``ft_dim``, ``ft_class[2:0]``, ``ft_region[4:0]``, ``ft_lifetime[11:0]``, ``ft_intensity[11:0]``
     - out
     - One feature record for every classified well-frame, in the lane's input order. ``ft_dim`` marks a well-frame without a fit, which the adaptation counts for region closing only. No back-pressure: the top takes one each cycle.
   * - ``st_init_done``
     - out
     - The initial sweep has finished.
   * - ``st_pending[1:0]``
     - out
     - Bit p: the lane holds a well-frame whose frame parity is p, from ``wf_`` acceptance to its state write-back.
   * - ``st_unconverged``, ``st_clamped``, ``st_dim``, ``st_short_pulse``
     - out
     - One-cycle counting pulses.

A well-frame is classified with centroid set ``wf_cset`` only when that set is loaded and tagged with the well-frame's region.
Otherwise the lane waits, and ``wf_ready`` goes low once its input queue is full.
