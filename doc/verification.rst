Kinnow-BCL verification
=======================

The block and its lane partition are checked against a reference model written in Python.
The model computes every output bit from the Kinnow-BCL specification and the Kinnow-BCL interface document.
A generator plays stimulus through the model and writes case files, which the two testbenches replay into the RTL and compare.
Unit tests check the model itself against double-precision computations.

Reference model
---------------

The model lives in ``model/`` and needs Python 3.11 with numpy for the unit tests only.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bcl_lane.py``
     - The lane, bit for bit: state memory of 2,048 words initialised as after reset, two configuration copies, two centroid sets with region tags, prepare, fit, lifetime, classifier and pulse state machine. ``KTAB``, ``LTAB``, ``build_ktab()``, ``build_ltab()`` and the double-precision ``ktab_real()`` and ``ltab_real()`` are importable for table comparisons.
   * - ``bcl_top.py``
     - The block: ingest rules, frame counter, configuration copy per frame parity, four lanes, centroid loading, region sums and close, update engine (``RTAB``, rounding, k), register map, centroid written mask and counters. It keeps the means and k of each centroid word's last update, so that ``step_of()`` gives the word that update would write had it read another value.
   * - ``well_data.py``
     - Synthetic readout: dye pulses, background frames and Poisson gate counts of a truncated exponential.
   * - ``lane_case.py``, ``lane_stream.py``, ``lane_cases.py``
     - Lane case writer, region-ordered feeding with centroid prefetch, and the seven lane cases.
   * - ``top_case.py``, ``top_cases.py``
     - Top case writer and the twelve top cases.
   * - ``gen_cases.py``
     - Writes every case file into ``tests/cases``.

The model applies each input in stimulus order and has no notion of time.
A well-frame is classified as soon as its centroid set is loaded and tagged with its region, with the configuration copy of its frame parity.
At the top, each beat runs its two well-frames through the lanes at once, and a region's centroids are read from the centroid memory when the stream enters the region.
This matches the block because the loader reads a region only after the update engine has finished it, and because the case rules below keep every other access out of the way.

Where the specification leaves a choice, the model takes the following behaviour.

.. list-table::
   :header-rows: 1

   * - Subject
     - Model behaviour
   * - ``FRAMES``
     - Counts every frame start while running, the first after enable included.
   * - Unimplemented register bits
     - Read as 0. ``CTRL`` keeps bits 1 and 0, ``GATE`` bits 19 to 0, ``THRESH`` 0x03FF03FF, ``MINPH`` bits 10 to 0, ``CLAMP`` 0x0FFF0FFF.
   * - ``ADAPT``
     - A value above 4 is stored and read as 4.
   * - ``CTRL`` bit 8
     - Clears the counters only when byte strobe 1 is set.
   * - Centroid written mask
     - Only host writes to words of class 0 to 4 count toward the 160. A centroid write with no strobe set writes nothing.
   * - ``rd_sof`` with enable low
     - A running frame that is not complete counts as a short frame and is flushed. The block stops and discards the beat.
   * - ``CTRL.enable`` at a ``rd_sof`` and at beat 4,095
     - Taken as it stood when that beat was taken, which in stimulus order is after every write of an earlier op and before any write of a later one.
   * - Lane configuration after reset
     - Both copies hold the register reset values. Every lane case writes both copies after each reset, before the next well-frame.

Synthetic data
~~~~~~~~~~~~~~

Each gate count is a Poisson sample with mean ``photons * r^i / (1 + r + r^2 + r^3) + background / 4``, with ``r = exp(-40 / tau)`` for ``gate_width`` 40, limited to 255.
A well follows a random schedule of background frames and pulses of one to five frames. A pulse may change dye or blink to a third of its brightness.

.. list-table:: Dyes
   :header-rows: 1

   * - Class
     - Lifetime tau
     - Photons per frame
   * - 0
     - 18
     - 120
   * - 1
     - 32
     - 75
   * - 2
     - 52
     - 160
   * - 3
     - 85
     - 95
   * - 4 (background)
     - flat
     - 4

The default centroids sit at each dye's (tau, photons) and at (60, 4) for background, moved by a few units per region so that a wrong region tag changes results.
Corner inputs are added by hand: zero photons, all photons in gate 0 or gate 3, flat histograms, 255 in every gate, totals one below and at ``min_photons``, and intensities exactly at ``start_thr`` and ``end_thr``.
Frames that must open, continue or end a pulse with a given margin are chosen by running candidate counts through the lane model.

Case files
----------

``python3 model/gen_cases.py`` writes all case files into ``tests/cases`` from fixed seeds, and two runs give identical files.
Each file is ``$readmemh`` text, one hex word per line, after a first line that names the generator.

Lane cases
~~~~~~~~~~

``lane_NAME.stim`` holds one 64-bit op per line, ``[63:60]`` op.

.. list-table::
   :header-rows: 1

   * - Op
     - Fields
     - Action
   * - 0x0
     -
     - End of stimulus.
   * - 0x1
     - [34] copy, [33:32] address, [31:0] data
     - One cycle of ``cfg_valid``.
   * - 0x2
     - [36] set, [34:32] word, [31:0] data
     - One cycle of ``cl_valid``.
   * - 0x3
     -
     - One cycle of ``cl_clear``.
   * - 0x4
     - [52:42] index, [41] cset, [40:32] frame, [31:0] counts
     - ``wf_valid`` held until accepted.
   * - 0x5
     - [15:0] cycles
     - Idle.
   * - 0x6
     -
     - Wait until ``st_pending`` is 0 for 4 consecutive cycles.
   * - 0x7
     - [7:0] P
     - ``lc_ready`` high with probability P/256 each cycle, always for 255.
   * - 0x8
     - [16] clock stopped, [15:0] cycles
     - ``rst_n`` low for the given cycles (at least one), then wait for ``st_init_done``. Outputs counted so far stay counted. With [16] set, ``clk`` stays low from the fall of ``rst_n`` until three quarters of a cycle after its rise, so no rising edge falls inside the reset.
   * - 0x9
     - [15:0] cycles
     - Wait for a cycle with ``st_clamped`` high, then as op 0x8 with ``clk`` running. ``rst_n`` falls a quarter cycle after that cycle's falling edge, once the pulse has been counted.

``lane_NAME.calls`` holds the count and then each ``lc_data`` in order.
``lane_NAME.feat`` holds the count and then each record: [32] dim, [31:29] class, [28:24] region, [23:12] lifetime, [11:0] intensity.
``lane_NAME.stats`` holds the totals of ``st_unconverged``, ``st_clamped``, ``st_dim`` and ``st_short_pulse``.
The bench resets the lane, waits for ``st_init_done`` and plays the ops.

Top cases
~~~~~~~~~

``top_NAME.stim`` holds one 96-bit op per line, ``[95:92]`` op.

.. list-table::
   :header-rows: 1

   * - Op
     - Fields
     - Action
   * - 0x0
     -
     - End.
   * - 0x1
     - [64] rd_sof, [63:0] rd_data
     - One beat, ``rd_valid`` held until accepted, the next beat offered in the next cycle.
   * - 0x2
     - [31:0] cycles
     - Idle, ``rd_valid`` low.
   * - 0x3
     - [80] SLVERR expected, [75:64] address, [35:32] strobes (0 means 0xF), [31:0] data
     - AXI write, blocking until the response.
   * - 0x4
     - [82] either, [81] print only, [80] SLVERR expected, [75:64] address, [63:32] second value, [31:0] expected data
     - AXI read, blocking. With [82] set the data must equal [31:0] or [63:32].
   * - 0x5
     - [63:32] mask, [31:0] value
     - Poll ``STATUS`` until ``STATUS & mask == value``.
   * - 0x6
     - [31:0] count
     - Wait until the calls received since the last clearing reset number count and none arrives for 2,000 ``clk`` cycles.
   * - 0x7
     - [7:0] P
     - ``call_ready`` probability, as for ``lc_ready``.
   * - 0x8
     - [16] clear, [15:0] ns
     - ``rst_n`` low for the given time, at once. Clear forgets the calls received so far.
   * - 0x9
     - [50] align, [49:48] window, [47:32] cycles, [16] clear, [15:0] ns
     - ``rst_n`` falls that many ``clk`` cycles into the next op; an AXI access that the reset cuts off is dropped unchecked, and the bench prints how many were dropped. With [50] set it falls at the first falling edge after that at which the count of rising edges since the last release of ``rst_n``, modulo 4, equals [49:48].

The bench resets the block before the first op.
``top_NAME.calls`` holds the count and then every call expected after the last clearing reset.
Benches compare calls as a multiset, and check that the calls of each well arrive in the order in which the ``.calls`` file lists them (frame numbers restart after a stop).

Case rules
~~~~~~~~~~

The generator keeps every expected value independent of timing.

* A lane centroid set is written only after an op 0x6, or once 32 well-frames have been accepted since the last well-frame that used the set's present contents.
* A lane configuration copy is written only after an op 0x6, or once 32 well-frames have been accepted since the last well-frame of that parity.
* At most one lane well-frame waits for an unloaded set before the ops that load it.
* A lane reset follows an op 0x6 with ``lc_ready`` always high. One well-frame may come between them. With op 0x8 the bench resets in the cycle after the lane takes it, while it is still in the port register, so the reset loses it and the model leaves it out. With op 0x9 that well-frame must be classified at once, clamp and end no pulse, so that the reset catches its own ``st_clamped`` pulse; its record and pulse stay counted.
* At the top, centroid words of classes 0 to 4 are written only while the block is stopped, except in the last part of ``top_axi``. There the host writes words of a region while that region's update runs, and each such word is read back with op 0x4 bit 82. The read accepts the host's value, stored after the engine's write-back, or the engine's step of the host's value, for a write that reached the memory before the engine's read. No later frame uses these words. ``CTRL.adapt`` and ``ADAPT`` change only after an op 0x6, so no region close is pending.
* Counters other than ``BEATS`` and ``FRAMES``, and the sums and centroid memories, are read after an op 0x6, or after a frame's first beat when they belong to the frame before a short frame.
* ``BEATS`` counts beats as they enter the lanes, so a read in mid-frame follows 100 idle cycles.
* ``STALLS`` and memory words never written are read print only.
* The op after an op 0x9 is an idle, a centroid or sums window read, or a write of the value that the word already holds.
* Between clearing resets, the calls of each well carry rising frame numbers with at most one restart. The bench allows a restart for every reset and for every write that sets ``CTRL.enable``, but it reads that write's strobes after they have been scrambled, so it counts such a write only some of the time.

Cases
-----

The lane bench selects ``tests/cases/lane_NAME`` with ``+case=NAME``. The top bench selects ``tests/cases/top_NAME`` with ``+case=NAME`` and takes the ``link_clk`` period in picoseconds from ``+link_ps``.
Cycles are ``clk`` cycles of one RTL run from reset to the end op.
R1 to R6, S4 and S5 name the rows of the Design review that a case covers.

.. list-table:: Lane cases
   :header-rows: 1

   * - Case
     - Plusargs
     - Stimulus lines
     - Calls
     - Cycles
     - Checks
   * - ``lane_fit``
     - ``+case=fit``
     - 3,819
     - 29
     - 15,951
     - Fit and classifier corners under six configurations: zero photons, gate 0 only, gate 3 only, flat and saturated histograms, the ``min_photons`` boundary, ``fit_tol`` 0 and 255, ``r_min`` equal to ``r_max``, ``gate_width`` 0, 1 and 255, and random counts. Centroid sets with ties, far centroids that clamp the distances, a dye tied with background, and fractional 12.4 values.
   * - ``lane_pulse``
     - ``+case=pulse``
     - 10,317
     - 731
     - 38,163
     - Realistic pulses over 14 frames, and constructed wells: a dye pulse ending in a dim frame, a pulse whose middle frames are nearest background (margin 0), a pulse opened with margin 0, short pulses, base changes, saturated gates, intensity exactly at ``start_thr`` and ``end_thr``. Then come ``min_len`` 0, 1, 5 and 15, ``start_thr`` and ``end_thr`` 0, and frame numbers wrapping from 511 to 0.
   * - ``lane_config``
     - ``+case=config``
     - 4,730
     - 405
     - 17,835
     - A different configuration every frame (R2), the next copy written while the previous frame's well-frames are still in the lane, so both copies are in use at once. Frames of 24 well-frames follow.
   * - ``lane_cset``
     - ``+case=cset``
     - 4,340
     - 191
     - 18,176
     - Regions in shuffled order with 1 to 64 well-frames, centroids rotated per region, well-frames waiting for a set that is not loaded or tagged with another region, both sets tagged with one region but holding different centroids, ``cl_clear`` and reload. A reset with set 0 loaded follows, after which a region 0 well-frame waits for the load of set 0 and is classified with the new centroids.
   * - ``lane_reset``
     - ``+case=reset``
     - 1,614
     - 67
     - 8,606
     - 128 wells with pulses open at each reset. After an op 0x6 the lane takes one more well-frame and is reset in the next cycle, first with ``clk`` stopped and then with ``clk`` running. The well-frame must be lost both times, and the wells start again from the initial state word. Last, a well-frame with every photon in gate 3 clamps, and the lane is reset with ``clk`` running while its ``st_clamped`` pulse is high. The pulse must be counted once and must not reappear after the release.
   * - ``lane_backpressure``
     - ``+case=backpressure``
     - 3,683
     - 1,680
     - 27,515
     - A call every second frame from each well, with ``lc_ready`` probability 255, 32, 4, 1, 128 and 200.
   * - ``lane_scoreboard``
     - ``+case=scoreboard``
     - 2,662
     - 102
     - 64,639
     - The same index back to back 2 to 8 times, two and three indices interleaved, repeats at every distance from 1 to 30, one index in both sets, a 600-frame pulse (``len`` saturates at 511, frame number wraps), random indices from a pool of eight.

.. list-table:: Top cases
   :header-rows: 1

   * - Case
     - Plusargs
     - Stimulus lines
     - Calls
     - Cycles
     - Checks
   * - ``top_reset``
     - ``+case=reset``
     - 36,649
     - 1,289
     - 104,170
     - Register reset values, init sweep, no call in frame 0 (R1), an access in the first cycle after a reset, enable without all 160 centroid words (beats discarded, ``STATUS.centroids_valid`` low with 159 words), frame 0 again after the reset. Then a reset in a running frame (S4): enable without rewriting the centroids leaves ``STATUS.centroids_valid`` low, discards a whole frame and moves no counter. After all 160 words are written with other values, beats before the next ``rd_sof`` are still discarded, and the frames from that ``rd_sof`` run with the new centroids. Then 16 resets that fall 1 to 16 ``clk`` cycles into a centroid or sums window access (op 0x9), so at every step from the address to the answer: the bench drops the access unchecked (13 of the 16 fell inside one), and after each init sweep three window reads must return their own words. Last, four times 48 and 64 beats with every photon in gate 3, which clamp every record (``CLAMPED`` reads 96 after the first 48), each followed by a reset 8 to 11 cycles after its last beat in another of the four cycles of the lanes' window, so one reset falls on the lanes' ``st_clamped`` pulses. Every counter must read 0 after each release.
   * - ``top_config``
     - ``+case=config``
     - 24,838
     - 1,188
     - 54,886
     - ``GATE``, ``THRESH``, ``MINPH`` and ``CLAMP`` changed in the middle of every frame, whole or byte by byte, taking effect from the next frame (R2).
   * - ``top_pulses``
     - ``+case=pulses +link_ps=4000``
     - 20,655
     - 1,982
     - 45,906
     - Calls over five frames of 8,192 wells (R3), ``link_clk`` faster than ``clk``, ``call_ready`` probability 200.
   * - ``top_adapt``
     - ``+case=adapt``
     - 20,860
     - 1,571
     - 53,038
     - Dye centroids started 12 units long and 20 units dim move toward the data (R5) with k = 1, 1, 4, 0 and 7 (acting as 4), the last frame with ``CTRL.adapt`` off. Centroids and sums are read back after every frame.
   * - ``top_short``
     - ``+case=short``
     - 33,875
     - 3,913
     - 87,950
     - Beats before enable and before the first ``rd_sof`` discarded, short frames of 300, 1 and 4,095 beats with their flushed sums and updated centroids, a full frame with five overrun beats, counters (R6). A reset in mid-frame follows, with the readout continuing without ``rd_sof``, then recovery and calls. Then short frames ending 1 to 16 beats into region 1, with adapt on and then off, enable cleared in mid-frame followed by an early ``rd_sof`` that stops the block, and enable cleared after a whole frame, which stops the block at the next ``rd_sof``.
   * - ``top_stale``
     - ``+case=stale``
     - 20,931
     - 2,017
     - 53,432
     - Enable cleared in mid-frame stops the block at the frame's end. The host rewrites all centroids while stopped, and region 0 of the next frame classifies with the new ones, as its sums show. A second stop follows adaptation, and region 0 alone is rewritten.
   * - ``top_axi``
     - ``+case=axi``
     - 13,914
     - 2,508
     - 54,656
     - Reset values, SLVERR for unmapped and read-only addresses, patterns and implemented bits, address bits 1:0 ignored, ``ADAPT`` above 4, byte strobes, all 256 centroid words with partial strobes, reads and unused-word writes between beats while running, counter clear with and without the strobe of byte 1. Last, 128 host writes to centroid words of the region whose update is running (S5), 80 to 126 cycles after the region's last beat and then back to back in the engine's class order, read back with op 0x4 bit 82. The bench prints how many reads gave each value, and a design that loses a held host write fails the case.
   * - ``top_backpressure``
     - ``+case=backpressure +link_ps=25000``
     - 24,892
     - 6,711
     - 125,354
     - Bursts of 1,024 calls at the start of alternate frames against ``call_ready`` probability 255, 64, 200 and 32 on a ``link_clk`` slower than ``clk``, so the FIFO fills and ``rd_ready`` falls. Then a burst of 1,024 calls from lanes 0 and 1 at the end of a frame, with ``call_ready`` probability 32, so the next frame's first beat waits for those lanes to take well-frames again.
   * - ``top_drain``
     - ``+case=drain``
     - 321
     - 6
     - 6,396
     - Two short frames whose last beat follows 400 idle cycles, so that the lanes report nothing pending, and comes right before the next ``rd_sof``: once to lanes 0 and 1, once to lanes 2 and 3, with adapt on. The frame control must wait for the lane slices as well as the lanes before it flushes, so that the region's sums and updated centroids, read after the next frame's first beat, hold that beat's records.
   * - ``top_carry``
     - ``+case=carry``
     - 37,064
     - 0
     - 76,890
     - Nine frames with ``min_photons`` 2,047, so that every well-frame is dim and ``DIM`` counts two a beat: it reaches 65,536 with the eighth frame, across the registered carry between the counter halves. Every counter is read after the seventh, eighth and ninth frame (``DIM`` 57,344, 65,536 and 73,728).
   * - ``top_workload``
     - ``+case=workload``
     - 16,562
     - 991
     - 37,742
     - Four full frames of 8,192 wells at full rate with ``fit_tol`` 0 and ``call_ready`` always high. The bench prints ``FIGURE frames_per_s``.
   * - ``top_enable``
     - ``+case=enable``
     - 17,601
     - 2,014
     - 56,918
     - ``CTRL.enable`` as it stood when a ``rd_sof`` or beat 4,095 was taken. First, six frames of 260 beats each have enable cleared in their middle and are cut short by a ``rd_sof`` taken with enable low. Enable is set again 8, 52, 98, 142, 176 and 248 cycles after that ``rd_sof`` was taken, five of them within the 195 to 215 cycles that the stop takes, and the block must discard the ``rd_sof`` and the beats after it every time. Three parts follow with ``call_ready`` held low, so that 501 calls fill the call FIFO and lane 2 then stops with the frame's last odd beat still in the ingest queue. In the first, the block stops at a ``rd_sof`` taken with enable low, and enable is set 3,000 cycles later. In the second, a ``rd_sof`` taken with enable high waits behind that beat while enable is cleared, and its frame must run. In the third, a whole frame has enable cleared in its middle, and its beat 4,095 and the next ``rd_sof`` wait while enable is set again. The block must stop at the frame's end, discard the next frame and start again with the one after it. The count of 501 calls suits the present depths of the call path and the lane input. Two calls more fill the ingest queue, and the bench then waits for a beat that is never taken.

On an ingest that takes ``CTRL.enable`` as it stands when a beat reaches the head of its input queue, ``top_enable`` fails with ``read of 020 (line 3207) gave 0000000c, response 0; expected 00000007, response 0``, and each of its four parts fails on its own (``FRAMES`` reads 12, 3, 2 and 5 where 7, 2, 3 and 4 are right).

Mutants
-------

Sign-off's mutant check changes one bit of the RTL as Yosys reads it (an operator, condition, constant or register bit inverted or stuck, or a reset lost) and runs every bench run of the level against each change.
A mutant is caught when a run fails or hangs.
The lane must catch 26 of 30 mutants drawn over all modules and 14 of 20 more drawn in control logic.
A mutant that survives gets a better test, unless no input can show it at the lane's ports. The RTL and the draw are never changed to remove one.

The recorded sign-off caught 28 of 30 and 18 of 20.
Each of the four survivors below was applied by hand to a copy of the RTL and run on the benches.
Sign-off's own proof cuts the SRAMs out, so their pins count as outputs and their read data as free inputs. It therefore cannot show that mutants 1, 18 and 101 change nothing, and they stay survivors.
Our own proofs of the three, described below, are run by ``make mutant-proofs`` from the sources in ``tests/proofs`` into ``build/mutant_proofs``.
The target also runs the two cases below that must fail (the sweep proof on plain address equality and the bank bus harness with ``A_REN`` stuck at 0), and it takes about 12 minutes, most of it building the two bank bus AIGs.

.. list-table:: Lane survivors
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run caught it
     - Outcome
   * - 1 (all)
     - ``bcl_lane_pulse.sv`` line 79: ``info[11]`` (``info.base[1]``) stuck at 0 where ``base_next`` keeps the stored base of a well that is out of a pulse and does not open one
     - A stored word out of a pulse always has base 0
     - Equivalent
   * - 18 (all)
     - ``bcl_lane_sweep.sv`` line 12: ``address_q[2]`` inverted
     - The sweep still writes the initial word to every address, in another order
     - Equivalent
   * - 90 (control)
     - ``bcl_lane_input.sv`` line 58: ``port_valid_q`` never reset
     - Every bench reset followed an op 0x6, so ``port_valid_q`` was 0 already, and every reset held ``rst_n`` low over a rising edge of ``clk``, where ``port_valid_q`` loads 0 because ``wf_ready`` is in reset
     - Caught by ``lane_reset``
   * - 101 (control)
     - ``bcl_sram_512x64.sv`` line 16: ``~write`` stuck at 1 on ``A_REN`` of bank 2
     - A write then also updates the SRAM's output, but the lane uses that output only in the cycle after a read
     - Equivalent

With ``lane_reset`` among the runs, sign-off's bench, coverage and mutant checks give the figures below on the same draw (``signoff run signoff/bcl_lane.toml -j 2 --only lock,design,bench,coverage,mutants``).
Mutants 1, 18 and 101 still count as survivors there, because sign-off cannot prove them.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines, branches
     - Bench runs
   * - Recorded sign-off
     - 28 of 30
     - 18 of 20
     - 100%, 100%
     - 7
   * - With ``lane_reset``
     - 28 of 30, mutant 3 proved equivalent by sign-off and redrawn
     - 19 of 20, mutant 105 set aside by sign-off's rule and redrawn
     - 100% (508 of 508), 100% (186 of 186)
     - 8, 1.6 s of simulation together

At the top, ``signoff run signoff/kinnow_bcl.toml -j 4 --only lock,design,bench,coverage,mutants`` gives the figures below.
Both runs draw the same 50 mutants, and the four survivors are the same: mutant 4 in the in-flight check of lane 0's input, 14 in the upper half of a counter, 19 (``request_seen_q`` of the host bridge without its reset) and 25 in a multiplier of lane 3.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines, branches
     - Bench runs
   * - Release 1.0 (8ad7708)
     - 26 of 30
     - 20 of 20
     - 100% (1,396 of 1,396), 99.46% (556 of 559)
     - 11, 11.4 s of simulation together
   * - With ``top_enable``
     - 26 of 30
     - 20 of 20
     - 100% (1,396 of 1,396), 99.46% (556 of 559)
     - 12, 12.5 s of simulation together

Mutant 90, port register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_reset`` lets the lane take one well-frame and resets it in the next cycle with ``clk`` stopped.
Without its reset, ``port_valid_q`` stays high through the reset, so the well-frame enters the queue at the first edge after it, waits for the sweep and the load of set 0, and is classified ahead of the case's own well-frames.
On the mutated copy the run fails with ``ERROR at 27646.250 ns, cycle 3248: feature record 512 is 02002504d, expected 18003a003``, and the other seven runs pass. On the RTL as it is, all eight pass.

Note that inside ``kinnow_bcl`` the lane's reset comes from the core reset synchroniser, which holds it low over at least two rising edges of ``clk``.
Only the lane on its own ports sees a reset without a clock edge, for example at power-up with the clock stopped, as in the reset X check.

Reset during a clamp pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's counting pulses (``st_unconverged``, ``st_clamped``, ``st_dim``) are registers with an asynchronous reset, high for one cycle when a record is done.
With the reset of ``st_clamped`` removed (``bcl_lane_pulse.sv`` line 130), a pulse that is high when ``rst_n`` falls is held through the reset and counted again after the release, at the lane's port and in the top's ``CLAMPED`` counter.
``lane_reset`` and ``top_reset`` reset the lanes in such a cycle, as their rows above say.
The lane bench times the reset from its own ``st_clamped`` port. At the top the lanes are not visible, so the case resets in each of the four cycles of the lanes' window in turn.
Runs of ``tests/run_bench.sh`` on the RTL and on a copy with line 130 removed:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL as it is
     - Line 130 removed
   * - Lane, ``+case=reset``
     - PASS, 8 of 8 runs
     - ``ERROR at 73189.250 ns, cycle 8606: st_clamped pulsed 6 times, expected 2``, the other 7 runs pass
   * - Top, ``+case=reset``
     - PASS, 12 of 12 runs
     - ``ERROR at 885275.000 ns, clk cycle 104150: read of 03c (line 36646) gave 00000004, response 0; expected 00000000, response 0``

Mutant 1, pulse base
~~~~~~~~~~~~~~~~~~~~

The state machine writes base 0 into every state word that is out of a pulse.
The sweep writes the initial word (``in_pulse`` 0, base 0), the end of a pulse writes base 0, and a frame that is out of a pulse and does not open one writes back the stored base.
Prepare, the fit ring and the lifetime stage carry ``in_pulse`` and ``base`` unchanged from the read word to ``info``, and the SRAMs hold nothing but initial words and write-back words.
So ``info.base[1]`` is 0 whenever the mutated path is taken, and the mutant writes the same words as the RTL.

We checked both steps with Yosys ``sat`` on ``bcl_lane_pulse`` alone: the original and the mutant side by side (``miter -equiv``), with the clock gates as wires so that every register loads in every cycle.
A record enters the waiting register at step 1, and the output registers are compared at step 3.

.. list-table::
   :header-rows: 1

   * - Record at step 1
     - Result
   * - Any
     - Differ. ``sat`` finds a stored word out of a pulse with base 2, which the mutant writes back with base 0
   * - In a pulse
     - Equal in every output
   * - Out of a pulse, base 0
     - Equal in every output
   * - Either of the last two, with ``write_word`` out of a pulse at step 3
     - The original writes base 0

Mutant 18, sweep address
~~~~~~~~~~~~~~~~~~~~~~~~

With bit 2 of ``address_q`` inverted at its output, the counter adds one to the inverted value, and the sweep visits 4, 1, 6, 3, 0, 5, 2, 7, 12, 9 and so on.
Every even address has bit 2 flipped and every odd one is kept. This is a permutation of the 512 addresses that ends on 511 as before, and ``st_init_done`` rises in the same cycle.
The bank bus reads ``sweep_address`` only while ``sweep_write`` is high, when it writes the initial word to all four banks at once, and no well-frame issues before ``st_init_done``.
So after the sweep every word holds the initial word in both versions.

``sat -tempinduct`` on the two versions of ``bcl_lane_sweep`` side by side, after ``async2sync`` and from the reset state, proves for every cycle that ``st_init_done`` and ``sweep_write`` are equal and that the mutant's address is the original's with bit 2 flipped on even addresses (induction of length 1).
The same proof with plain equality of the two addresses fails in its base case.

Mutant 101, read enable of bank 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's functional SRAM model writes the memory whatever ``A_REN`` is. With ``A_REN`` high during a write it also drives the written word on ``A_DOUT`` (write-through), which the mutant does for every write to bank 2.
The bank bus captures every SRAM's output in every cycle, but a read word comes from the capture right after the read's own access and reaches ``read_word`` six cycles after the read request, the only cycle in which prepare uses it.
A write-through word is captured only in cycles that no read uses.

We proved this on the bank bus with ABC.
The original and the mutated ``bcl_lane_bank_bus`` sit side by side on the same inputs, with the kit's functional SRAM models, memories mapped to flip-flops and the clock gates as wires (a gated pin register matters to an SRAM only in the cycle after its gate opened, when it holds the same value either way).
A flag rises when the two ``read_word`` differ six cycles after a read request that the lane could make: no sweep write beside it and no reset since.
Yosys merges the registers that are the same in both versions, the memories among them, which leaves 132,201 flip-flops.
From a start of zeros ``bmc3`` finds no flag in 9 cycles, and ``ind -F 7`` proves the rest by induction.
The same harness with ``A_REN`` of bank 2 stuck at 0 instead, so that bank 2 never returns a read, raises the flag in cycle 7.

Unit tests
----------

``python3 -m pytest -s tests/test_model.py`` runs in about 3 seconds, and each test prints what it checked.

.. list-table::
   :header-rows: 1

   * - Test
     - Check
   * - ``test_ktab_against_float``, ``test_ltab_against_float``, ``test_rtab_against_float``
     - The tables equal numpy computations in double precision (KTAB through the quotient rule on numpy polynomials).
   * - ``test_fit_converges_to_float_ml``
     - For 161 clean histograms with ratios 0.1 to 0.9 and start ratios 0x400, 0x800 and 0xC00, ``ratio_out`` lies within 2 LSB of 2^-12 of the double-precision maximum-likelihood ratio.
   * - ``test_zero_photons_is_dim``, ``test_gate0_clamps_to_r_min``, ``test_flat_clamps_to_r_max``, ``test_saturated_gates``
     - Zero photons and totals below ``min_photons`` give no fit. Gate 0 alone clamps to ``r_min``, and flat histograms clamp to ``r_max``. Saturated gates give the extreme sums.
   * - ``test_background_nearest_pulse_frame``, ``test_pulse_keeps_best_frame_through_background_frames``, ``test_classifier_ties_take_lowest_class``
     - A frame nearest background has margin 0. A pulse keeps the base and margin of its best frame through frames nearest background. Ties go to the lowest class.
   * - ``test_centroid_converges``, ``test_update_k0_takes_mean``
     - With k = 4 and k = 1 a centroid settles within one integer unit (16 LSB of 12.4) of its class mean from above and from below (R5). With k = 0 it takes the mean.
   * - ``test_short_frame_flushes_open_region``, ``test_enable_needs_all_centroids``
     - A 300-beat frame closes regions 0 and 1 whole and flushes region 2 with its 88 records at the next ``rd_sof``, and the next frame starts region 0 on set 0 from the centroid memory. Enable waits for all 160 centroid words.
   * - ``test_stale_case_detects_stale_centroids``
     - A model that keeps its old centroid set across a restart gives different expected reads and calls for ``top_stale``, so the case catches a stale set.

Netlist checks
--------------

Two scripts of the project check what sign-off does not trace: the scan chains and the outputs after reset.
Each prints every check as a ``PASS`` or ``FAIL`` line, exits 1 when a check fails and 2 when it cannot run, and each make target runs a broken copy after the real one, which must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
   * - ``make lane-scan-flush``, ``make top-scan-flush``
     - ``scripts/scan_flush.py`` (Icarus with the kit's cell models, copied at run time without their timing blocks and with 0.1 ns clock to output)
     - Traces every chain from ``scan_in[i]`` to ``scan_out[i]`` in the netlist written from the routed database (the placed one before it exists), shifts a pattern through all chains at once with ``scan_en`` and ``test_mode`` high, and checks that it leaves each chain after exactly the chain's length, that each chain holds one clock domain and that every scan flop is in a chain. At the top, the lanes are shift registers of their chain length, or with ``CHECK_TOP_LANES=netlist`` the lane netlists themselves. The broken copy swaps one hop of chain 0 (lane) or chain 4 (top).
   * - ``make reset-x-check``
     - ``scripts/reset_x_check.py`` (Icarus)
     - Drives every input, asserts ``rst_n`` with the clocks stopped, holds it for eight cycles of the slowest clock, releases it and runs 1,000 ``clk`` cycles: no control output (valid, ready, response and status ports) may be X or Z at any clock's falling edge, at both levels, on the RTL as elaborated by Yosys and on the synthesized netlist ``1_2_yosys.v``. Data outputs and ``scan_out`` are listed, not checked. The broken copies leave the lane's ``wf_ready`` (RTL and netlist) and ``st_clamped`` (RTL) without a reset. ``make ci`` runs it.

Runs on the rebuilt lane (``3_place.odb``) and both levels' synthesized netlists:

* Lane scan flush: chains of 1,184, 1,185, 1,185 and 1,185 flops, all on ``clk``, pass in 27 s; the broken copy fails with ``FAIL chain 0``.
* Reset X check: 0 of 9 control outputs X or Z at each level, RTL and netlist; the broken copy fails with ``FAIL bcl_lane wf_ready: x at 20 ns``.

Runs on the final netlists of commit 6f8ca75 (``6_final.odb`` of both levels):

* Lane scan flush: chains of 1,184, 1,185, 1,185 and 1,185 flops, all on ``clk``, pass in 40 s; the broken copy fails with ``FAIL chain 0``.
* Top scan flush, lanes as shift registers of their chain length: chains 0 to 3 through the lanes (4,736 to 4,740 flops), chains 4 and 5 of 1,990 flops on ``clk``, chain 6 of 180 on ``axi_clk``, chain 7 of 152 on ``link_clk``, pass in 101 s; the broken copy fails with ``FAIL chain 4``.

Icarus cannot parse the project's SystemVerilog, so "RTL" here is the RTL as Yosys elaborates it (``read_slang``), written as Verilog.

The benches reset the lanes during an ``st_clamped`` pulse only (section Reset during a clamp pulse), so a lost reset of another counting pulse passes them.
With the reset of ``st_unconverged`` or ``st_dim`` (``bcl_lane_pulse.sv``) or ``st_short_pulse`` (``bcl_lane_prepare.sv``) removed, all eight lane runs and the top's ``+case=reset`` pass.
The reset X check catches each of these: in four-state simulation the register stays X through the reset, and the lane's check fails with ``FAIL bcl_lane st_unconverged: x at 20 ns`` (``st_dim``, ``st_short_pulse`` and ``st_clamped`` alike, exit 1), while the RTL as it is passes.

Hierarchy checks
----------------

Sign-off judges each level on its own, with the lane as a Liberty view at the top, so it does not judge flat timing or the sum of the two levels' IR drops.
Three scripts of the project cover these and the top's floorplan targets.
Each prints every check as a ``PASS`` or ``FAIL`` line, exits 1 when a check fails and exits 2 when it cannot run.
A missing file, a missing report section, an unparsed line or a check without data to judge counts as cannot run, never as a pass.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
     - Limits and their source
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl`` (OpenSTA, one session for each mode and corner)
     - Worst setup and hold over the whole hierarchy, the ten worst paths each way across a lane boundary, and the clock arrival spread of the boundary registers of each lane
     - Spread at most 0.3 ns (Kinnow-BCL design review, R10, and the Kinnow-BCL specification, Clock structure). Slack not negative
   * - ``make ir-sum``
     - ``scripts/ir_sum.py``, with ``scripts/lane_pin_ir.tcl`` as a fallback
     - The top's drop at each lane's supply pins plus the lane's own drop, for each lane and supply
     - Top at the lane's pins at most 1%, lane at most 2%, sum at most 3% of 1.2 V (Kinnow-BCL design review, R12)
   * - ``make top-check``
     - ``scripts/check_top.tcl`` (OpenROAD)
     - Die, lanes, SRAMs, rows, utilization, ports, routing layers, supplies and scan chains of one top database
     - See the top check below

Flat timing
~~~~~~~~~~~

The script reads both levels' final netlists as one hierarchy and links the top with ``-no_black_boxes``, so a lane or cell without a definition stops the run.
By default it reads sign-off's output folders ``build/signoff/kinnow_bcl`` and ``build/signoff/bcl_lane``: ``layout/final.v`` and ``parasitics/CORNER.spef``, with the lane's parasitics read once for each of ``u_lane0`` to ``u_lane3``.
The cells and SRAMs are read at the session's corner (the SRAMs' fast view is characterised at -55 C).
The constraints are the top's SDC of the mode, with ``scan_en`` and ``test_mode`` held as sign-off holds them, and the clocks propagated.
Each of the four sessions (``func`` and ``shift``, slow and fast) writes ``flat_timing_MODE_CORNER.txt`` into the top's flow report folder.

* Every lane must be linked from the lane netlist, and every driver of a loaded net must carry parasitics.
* Worst setup and hold slack over the hierarchy must not be negative.
* The ten worst setup and hold paths through any lane pin but ``clk`` are listed with the level of each end, and their worst slack must not be negative.
* The boundary registers of a lane are the registers that launch to or capture from its ``wf_``, ``cl_``, ``cfg_``, ``lc_``, ``ft_`` and ``st_`` pins, on both sides. Each register's arrival is taken midway between its earliest and latest clock path. The spread of these arrivals, top and lane side together, must be at most 0.3 ns for each lane.
* The count of hold buffers (``hold*``) and delay cells at each level is printed, as R10 asks, without a limit.

``FLAT_CLOCKS = ideal`` runs the script on netlists without a clock tree. The spread cannot be measured then, so those four lines fail as not run and the session exits 2.
``FLAT_SPREAD_LIMIT`` may tighten the 0.3 ns limit, never loosen it.
Note that the SDC's port budgets count from the mean clock arrival of all registers, the lanes' included, so port slack here differs from the top's own sign-off; paths across a lane boundary are not affected.

IR sum
~~~~~~

The lane's sign-off run measures the drop inside the lane with its supply pins held at 1.2 V, and the top's run the drop of the top's grid, with each lane drawing its own run's power.
The script adds the two for each lane and supply, from sign-off's ``report.json`` (the ir check must have run) and ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of both levels.
The lane's drop is the worst row of its voltage file. If that stays under sign-off's ``ir_drop_mv``, the figure is taken for both supplies instead.
The top's drop at a lane's pins is the worst row of that lane instance in the top's voltage file.
Where the top's file has no row for every lane, ``scripts/lane_pin_ir.tcl`` runs OpenROAD PSM on the top's routed database at the typical corner, with each lane drawing the ``power_mw`` of the lane's sign-off run, and the script reads PSM's voltage files instead.
PSM reports one node for each lane instance and supply, where the lane's current enters the top's grid.
``IR_TOP_LIMIT_PCT``, ``IR_LANE_LIMIT_PCT`` and ``IR_SUM_LIMIT_PCT`` may tighten the limits, never loosen them.
The drop of the top's own cells (at most 3%) is sign-off's ir check of the top and is not repeated here.

Top check
~~~~~~~~~

The script loads one top database (the routed one once it exists, else ``3_place.odb``) with the lane's slow view and the top's functional SDC, and derives the plan from the same LEF views as the flow (``flow/kinnow_bcl/outline.tcl``).
It writes ``top_check.txt`` into the top's flow report folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Target and source
   * - Die and core
     - As planned, 2:1 with the long edge south, the core filling the die, a strip of at least 280 um (hand-off sheet, Targets, and the specification, Floorplan)
   * - Lanes
     - Four ``bcl_lane`` instances ``u_lane0`` to ``u_lane3``, R0, fixed, at their planned places along the north edge, at the planned pitch with channels of at most 20 um (hand-off sheet, Targets)
   * - SRAMs
     - At their planned places, mirrored (MX) with pins facing north, fixed, on the manufacturing grid; sums and centroid SRAMs ending at least 320 um west of the die centre, the FIFO in the south-east corner and at least 10 um east of lane 3's pins (specification, Floorplan)
   * - Rows and cells
     - Rows only in the strip and clear of every macro halo; on a placed database every cell as well
   * - Utilization
     - Cells without buffers and antenna diodes, tie cells included, at most 54% of the free area as the hand-off sheet defines it: die core less lanes, SRAMs and halos, so the channels and margins beside the lanes count although they hold no rows (hand-off sheet, Targets). ``TOP_UTILIZATION_LIMIT`` may tighten the limit, never loosen it. The share of the strip's free area (the strip less the SRAMs and their halos, where all rows are) and the figure with buffers are printed beside it. Until 4d8f63e the limit applied to the strip's free area, which is stricter than the sheet's definition; by that measure the top is over the limit (see the runs below)
   * - Ports
     - Every signal port placed, ``rd_*`` and ``clk`` on the south edge on Metal2 with the group centred, AXI, reset and test ports on the west edge and ``call_*`` and ``link_clk`` on the east edge, both on Metal3 beside the strip (specification, Floorplan)
   * - Routing layers
     - The flow's minimum and maximum routing layers Metal2 and Metal5, sign-off's ``top_layer`` Metal5, and on a routed database every signal wire and via on Metal5 or below
   * - Supplies
     - On a placed database, VDD and VSS with TopMetal2 pin shapes, each grid connected (``check_power_grid``)
   * - Scan
     - On a placed database, no plain flop, every scan enable from ``scan_en``, chains 4 and 5 on ``clk``, 6 on ``axi_clk`` and 7 on ``link_clk`` from ``scan_in[i]`` to ``scan_out[i]``, every top scan flop in one of them, and no chain ending on a synchroniser's first stage

Runs so far
~~~~~~~~~~~

The first rows below ran before any routed database existed. The rows marked routed ran on their default inputs: the recorded sign-off output of both routed levels of commit 6f8ca75.
The flat timing script ran on netlists and placement-estimated SPEF written with OpenROAD from the lane's and the top's ``3_place.odb`` of the same build, with ``FLAT_CLOCKS = ideal``.
The IR sum ran on a hand-made pair of sign-off folders (``report.json`` with an ir check and a ``power_mw`` figure, voltage files in PSM's format), and its PSM fallback on the top's ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Flat timing, placed netlists, ideal clocks, all four sessions (about 20 s each at 149,798 cells)
     - Exit 2. Every lane linked, no loaded net without parasitics, setup met in every session (worst +0.138 ns, ``func`` slow), hold -0.709 ns (slow) and -0.295 ns (fast) before the clock tree, boundary paths +2.554 ns setup and +0.520 ns hold (``func`` slow). The four spread lines fail as not run.
   * - Flat timing, ``func``, propagated clocks, on the lane's ``4_cts.odb`` and the database that the top's failed tree step left (``4_1_error.odb``, tree built, detailed placement failed), placement-estimated SPEF
     - Exit 1. Boundary registers clocked at 1.999 to 2.182 ns on the top side and 4.409 to 4.753 ns on the lane side (slow), 0.957 to 1.126 ns and 2.143 to 2.409 ns (fast), so spreads of 2.659 to 2.754 ns (slow) and 1.353 to 1.452 ns (fast) against 0.3 ns. Hold across a lane boundary -1.839 ns (slow), -1.039 ns (fast). 2,196 hold buffers in each lane, none at the top
   * - IR sum, fixture with lane rows in the top's files
     - Exit 0. Eight ``PASS`` lines, the worst ``u_lane2 VDD: top 10.00 mV 0.833%, lane 22.00 mV 1.833%, sum 2.667%``
   * - IR sum, fixture without lane rows, PSM on the top's ``3_place.odb`` with 80 mW a lane
     - Exit 0. 0.48 mV (VDD) and 0.44 mV (VSS) at every lane's pins, 34 s. This rests on the fixture's lane power and the placed grid, so it is a test of the path, not a figure of the design
   * - Flat timing, routed, all four sessions (``make flat-timing``, about 90 s each at 179,611 cells)
     - Exit 1. Every lane linked, no loaded net without parasitics. ``func`` slow: setup -1.266 ns (the top's clock-gate enables), hold +0.066 ns, across a lane boundary setup +1.571 ns and hold +0.193 ns, spread 0.604 ns in each lane (fail). ``func`` fast: hold -0.053 ns inside the lanes, boundary hold +0.005 ns, spread 0.293 ns (pass). ``shift`` slow: setup -9.984 ns through the reset bypass. Hold buffers 2,727 at the top and 4,023 in each lane, no delay cell
   * - Top check on the top's ``3_place.odb``
     - Exit 1. 69 checks pass. Utilization fails at 56.3% of the strip's free area (829,601 um2) with 467,143 um2 of cells, of which 20,067 um2 are tie cells, and 48.7% of the whole free area. The floorplan sizes the strip before the tie cells are added, most of them (2,171) on the ``RESET_B`` pins of scan flops without a reset

   * - Flat timing, routed top of 4d8f63e (sign-off output of its run) with the signed-off lane of d7ef4ed, all four sessions (``make flat-timing``, 184,046 cells)
     - Exit 1. Every lane linked, no loaded net without parasitics. ``func`` slow: setup +0.144 ns, hold +0.121 ns, across a lane boundary setup +1.918 ns and hold +0.427 ns, spread 0.669 ns in each lane (fail). ``func`` fast: hold +0.047 ns, boundary hold +0.090 ns, spread 0.334 ns (fail). ``shift`` slow: setup -2.110 ns, -808.5 ns in all, from ``rst_n`` to the lanes' registers' ``RESET_B`` (``u_bank_bus`` first), which the top's sign-off does not see because the lane's view has no path from its reset pin to its registers; ``shift`` fast passes. Hold buffers 2,637 at the top and 4,566 in each lane, no delay cell
   * - The same, with the shift SDC of commit 359dd23 (``rst_n`` launched at ``clk``'s edge at the port)
     - Exit 1. ``func`` as above. ``shift`` slow: setup +2.416 ns; ``shift`` fast: setup +5.938 ns. The spread fails as above (0.669 ns slow, 0.334 ns fast)
   * - Top check on the routed top of 4d8f63e (after the route ECO)
     - Exit 0. Every check passes; utilization 47.5% of the sheet's free area (1,048,275 um2) with 497,989 um2 of cells, of which 22,368 um2 are tie cells; 56.5% of the strip's free area (880,782 um2), over 54% by that stricter measure. With ``TOP_UTILIZATION_LIMIT=40`` the same database fails (``FAIL utilization 47.5% of the free area 1048275 um2 (at most 40%)``, exit 1)
   * - Top scan flush on the routed top of 4d8f63e (``make top-scan-flush``)
     - Exit 0. Chains 4 to 7 shift 2,116, 2,116, 180 and 152 flops with the lanes' chains as models; the broken copy fails on chain 4
   * - Flat timing in run 5 (sources of b51dea6), both levels' sign-off output (184,358 cells)
     - Exit 1. Every check passes but the spread: 0.625, 0.473, 0.316 and 0.443 ns at slow for ``u_lane0`` to ``u_lane3`` (0.389, 0.336, 0.219 and 0.283 ns at fast). ``func`` slow setup +0.109 ns, fast hold +0.019 ns
   * - Flat timing in run 6 (sources of e36cb9d, the top after its route ECO's round 4), both levels' sign-off output (184,394 cells)
     - Exit 0. Every check passes: spread 0.277, 0.271, 0.290 and 0.218 ns at slow, 0.181, 0.227, 0.179 and 0.130 ns at fast; ``func`` slow setup +0.105 ns, fast hold +0.050 ns; across a lane boundary setup +1.992 ns, hold +0.112 ns; ``shift`` slow setup +2.431 ns. Hold buffers 3,237 at the top and 4,463 in each lane, no delay cell
   * - IR sum in run 6
     - Exit 0. Eight ``PASS`` lines, the worst ``u_lane0 VDD: top 0.64 mV 0.053%, lane 2.32 mV 0.193%, sum 0.247%``
   * - Flat timing in run 7, the release run (f102c02 from an empty build folder), both levels' sign-off output (184,393 cells)
     - Exit 0. Every check passes: spread 0.277, 0.270, 0.290 and 0.219 ns at slow, 0.180, 0.227, 0.179 and 0.130 ns at fast; ``func`` slow setup +0.103 ns, fast hold +0.050 ns; across a lane boundary setup +1.992 ns, hold +0.111 ns; ``shift`` slow setup +2.440 ns. Hold buffers 3,236 at the top and 4,463 in each lane, no delay cell
   * - IR sum, top check and both scan flushes in run 7
     - Exit 0. IR sum as in run 6 (worst 0.247%); top utilization 47.5% of the sheet's free area with 497,975 um2 of cells; lane chains of 1,184 and 1,185 flops and top chains 4 to 7 pass, each broken copy fails
   * - Flat timing in run 10 (sources of 4da3ce3), both levels' sign-off output (183,681 cells)
     - Exit 0. Every check passes: spread 0.194, 0.268, 0.262 and 0.249 ns at slow, 0.133, 0.110, 0.163 and 0.103 ns at fast; ``func`` slow setup +0.121 ns, fast hold +0.050 ns; across a lane boundary setup +2.214 ns, hold +0.087 ns; ``shift`` slow setup +2.249 ns. Hold buffers 2,597 at the top and 4,463 in each lane, no delay cell
   * - Flat timing of the kit-update ECO in run 10 (``flat-timing-eco``), both levels' ECO sign-off output (184,436 cells)
     - Exit 1. Every slack passes (``func`` slow setup +0.043 ns, fast hold +0.050 ns; across a lane boundary +1.949 and +0.109 ns; ``shift`` slow setup +2.142 ns); the spread fails at slow: 0.247, 0.328, 0.329 and 0.317 ns (0.105, 0.100, 0.154 and 0.132 ns at fast). Hold buffers 2,598 at the top and 4,617 in each lane, no delay cell
   * - IR sum, top check and both scan flushes in run 10, closed design and ECO
     - Exit 0 each. IR sum worst 0.247% (ECO 0.253%); top utilization 47.5% of the sheet's free area with 498,064 um2 of cells (ECO 498,154 um2); lane chains of 1,184 and 1,185 flops and top chains 4 to 7 of 2,118, 2,118, 180 and 152 flops pass on both variants, each broken copy fails
   * - Flat timing of the kit-update ECO in run 11 (sources of 457b622, stronger delay buffers at three lane pins), both levels' ECO sign-off output (184,445 cells)
     - Exit 0. Every check passes: spread 0.247, 0.214, 0.279 and 0.233 ns at slow, 0.105, 0.114, 0.163 and 0.120 ns at fast; ``func`` slow setup +0.043 ns, fast hold +0.050 ns; across a lane boundary setup +1.792 ns, hold +0.095 ns; ``shift`` slow setup +2.147 ns. Hold buffers 2,607 at the top and 4,617 in each lane, no delay cell

Each check was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input and command
     - Line printed, exit status
   * - ``flat_timing.tcl``
     - Placed netlists without a clock tree timed with propagated clocks: ``make flat-timing FLAT_MODES=func FLAT_CORNERS=slow:slow_1p08V_125C FLAT_CLOCKS=propagated`` with ``FLAT_*_NETLIST`` and ``FLAT_*_SPEF`` naming the placed files
     - ``FAIL u_lane0: top 191 registers 22.688 to 92.666; lane 287 registers 93.309 to 117.943; spread 95.255 ns (at most 0.300)``, and the slack lines, exit 1
   * - ``flat_timing.tcl``
     - No sign-off output: ``make flat-timing``
     - ``FAIL flat timing did not run: TOP_NETLIST build/signoff/kinnow_bcl/layout/final.v is missing or unreadable (.v files there: none)``, exit 2
   * - ``flat_timing.tcl``
     - A looser limit: ``FLAT_SPREAD_LIMIT=0.5``
     - ``FAIL flat timing did not run: FLAT_SPREAD_LIMIT 0.5 is not a number from 0 to 0.3 ns``, exit 2
   * - ``ir_sum.py``
     - Lane fixture with a 30 mV row on VSS
     - ``FAIL u_lane2 VSS: top 9.00 mV 0.750%, lane 30.00 mV 2.500%, sum 3.250% (over the lane and sum limit)``, exit 1
   * - ``ir_sum.py``
     - A tighter limit: ``IR_SUM_LIMIT_PCT=2.5`` on the passing fixture
     - ``FAIL u_lane2 VDD: top 10.00 mV 0.833%, lane 22.00 mV 1.833%, sum 2.667% (over the sum limit)``, exit 1
   * - ``ir_sum.py``
     - The top's ``report.json`` without its ir check
     - ``FAIL ir sum did not run: .../top/report.json: no ir check was run``, exit 2
   * - ``ir_sum.py``
     - A voltage row that does not parse
     - ``FAIL ir sum did not run: .../top/ir/VDD.voltage.csv line 7: unparsed u_lane1,VDD,Metal1,10.0,20.0,nan?``, exit 2
   * - ``ir_sum.py``
     - No lane rows in the top's files and no top database
     - ``FAIL ir sum did not run: no lane pin rows in the top's voltage files for ['VDD', 'VSS'], and no top database None``, exit 2
   * - ``check_top.tcl``
     - Copy of the top's ``3_place.odb`` with ``u_lane1`` moved 0.48 um east
     - ``FAIL u_lane1 at (987.36, 298.62) (plan (986.88, 298.62))``, ``FAIL u_lane1 20.16 um east of u_lane0 in the same row (plan 19.68, at most 20)``, exit 1
   * - ``check_top.tcl``
     - Copy of the top's ``3_place.odb`` with one ``rd_valid`` wire on TopMetal1 (on Metal3 it passes)
     - ``FAIL 1 routed signal nets on Metal2 to Metal5: 1 not rd_valid``, exit 1
   * - ``check_top.tcl``
     - No routed database: ``TOP_ODB=6_final.odb``
     - ``FAIL top checks did not run: no database build/flow/results/ihp-sg13g2/kinnow_bcl/base/6_final.odb``, exit 2


Antenna check on the GDS
------------------------

Sign-off's antenna check reads the routed database, where a macro is only its LEF, so it does not see the gates and wires inside the lanes and SRAMs.
``make antenna-gds`` runs the kit's antenna deck (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) on the top's GDS with three edits, made at run time by ``scripts/antenna_gds.sh``: the net-wide diode flag is dropped, and each layer's share of the ratio counts only while no driver or diode of more than 0.16 um2 is joined up to that layer.
Every net is then held to the limits without a diode (Ant.b, Ant.d), 200 for the summed metal.
A summed ratio up to 220 may stand (``signoff help closing``, section ihp-sg13g2), so such markers are listed with the note ``(stands)`` and counted apart.
The script prints each marker with its rule, box, ratio and cell, exits 1 on any marker over 220 or without a ratio, and 2 when the deck cannot be edited or run or its report cannot be read.

``make antenna-gds-fails`` draws six small layouts (``scripts/antenna_gds_sample.py``): an NMOS gate of 0.2 um2 whose poly is joined through Metal1 and Metal2 to a 12 x 12 um Metal3 plate (ratio 722.5 at Metal3), the same with an n+ diode of 1 um2 joined on Metal1, the same with the diode joined only through Via3 and Metal4, two smaller plates (ratios 210.5 and 226.95), and the first inside a rotated and mirrored subcell.

.. list-table::
   :header-rows: 1

   * - Layout
     - Kit's deck
     - Strict deck
   * - Plate without a diode
     - FAIL, Ant.b_Metal3 722.50
     - FAIL, Ant.b_Metal3 722.50
   * - Diode on Metal1
     - PASS
     - PASS
   * - Diode joined only on Metal4
     - PASS
     - FAIL, Ant.b_Metal3 722.50
   * - Plate of 6.4 x 6.5 um
     -
     - PASS, Ant.b_Metal3 210.50 listed as standing
   * - Plate of 6.7 x 6.7 um
     -
     - FAIL, Ant.b_Metal3 226.95
   * - Plate in a placed subcell
     -
     - FAIL, marker at (30.000, 40.400) to (31.000, 40.600) in the top's coordinates
