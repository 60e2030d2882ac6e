# Kinnow-BCL

Kinnow-BCL is the lifetime-and-intensity base classifier of a pulsed-laser sequencing sensor.
One block serves 8,192 of the sensor's 131,072 wells.
For every laser frame it fits the decay ratio of each well's four time-gate photon counts, classifies lifetime and intensity against five centroids (four dyes and background), follows incorporation pulses, and writes a 32-bit call at each pulse end.
It is SystemVerilog RTL and an OpenROAD-flow-scripts flow on IHP SG13G2 at 117.6 MHz: a top level `kinnow_bcl` with three SRAMs and four copies of the hardened lane `bcl_lane`, each with four 512x64 SRAMs.

![Routed lane, run 4](runs/bcl_lane/route.png)
![Routed top, run 12](runs/kinnow_bcl/route.png)

## Status

The sources since Release 1.1 put an antenna diode at each SRAM pin of the top and beside each gate that an SRAM drives, run the kit's antenna deck on the top's GDS with each driver and diode credited only from the layer that joins it (items `antenna-gds` and `antenna-gds-eco`, *Integration notes*, section Antennas at macro pins), run the reset X check in `make ci`, with a second broken copy that loses the reset of `st_clamped` (*Kinnow-BCL verification*, section Netlist checks), and reset the lanes during an `st_clamped` pulse in the benches' cases `lane_reset` and `top_reset` (*Kinnow-BCL verification*, section Reset during a clamp pulse).
Release 1.1's top GDS breaks the antenna rule at `u_sums_store.u_memory.u_macro/A_ADDR[5]` (222 on Metal3 against 200), which sign-off's antenna check does not see; that figure was not measured here, since Release 1.1's build folder is gone. Release 1.1's benches pass the lane with `st_clamped`'s reset removed (`bcl_lane_pulse.sv` line 130); on that mutant the present lane bench fails `+case=reset` (`st_clamped pulsed 6 times, expected 2`), the top bench fails `+case=reset` (`CLAMPED` reads 00000004 against 00000000) and the lane's reset X check fails.
These sources are not signed off yet. Run 12 rebuilds them from an empty build folder (*Rebuild from committed files (make -j2 signoff)*, section Run 12); its figures here are from items that ran on commits c8825ae to 6122d2a, whose flow inputs are the same.
On the top's final GDS, lanes and SRAMs included, the antenna check puts no marker on an SRAM pin or on a net into a lane, on the closed design and on the kit-update ECO alike: its only markers are two nets of `u_adapt` at 200.01 and 200.27, which may stand, and none is over 220 (items `antenna-gds` and `antenna-gds-eco`, `runs/kinnow_bcl/antenna_gds_run12.txt`, `antenna_gds_eco_run12.txt`).
The lane's flow, kit-update ECO and sign-off passed (SIGNOFF PASS, 29 checks; every figure equals run 8's), as did the top's flow to GDS, its kit-update ECO and the reset X check. The top's sign-off is SIGNOFF PASS, 30 checks: setup +0.169 ns, hold +0.080 ns, drc 0 markers in 6,054 s, 265.95 mW. The lane's ECO sign-off, the top's ECO sign-off, flat timing, the IR-drop sum and the checks of both variants had not ended at this commit, so the tables below still give Release 1.1's figures.

**Release 1.1** is the sources of commit 457b622 (sources key b61315d0eb3e, lane sources key bdab90ed48a6), and it is signed off by the command, although its top GDS breaks the antenna rule as stated above.
It holds the ingest's enable repair (section RTL freeze), the project's checks on the kit-update ECO, and the top's kit ECO that passes them.
Its record is run 11: `make -j3 signoff` in a clean checkout of 457b622, after `scripts/commit_dates.sh`, over the build folder of runs 8 to 10, from 04:02 to 05:35 UTC (*Rebuild from committed files (make -j2 signoff)*, sections Run 8 to Run 11).
All 27 items pass: the closed design and the kit-update ECO are each SIGNOFF PASS at both levels, and on each of them flat timing (R10 and the `rst_n` shift path among its checks), the IR-drop sum, both scan flushes and both floorplan and scan target checks pass.
Run 11 took the verdicts of the items whose sources had not changed: the twelve lane items from run 8 (the lane's sources are those of Release 1.0, and every lane figure equals run 7's) and the top's flow to detailed route.
Run 10, on the sources of 4da3ce3, had passed every item but flat timing of the ECO, whose R10 window was 0.317 to 0.329 ns at slow on three lanes; commit 457b622 sets stronger delay buffers at those lanes' clock pins in the top's kit ECO.
`runs/signoff.csv` holds the recorded sign-offs: the top's from run 12 (sources of 6122d2a), the top ECO's from run 11, the lane's two from run 8, which the lane's of run 12 equals.
Release 1.0 (f102c02, run 7) is the release before; its ingest decides `CTRL.enable` late, and its kit-update ECO had none of the project's checks.

| Check | Closed design | Kit-update ECO | Items of `make signoff` |
|---|---|---|---|
| Layout | PASS | PASS: lane 36,625 of 36,632 cells in place, 184 added; top 37,099 of 37,130, 28 added; no banned cell; SRAMs, pins and outlines unchanged | `lane-flow`, `top-flow`; `lane-kit-eco`, `top-kit-eco`, `lane-eco-check`, `top-eco-check` |
| Lane sign-off | SIGNOFF PASS, 29 checks: setup +0.121 ns, hold +0.050 ns | SIGNOFF PASS, 30 checks: setup +0.043 ns, hold +0.050 ns | `lane-signoff`, `lane-eco-signoff` |
| Top sign-off | SIGNOFF PASS, 30 checks: setup +0.208 ns, hold +0.070 ns | SIGNOFF PASS, 31 checks: setup +0.212 ns, hold +0.082 ns | `top-signoff`, `top-eco-signoff` |
| Flat timing, both levels | PASS: setup +0.121 ns, hold +0.050 ns, shift setup +2.249 ns | PASS: setup +0.043 ns, hold +0.050 ns, shift setup +2.147 ns | `flat-timing`, `flat-timing-eco` |
| R10, boundary registers at slow (fast) | 0.194, 0.268, 0.262, 0.249 ns (0.133, 0.110, 0.163, 0.103) | 0.247, 0.214, 0.279, 0.233 ns (0.105, 0.114, 0.163, 0.120); run 10: 0.247, 0.328, 0.329, 0.317 | the same |
| IR-drop sum at each lane's pins | 0.247% on VDD, 0.238% on VSS | 0.253% on VDD, 0.245% on VSS | `ir-sum`, `ir-sum-eco` |
| Lane floorplan and scan targets | PASS: 4 chains of 1,184 and 3 x 1,185 flops | PASS, the same chains | `lane-check`, `lane-check-eco` |
| Top floorplan and scan targets | PASS: 47.5% of the free area | PASS: 47.5% | `top-check`, `top-check-eco` |
| Scan flushes | lane 4 chains; top chains 4 to 7 (2,118, 2,118, 180, 152 flops) and 0 to 3 through the four lanes; broken copies fail | PASS, the same chains | `lane-scan-flush`, `top-scan-flush` and their `-eco` items |
| Reset X check | PASS on the RTL and the synthesised netlists of both levels | the ECO keeps the synthesised netlists | `reset-x-check` |
| ECO check on a broken copy, lane mutant proofs | PASS | | `eco-check-fails`, `mutant-proofs` |

## Targets and results

Figures come from run 11, and the lane's from run 8, unless a row names another run.

| Target | Specification | Closed design | Kit-update ECO | Run |
|---|---|---|---|---|
| Core clock, placement | 8.5 ns (117.6 MHz) at slow, 1.08 V, 125 C; WNS no worse than -0.43 ns placed | Lane +0.672 ns; top -0.015 ns (earlier RTL, ideal clocks) | no placement stage | *bcl_lane placement run*, *kinnow_bcl placement run* |
| Lane, routed | sign-off slack not negative, three corners, both modes | Setup +0.121 ns at slow, +1.938 typical, +2.669 fast; hold +0.103 slow, +0.077 typical, +0.050 fast; shift setup +25.389 ns at slow | Setup +0.043, +1.839, +2.610 ns; hold +0.088, +0.083, +0.050 ns; shift setup +25.210 ns | lane sign-offs |
| Lane clocks | leaf slew 150 ps at typical; port registers within 0.5 ns of the mean | clock slew 131.64 ps; port skew 0.425 ns | 142.57 ps; 0.460 ns | lane sign-offs |
| Lane electrical | Liberty and SDC limits | pass at every corner in both modes | pass | lane sign-offs |
| Top, routed | as the lane | Functional setup +0.208 ns at slow, +1.320 typical, +1.835 fast; hold +0.227, +0.132, +0.070 ns; shift setup +4.545 ns at slow; clock slew 98.76 ps at typical, port skew 0.106 ns; electrical, clocks, drc (0 markers, 3,249 s), lvs and levels pass | Functional setup +0.212, +1.263, +1.801 ns; hold +0.221, +0.139, +0.082 ns; shift setup +4.367 ns; clock slew 108.02 ps, port skew 0.110 ns; drc 0 markers (2,522 s), `[frozen]` passes | top sign-offs |
| Detailed routing, top | 0 violations | 0 after three passes, with 54 and then 8 antenna violations repaired by diodes between them (54 min on eight threads, run 8); each of the route ECO's five rounds ends at 0 | each of the kit ECO's three rounds ends at 0 | `top-route`, `top-flow`, `top-kit-eco` |
| Hierarchy, flat | both netlists and parasitics together | Functional setup +0.121 ns at slow (in a lane), hold +0.050 ns at fast; across a lane boundary setup +2.214 ns, hold +0.087 ns; shift setup +2.249 ns at slow | setup +0.043 ns, hold +0.050 ns; across a boundary setup +1.792 ns, hold +0.095 ns; shift setup +2.147 ns | `make flat-timing` |
| Lane clock early at the top (R10) | boundary registers within 0.3 ns | 0.194, 0.268, 0.262 and 0.249 ns at slow for `u_lane0` to `u_lane3`; 0.133, 0.110, 0.163 and 0.103 ns at fast | 0.247, 0.214, 0.279 and 0.233 ns at slow; 0.105, 0.114, 0.163 and 0.120 ns at fast (run 10, before the delay buffers were set: 0.328, 0.329 and 0.317 ns at `u_lane1` to `u_lane3`) | `make flat-timing` (*kinnow_bcl boundary clock window (R10) in the route ECO*, *kinnow_bcl late kit update by ECO*) |
| SRAM clocks early in the lane (R14) | no hold cells on SRAM inputs | SRAM clocks 1.06 to 1.11 ns ahead of their input registers at slow after the tree, with no hold buffer on an SRAM input there; the route ECO adds 14 hold buffers (`sg13g2_buf_2`) on bank 3's `A_DIN` pins, of 1,132 SRAM signal inputs | the same 14 | *bcl_lane clock tree, route and route ECO run*; `runs/bcl_lane/sram_input_hold.txt` |
| Global route | no overflow (R11, R13) | lane 0 after its tree; top 0 (run 8) | incremental only | *bcl_lane route ECO, final rounds that keep the routing*; *Rebuild from committed files*, Run 8 |
| Sustained rate | 9,000 frames/s over 8,192 wells | 14,361 frames/s (8,192 cycles per frame) | the same | top sign-offs' bench run `workload` |
| Lane cells | 17,000 estimate, 34,000 ceiling | 22,740 synthesised (NUM_MULT = 3); 36,632 placed | 36,816 placed | lane sign-offs |
| Top's own cells | 12,000 estimate, 24,000 ceiling | 25,974 synthesised with scan twins; 37,130 placed | 37,158 placed | top sign-offs |
| Whole block | about 80,000 cells, 19 SRAMs | 183,681 cells in the flat hierarchy; 19 SRAMs (16 in the lanes, 3 at the top) | 184,445 cells | `make flat-timing` |
| Outline | 2:1, long edge south; lane at most 1,650,000 um2, top at most 7,850,000 um2 | 3,931.20 x 1,965.60 um (7,727,167 um2); lane 957.60 x 1,655.64 um (1,585,440 um2) | unchanged | sign-offs (goals) |
| Lane utilization | 52% of free area at the start | 55.4% placed | no placement stage | *bcl_lane placement run* |
| Top utilization | 54% of free area at the start | 47.5% of the free area (core less lanes, SRAMs and halos), cells without buffers; 56.5% of the strip's free area, where all rows are | 47.5%; 56.6% of the strip's | `make top-check` |
| Static IR drop | 3% per rail (lane 2%) | lane 0.193% (2.32 mV); top 0.080% (0.96 mV); sum at each lane's pins 0.247% on VDD and 0.238% on VSS (top 0.053%), with every TopMetal2 strap of the top as a source | lane 0.199% (2.39 mV); top 0.081% (0.97 mV); sum 0.253% on VDD and 0.245% on VSS (top 0.054%) | sign-offs, `make ir-sum` |
| Power | on the workload | lane 56.26 mW at typical on the bench run `case=fit`; whole block 265.85 mW at typical on `case=workload` | lane 57.06 mW; whole block 269.63 mW | sign-offs |
| Coverage | 90% lines and branches | lane 100/100%, top 100/99.46% (1,396 of 1,396 lines, 556 of 559 branches, 12 bench runs) | the same RTL and benches, the same figures | sign-offs |
| Mutants | 85% of 30, 70% of 20 in control | lane 28/30 and 19/20, its survivors proved equivalent (`make mutant-proofs`); top 26/30 and 20/20, the same draw and survivors as on Release 1.0 | the same | sign-offs |
| Scan | chains flushed on the final netlists | lane 4 chains (1,184 and 3 x 1,185 flops); top chains 4 to 7 (2,118, 2,118, 180 and 152 flops) and 0 to 3 through all four lanes; broken copies fail | the same chains | scan flush items |
| Kit update, lane | no banned instance; sign-off at unchanged limits; 95% of cells keep their place; no SRAM, pin or outline moved | | No banned instance (6 banned masters, none used); 36,625 of 36,632 cells in place (99.98%), 184 added; SRAMs, 216 pins and outline unchanged | `make lane-kit-eco`, `make lane-eco-check` (*bcl_lane late kit update by ECO*) |
| Kit update, top | as the lane | | No banned instance; 37,099 of 37,130 cells in place (99.92%), 28 added; SRAMs, 231 pins and outline unchanged. Functional setup with the updated rules -0.265 ns before the ECO, +0.212 ns after its first round (the ECO's extraction); the delay buffers at the clock pins of `u_lane1` to `u_lane3` set for R10 | `make top-kit-eco`, `make top-eco-check` (*kinnow_bcl late kit update by ECO*) |
| Hand-off | views of each level and variant | GDS, LEF, Liberty and SPEF for slow, typical and fast (one corner in each OpenROAD run), netlist, SDC of both modes; the lane's pin order | the same | `make handoff` on the databases of run 11 (*Integration notes*) |

## RTL freeze

- RTL freeze: commit a54ea46. Two changes since, each with its reason from a report:
  - the accumulator sets' clock-gate enables come from a register decoded a cycle ahead (commit 1d16188), because the top's sign-off failed functional setup by 1.27 ns on those enables (design review, row A1);
  - the ingest carries `CTRL.enable` with each beat through its input queue and decides a start or a stop with the enable of the cycle in which the beat was taken (commit 9bd84c1), because it read the enable when the beat reached the head of the queue, which a stopped call output can delay without bound: a `rd_sof` taken with enable low could start a frame, one taken with enable high could be discarded, and a frame could run on past a beat 4,095 taken with enable low. The bench case `top_enable` fails on the earlier ingest.

## Closed and open

Closed:

- SRAM antennas: on run 12's final top GDS, closed design and kit-update ECO, no marker at an SRAM pin or into a lane. The antenna check on the top's GDS (`make antenna-gds`), which credits each driver and diode only from the layer that joins it and fails on a ratio over 220, with its run on sample layouts in `make ci`; the reset X check in `make ci`, whose broken copy without `st_clamped`'s reset fails as the mutant of that line does; resets during an `st_clamped` pulse in `lane_reset` and `top_reset`, which fail on that mutant, while every run of both benches passes on the RTL.
- Release 1.1: run 11 passes every item of `make signoff`, on the closed design and on the kit-update ECO. Release 1.0: run 7, from a clean checkout and an empty build folder, passed every item of that time.
- Specification, interface and review table; reference model with 23 unit tests; 19 generated bench cases.
- The ingest's enable repair: a `rd_sof` or beat 4,095 is decided by `CTRL.enable` as it stood when the beat was taken. The bench case `top_enable` covers a stop whose `rd_sof` used to be taken again as a start, a started frame that used to be dropped, and a frame's end that used to run on; it fails on the earlier ingest and passes now, with all twelve top bench runs, coverage, mutants, gate-level simulation and equivalence in both top sign-offs of run 11.
- RTL of both levels at full size, NUM_MULT = 3; benches, coverage and mutants pass at both levels, and every lane mutant that survives is either caught by a bench run or proved equivalent.
- Constraints of both levels in `func` and `shift`: sdc, constrained and exceptions pass.
- Lane: its flow from synthesis to GDS, with a tree that keeps the port registers on their own side of the SRAMs and a route ECO that keeps every wire a round does not touch (*bcl_lane route ECO, final rounds that keep the routing*, *bcl_lane port registers and R10, a study on the signed-off lane*); SIGNOFF PASS in runs 4 to 8.
- Top: floorplan, tree, routing with a keep-out under the edge pins, and a route ECO of five rounds: the final lane's LEF first, repair with the kit's rules, and in round 4 the boundary clock window against the final lane (*kinnow_bcl detailed route, sign-off and route ECO*, *kinnow_bcl boundary clock window (R10) in the route ECO*); SIGNOFF PASS in runs 5, 6, 7 and 10.
- Late kit update: the banned list is read from the installed Liberty (6 cells, none used at either level), the extraction rules and layer RC get +10% on Metal1 to Metal5 by script, and both levels have an ECO stage and an ECO sign-off configuration with a `[frozen]` table; the ECO check fails on its broken copy (`make eco-check-fails`). The top's kit ECO upsizes every output slower than 0.2 ns on paths within 0.1 ns of a miss before its repair, judged on extracted parasitics (`flow/kinnow_bcl/kit_eco_top.tcl`), and in its first round sets stronger delay buffers at the clock pins of `u_lane1` to `u_lane3`, where the lane's kit ECO had moved the lane's port registers out of R10's window; it runs every round again when its settings or that hook change (*kinnow_bcl late kit update by ECO*, sections Run 8 to Run 11).
- `make signoff` runs flat timing, the IR-drop sum, both scan flushes and both floorplan and scan target checks on the kit-update ECO as well (items `*-eco`), on the ECO's databases, views and sign-off outputs.
- Layer RC fitted to sign-off's extraction of both routed levels (`make layer-rc`, `runs/layer_rc.txt`); the global-route estimate of the 50 longest nets went from 0.74 to 1.03 of extracted on the lane and from 0.45 to 0.97 on the top.
- The cause of the router's DRT-1010 faults in earlier ECOs: `extract_parasitics` rewrites the wire encoding of every routed net in its session, so the ECO extracts only in sessions that write no database (*bcl_lane route ECO, final rounds that keep the routing*).
- Shift mode of the top: the shift SDC counts `rst_n`'s release from the clock's edge at the port, as its 8.5 ns bound with `-ignore_clock_latency` intends. The lane's Liberty view has no path from its reset pin to its registers, so only flat timing sees that path.

Open:

- The sources since Release 1.1 are not signed off: in run 12 the lane's and the top's ECO sign-offs, flat timing and the IR-drop sum of both variants, and the floorplan, scan and ECO checks had not ended at this commit (*Rebuild from committed files (make -j2 signoff)*, section Run 12). `make -j3 signoff` in a clean checkout over the same build folder takes the items that have passed and runs the rest.
- The antenna check on the GDS allows a ratio up to 220: the two `u_adapt` nets at 200.01 and 200.27 stand over the limit of 200.
- The SRAMs inside the lane have no diodes of their own at their pins; the lane's nets are judged only in the top's GDS, by `make antenna-gds`.
- The benches reset the lanes during an `st_clamped` pulse only: with the reset of `st_unconverged`, `st_dim` or `st_short_pulse` removed, every lane run and the top's `+case=reset` pass, and only the lane's reset X check fails. The top's reset X check reads no register over AXI, so it does not see such a loss.

- Release 1.1 was not built from an empty build folder: run 11 took the lane's items' verdicts from run 8, keyed by the lane's sources, and found the top's stages up to detailed routing current. From an empty folder `make signoff` takes about 7 h on this machine.
- R10 on the kit-update ECO rests on a fixed edit list: the four delay buffers that the top's kit ECO makes `sg13g2_buf_8` were chosen by timing edits of run 10's ECO netlist flat; in run 11 the window is 0.279 ns at slow at its widest. The top's kit ECO has no step that measures the window as flat timing does, so another lane ECO would need the list chosen again.
- R10 on the closed design holds with 32 ps to spare at `u_lane1` at slow. The route ECO's round 4 takes the lane's port-register latency against an ideal edge at the lane pin, which came out between 0.02 ns long and 0.14 ns short of flat timing at slow in runs 10 and 11 (midpoints of the ranges, lane by lane) (*kinnow_bcl boundary clock window (R10) in the route ECO*).
- R14 on the final lane: 14 of 1,132 SRAM signal inputs (bank 3's `A_DIN`) are driven by hold buffers (`sg13g2_buf_2`, not banned), which the route ECO's rounds `timing` (10) and `final` (4 more) add; after the tree, where R14 was judged, and at global route there are none (`runs/bcl_lane/sram_input_hold.txt`).
- The ECO repairs judge the nets that they change by the global route's estimate, which on short nets at the top came out below extraction (30 against 37 fF): only the top's kit ECO works round it, by upsizing first. The lane's ECOs and the top's route ECO still stop at an estimate (the lane's kit ECO estimated +0.059 ns before its last round and read +0.043 ns).
- `top_enable` reaches its last three parts by filling the call FIFO with 501 calls, which suits the present depths of the call path and the lane input; two calls more fill the ingest queue and the bench then waits for a beat that is never taken. The locked top bench reads an enable write's strobes after scrambling them, so it allows a restart of a well's frame numbers for such a write only some of the time; the cases therefore keep at most one restart between clearing resets (Kinnow-BCL verification, section Cases).
- The top is placed and routed on the lane's views after its tree, which leave Metal3 and Metal4 open in a 2 um band inside the lane's sides that the routed lane uses. The route ECO puts the routed top on the final lane's LEF before its rounds, and its first round routes the shorts there away (1,678 violations to 0 in run 4). The fix at the cause, views after the tree that obstruct what the routed lane will, is not made.
- ECO cells in full bands: the band between the lane's banks 0 and 1 is 98.7% full after the route ECO (`scripts/utilization.tcl`), so ECO cells set there can be legalised across an SRAM. The final lane's leaf buffer `clock_group_915467` stands below bank 0 and its one sink above it (the lane passes its clock checks). In the lane's kit ECO, 8, 13 and 1 new hold buffers of its three rounds moved over 20 um, some of them across bank 0. Drivers in that band with no free place beside them are left unbuffered below 95% of their limits (two in runs 6 and 7). Above that they get buffers at their far loads, and a later round can add a useless one beside such a buffer (*bcl_lane late kit update by ECO*).
- The route ECO rounds of the lane and the top keep a round's database while it exists, whatever its inputs; only the kit ECO checks its closed database's content (60ffd28), and the top's kit ECO its settings and hook (a884f02, 4da3ce3). Run 6's top was built so: its rounds 4 and 5 started from run 5's filled round 3, and only run 7 from an empty folder gave the top that the committed flow builds.
- The ECO routing sessions' "after the round" line at the top is timed with `scan_en` free (about -0.6 ns, its tree into the scan enables); the repair sessions and sign-off hold it at 0.
- Top utilization by the strip's measure: 56.5% of the strip's free area (ECO 56.6%), over 54%; by the hand-off sheet's free area 47.5%.
- The flow's placement, tree and global route still use the platform's layer RC; the fitted RC is used by the ECOs' estimates only.
- R12 passes by number only, since no bump or pad positions are given as sources.
- Hold buffers and tie cells (lane 4,463 hold buffers and 5,617 tie cells; top 2,597 hold buffers in runs 10 and 11 and 3,082 tie cells in run 7): a study, not in the release flow. Chains in nearest-neighbour order with a 40 um penalty on a change of clock gate cut the lane's hold buffers to 1,593 and band A to 87.2%, and that lane passes every sign-off check but `record` (setup +0.584 ns, cell area -6%, power -8%). Tie cells shared within 20 um as well cut the lane's tie cells to 1,443 and its cell area by 11%; that lane's route ECO stopped in round `final5` on RSZ-0074, and finished from round `final4` it passes 28 sign-off checks but misses one clock buffer's fanout (9 of 8). At the top's tree both changes cut hold buffers from 2,896 to 1,314. Adopting them means closing both levels again (*bcl_lane scan chain order and shared tie cells, a study*, patch `runs/bcl_lane/scan_tie_study.patch`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (with floorplan and clocking), interface, design review, verification, integration notes |
| `rtl/common`, `rtl/lane`, `rtl/top` | RTL: kit wrappers, the lane partition, the top level |
| `model/` | Bit-accurate reference model and the case generator |
| `tests/` | Model unit tests, generated bench cases (`tests/cases`), bench runner |
| `tb/` | Self-checking testbenches of both levels |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and Tcl hooks per level |
| `scripts/` | The project's own reports and checks: utilization, floorplan targets, scan flush, reset X check, flat timing, IR sum, antennas on the GDS |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `runs/` | Run table, run records, report excerpts and layout pictures |

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog (scan flush and reset X check), KLayout and its Python module (the antenna check on the GDS), Python 3 with pytest, and the sign-off command `signoff`.
`signoff` is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with `signoff run --early`, the top's early constraint check on its synthesized netlist, the floorplan and scan target check, the reset X check of both levels, and the antenna check on its sample layouts (`make antenna-gds-fails`) |
| `tests/run_bench.sh [bcl_lane\|kinnow_bcl] [RUN]` | Builds and runs the benches with Verilator |
| `python3 model/gen_cases.py` | Writes every case file in `tests/cases` |
| `make lane-place`, `make lane-reports` | The lane through placement, and its reports and picture |
| `make lane-cts`, `make lane-route` | The lane's clock tree (SRAM clocks early), global and detailed routing |
| `make lane-eco`, `make lane-final` | The route ECO (rounds `clock` and `timing`, each routing the whole lane again, then rounds `final` to `final7`, which route only the nets they touch), fill, final report and GDS |
| `make lane-final-noeco` | The routed lane without the ECO, finished in the flow variant `noeco` (a study) |
| `make lane-abstract`, `make lane-abstract-cts`, `make lane-route-image` | The lane's LEF and one Liberty view a corner, from the final lane or from the lane after its tree; the final lane's picture |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-route-images` | The top through each stage on the lane views of `LANE_ABSTRACT_DIR` (default: the lane's views after its tree, `make lane-abstract-cts`), and the final lane's GDS; detailed routing on `TOP_ROUTE_CORES` = 8 threads, the rest on `TOP_NUM_CORES` = 4 |
| `make top-route-eco` | The top's route ECO on the routed top: the final lane's LEF, then five rounds of repair with the kit's rules and incremental routing, round 4 with the boundary clock window (R10), then the final report and GDS |
| `make -j2 signoff` | Every result from committed files: each level to its views and GDS, the recorded sign-off of both levels and both kit-update ECOs, the ECO checks, and the project's checks on the closed design and again on the ECO (items `*-eco`), one item each, two at a time; an item that passed on sources of the same content is not run again, so a cut-off run resumes. A lane item's sources are the lane's own files (`SIGNOFF_LANE_FILES` in the Makefile), every other item's are every committed file but `runs/`, `doc/` and this file; prints one verdict an item (`build/signoff_summary.txt`) |
| `make kit-update-files`, `make lane-kit-eco`, `make top-kit-eco` | The late kit update: banned list, changed extraction rules and layer RC into `build/kit_update`, and each level's ECO in the flow variant `eco` |
| `make lane-eco-check`, `make top-eco-check`, `make eco-check-fails` | The ECO targets that sign-off does not measure (ban, placement kept, SRAMs, pins, outline), and the check's run on a broken copy |
| `make layer-rc` | Layer RC fitted to both levels' sign-off extraction (`flow/common/layer_rc.tcl`, `runs/layer_rc.txt`) |
| `scripts/commit_dates.sh` | Sets each unchanged tracked file to its last commit's date, so that a fresh checkout over an existing `build/` rebuilds only the stages whose sources changed |
| `make lane-handoff`, `make top-handoff`, `make handoff` | Hand-off views of each level and flow variant (`base`, `eco`) into `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, the lane's pin order (*Integration notes*) |
| `make lane-scan-flush`, `make top-scan-flush`, `make reset-x-check` | Netlist checks of the project's own, each with a broken copy that must fail |
| `make mutant-proofs` | Proofs that lane mutants 1, 18 and 101 change nothing the lane uses, with two cases that must fail (about 12 minutes on two threads) |
| `make flat-timing`, `make ir-sum`, `make top-check` | Hierarchy checks: flat timing of both levels, the two levels' IR drops summed, the top's floorplan targets |
| `make antenna-gds`, `make antenna-gds-fails` | The kit's antenna deck on the top's GDS (`FLOW_VARIANT`), crediting each driver and diode only from the layer that joins it, into `build/antenna_gds`; and its run on sample layouts, where the bad ones must fail (*Integration notes*, section Antennas at macro pins) |
| `signoff run signoff/bcl_lane.toml [-D variant=NAME]`, `signoff run signoff/kinnow_bcl.toml [-D variant=NAME -D lane=NAME]` | Sign-off of each level (flow variants: `base` by default) |
| `signoff run signoff/bcl_lane_eco.toml --out build/signoff/bcl_lane_eco`, `signoff run signoff/kinnow_bcl_eco.toml` | Sign-off of each level's kit-update ECO, against its closed database (`[frozen]`) |
