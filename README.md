# Kinnow-BCL

Kinnow-BCL is the lifetime-and-intensity base classifier of a pulsed-laser sequencing sensor.
One block serves 8,192 of the sensor's 131,072 wells.
For every laser frame it fits the decay ratio of each well's four time-gate photon counts, classifies lifetime and intensity against five centroids (four dyes and background), follows incorporation pulses, and writes a 32-bit call at each pulse end.
It is SystemVerilog RTL and an OpenROAD-flow-scripts flow on IHP SG13G2 at 117.6 MHz: a top level `kinnow_bcl` with three SRAMs and four copies of the hardened lane `bcl_lane`, each with four 512x64 SRAMs.

![Routed lane, run 4](runs/bcl_lane/route.png)
![Routed top, run 7](runs/kinnow_bcl/route.png)

## Status

**Release 1.0** is the sources of commit f102c02 (sources key 70c5f57d555d), and it is the last release that is signed off.
Run 7 is `make -j2 signoff` from a clean checkout of f102c02 into an empty build folder, started 23:03 UTC and ended six hours later at 05:04 UTC.
Every one of its 21 items passed: the lane, the top and both kit-update ECOs are SIGNOFF PASS, and on the closed design flat timing (R10 among them), the IR-drop sum and every project check pass.
Those checks did not run on the kit-update ECO in run 7.
The figures below come from run 7 unless a row says otherwise, and `runs/signoff.csv` holds its four recorded sign-offs.

**Not yet signed off: the sources of commit 5818bc8** (sources key 132b36f24f4b, lane sources key bdab90ed48a6).
They hold the ingest's enable repair (commit 9bd84c1, see RTL freeze) with its bench case `top_enable`, and `make signoff` now also runs flat timing, the IR-drop sum, both scan flushes and both floorplan and scan target checks on the kit-update ECO.
The lane's sources are unchanged since Release 1.0.
Their benches, coverage and mutants pass (table below).
Run 8 is their `make signoff` (*Rebuild from committed files (make -j2 signoff)*, section Run 8); it started at 18:56 UTC on an empty build folder. When these figures were written (00:35 UTC) the lane, its kit-update ECO and both their sign-offs had passed with run 7's figures, the top's flow and kit-update ECO had passed, and every project check on the closed design and on the ECO that had run had passed; the top's sign-off, the top ECO's sign-off and flat timing and the IR-drop sum on both variants were still running or waiting, so these sources are not signed off.

| Item of `make signoff` | Run 7, Release 1.0 (f102c02, empty build folder) | Run 8, sources of 5818bc8 (not complete) |
|---|---|---|
| Lane flow, lane kit-update ECO | PASS | PASS; every lane sign-off figure equals run 7's |
| Top flow to GDS, top kit-update ECO | PASS | PASS |
| Lane sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks: setup +0.121 ns, hold +0.050 ns |
| Lane ECO sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks: setup +0.043 ns, hold +0.050 ns |
| Top sign-off | SIGNOFF PASS, 30 checks | running at this stop |
| Top ECO sign-off | SIGNOFF PASS, 31 checks | running at this stop |
| Flat timing, IR-drop sum (closed design) | PASS (R10: 0.219 to 0.290 ns at slow) | waiting for the top sign-off |
| ECO checks, floorplan and scan targets, scan flushes (closed design), reset X check, mutant proofs | PASS | PASS |
| Floorplan and scan targets, scan flushes, on the kit-update ECO | no item | PASS at both levels |
| Flat timing, IR-drop sum, on the kit-update ECO | no item | not run (they wait for the top ECO sign-off) |

## Targets and results

Figures come from run 7 unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placement | 8.5 ns (117.6 MHz) at slow, 1.08 V, 125 C; WNS no worse than -0.43 ns placed | Lane +0.672 ns; top -0.015 ns (earlier RTL, ideal clocks) | *bcl_lane placement run*, *kinnow_bcl placement run* |
| Lane, routed | sign-off slack not negative, three corners, both modes | Setup +0.121 ns at slow, +1.938 typical, +2.669 fast; hold +0.103 slow, +0.077 typical, +0.050 fast; shift setup +25.389 ns at slow | lane sign-off |
| Lane clocks | leaf slew 150 ps at typical; port registers within 0.5 ns of the mean | clock slew 131.64 ps at typical; port skew 0.425 ns at slow | lane sign-off |
| Lane electrical | Liberty and SDC limits | pass at every corner in both modes (19 of 19 items) | lane sign-off |
| Top, routed | as the lane | Functional setup +0.103 ns at slow, +1.453 typical, +1.909 fast; hold +0.177 slow, +0.111 typical, +0.040 fast; shift setup +4.934 ns at slow; clock slew 66.56 ps at typical, port skew 0.136 ns; electrical, clocks, drc (0 markers, 3,070 s), lvs and levels pass | top sign-off |
| Detailed routing, top | 0 violations | 0 after the first pass with the keep-out under the edge pins (a92e52b), 8 antenna diodes, 0 after the second, 35 min on eight threads; each of the route ECO's five rounds ends at 0 | `make top-route`, `make top-route-eco` (*Rebuild from committed files (make -j2 signoff)*) |
| Hierarchy, flat | both netlists and parasitics together | Functional setup +0.103 ns at slow, hold +0.050 ns at fast; across a lane boundary setup +1.992 ns, hold +0.111 ns; shift setup +2.440 ns at slow | `make flat-timing` |
| Lane clock early at the top (R10) | boundary registers within 0.3 ns | 0.277, 0.270, 0.290 and 0.219 ns at slow for `u_lane0` to `u_lane3`, 0.180, 0.227, 0.179 and 0.130 ns at fast (run 5, before the route ECO's round 4: 0.316 to 0.625 ns at slow) | `make flat-timing` (*kinnow_bcl boundary clock window (R10) in the route ECO*) |
| SRAM clocks early in the lane (R14) | no hold cells on SRAM inputs | 1.06 to 1.11 ns lead at slow, no hold buffer on an SRAM input | *bcl_lane clock tree, route and route ECO run* |
| Global route | no overflow (R11, R13) | lane 0 after its tree; top 0 | *bcl_lane route ECO, final rounds that keep the routing*, *kinnow_bcl closure at placement, clock tree and global route* |
| Sustained rate | 9,000 frames/s over 8,192 wells | 14,361 frames/s (8,192 cycles per frame) | top sign-off's bench run `workload` |
| Lane cells | 17,000 estimate, 34,000 ceiling | 22,740 synthesised (NUM_MULT = 3); 36,632 placed | lane sign-off |
| Top's own cells | 12,000 estimate, 24,000 ceiling | 25,942 synthesised with scan twins; 37,842 placed | top sign-off |
| Whole block | about 80,000 cells, 19 SRAMs | 184,393 cells in the flat hierarchy; 19 SRAMs (16 in the lanes, 3 at the top) | `make flat-timing` |
| Outline | 2:1, long edge south; lane at most 1,650,000 um2, top at most 7,850,000 um2 | 3,931.20 x 1,965.60 um (7,727,167 um2); lane 957.60 x 1,655.64 um (1,585,440 um2) | both sign-offs (goals) |
| Lane utilization | 52% of free area at the start | 55.4% placed | *bcl_lane placement run* |
| Top utilization | 54% of free area at the start | 47.5% of the free area (core less lanes, SRAMs and halos), cells without buffers; 56.5% of the strip's free area, where all rows are | `make top-check` |
| Static IR drop | 3% per rail (lane 2%) | lane 0.193% (2.32 mV); top 0.114% (1.37 mV); sum at each lane's pins 0.247% on VDD and 0.238% on VSS (top 0.053%), with every TopMetal2 strap of the top as a source | lane and top sign-off, `make ir-sum` |
| Power | on the workload | lane 56.26 mW at typical on the bench run `case=fit`; whole block 265.9 mW at typical on `case=workload` | lane and top sign-off |
| Coverage | 90% lines and branches | lane 100/100%, top 100/99.46% (1,396 of 1,396 lines, 556 of 559 branches, 12 bench runs with `top_enable`) | lane sign-off; top `signoff run --only lock,design,bench,coverage,mutants` on the sources of 5818bc8 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28/30 and 19/20; its survivors are proved equivalent (`make mutant-proofs`); top 26/30 and 20/20, the same draw and survivors as on Release 1.0 | lane sign-off; top function run on the sources of 5818bc8 |
| Scan | chains flushed on the final netlists | lane 4 chains (1,184 and 3 x 1,185 flops); top chains 4 to 7 (2,116, 2,116, 180 and 152 flops) and chains 0 to 3 through all four lanes; broken copies fail | `make lane-scan-flush`, `make top-scan-flush` |
| Kit update, lane | no banned instance; sign-off at unchanged limits; 95% of cells keep their place; no SRAM, pin or outline moved | No banned instance (6 banned masters, none used); 36,625 of 36,632 cells in place (99.98%), 184 added; SRAMs, 216 pins and outline unchanged. ECO sign-off SIGNOFF PASS, 30 checks: setup +0.043 ns at slow, hold +0.050 ns at fast | `make lane-kit-eco`, `make lane-eco-check`, lane ECO sign-off (*bcl_lane late kit update by ECO*) |
| Kit update, top | as the lane | No banned instance; 37,811 of 37,842 cells in place (99.92%), 29 added; SRAMs, 231 pins and outline unchanged. Functional setup with the updated rules -0.225 ns before the ECO, +0.137 ns before its last round (the ECO's extraction). ECO sign-off SIGNOFF PASS, 31 checks: setup +0.137 ns at slow, hold +0.052 ns at fast, electrical, clocks, drc and `[frozen]` pass | `make top-kit-eco`, `make top-eco-check`, top ECO sign-off (*kinnow_bcl late kit update by ECO*) |
| Hand-off | views of each level and variant | both levels, closed and kit ECO: GDS, LEF, Liberty and SPEF for slow, typical and fast (one corner in each OpenROAD run), netlist, SDC of both modes; the lane's pin order | `make handoff` on the databases of run 7 (*Integration notes*) |

## RTL freeze

- RTL freeze: commit a54ea46. Two changes since, each with its reason from a report:
  - the accumulator sets' clock-gate enables come from a register decoded a cycle ahead (commit 1d16188), because the top's sign-off failed functional setup by 1.27 ns on those enables (design review, row A1);
  - the ingest carries `CTRL.enable` with each beat through its input queue and decides a start or a stop with the enable of the cycle in which the beat was taken (commit 9bd84c1), because it read the enable when the beat reached the head of the queue, which a stopped call output can delay without bound: a `rd_sof` taken with enable low could start a frame, one taken with enable high could be discarded, and a frame could run on past a beat 4,095 taken with enable low. The bench case `top_enable` fails on the earlier ingest.

## Closed and open

Closed:

- Release 1.0: `make signoff` from a clean checkout and an empty build folder (run 7) passes every item, and its figures are those of this README.
- Specification, interface and review table; reference model with 23 unit tests; 19 generated bench cases.
- The ingest's enable repair at the RTL: a `rd_sof` or beat 4,095 is decided by `CTRL.enable` as it stood when the beat was taken. The bench case `top_enable` covers a stop whose `rd_sof` used to be taken again as a start, a started frame that used to be dropped, and a frame's end that used to run on; it fails on the earlier ingest and passes now, with all twelve top bench runs, coverage and mutants.
- RTL of both levels at full size, NUM_MULT = 3; benches, coverage and mutants pass at both levels, and every lane mutant that survives is either caught by a bench run or proved equivalent.
- Constraints of both levels in `func` and `shift`: sdc, constrained and exceptions pass.
- Lane: its flow from synthesis to GDS, with a tree that keeps the port registers on their own side of the SRAMs and a route ECO that keeps every wire a round does not touch (*bcl_lane route ECO, final rounds that keep the routing*, *bcl_lane port registers and R10, a study on the signed-off lane*); SIGNOFF PASS in runs 4 to 7.
- Top: floorplan, tree, routing with a keep-out under the edge pins, and a route ECO of five rounds: the final lane's LEF first, repair with the kit's rules, and in round 4 the boundary clock window against the final lane (*kinnow_bcl detailed route, sign-off and route ECO*, *kinnow_bcl boundary clock window (R10) in the route ECO*); SIGNOFF PASS in runs 5, 6 and 7.
- Late kit update: the banned list is read from the installed Liberty (6 cells, none used at either level), the extraction rules and layer RC get +10% on Metal1 to Metal5 by script, and both levels have an ECO stage and an ECO sign-off configuration with a `[frozen]` table; the ECO check fails on its broken copy (`make eco-check-fails`).
- Layer RC fitted to sign-off's extraction of both routed levels (`make layer-rc`, `runs/layer_rc.txt`); the global-route estimate of the 50 longest nets went from 0.74 to 1.03 of extracted on the lane and from 0.45 to 0.97 on the top.
- The cause of the router's DRT-1010 faults in earlier ECOs: `extract_parasitics` rewrites the wire encoding of every routed net in its session, so the ECO extracts only in sessions that write no database (*bcl_lane route ECO, final rounds that keep the routing*).
- Shift mode of the top: the shift SDC counts `rst_n`'s release from the clock's edge at the port, as its 8.5 ns bound with `-ignore_clock_latency` intends. The lane's Liberty view has no path from its reset pin to its registers, so only flat timing sees that path.

Open:

- The sources of 5818bc8, with the ingest repair, are not signed off, and the project's checks have not yet run on a kit-update ECO: both are run 8, which had not ended when these figures were written.
- `top_enable` reaches its last three parts by filling the call FIFO with 501 calls, which suits the present depths of the call path and the lane input; two calls more fill the ingest queue and the bench then waits for a beat that is never taken. The locked top bench reads an enable write's strobes after scrambling them, so it allows a restart of a well's frame numbers for such a write only some of the time; the cases therefore keep at most one restart between clearing resets (Kinnow-BCL verification, section Cases).
- R10 holds with little margin: 10 ps at `u_lane2` at slow. The route ECO's round 4 takes the lane's port-register latency against an ideal edge at the lane pin, which came out about 0.1 ns short of flat timing at slow; a try with the pin driven by a buffer came out worse (*kinnow_bcl boundary clock window (R10) in the route ECO*).
- The top is placed and routed on the lane's views after its tree, which leave Metal3 and Metal4 open in a 2 um band inside the lane's sides that the routed lane uses. The route ECO puts the routed top on the final lane's LEF before its rounds, and its first round routes the shorts there away (1,678 violations to 0 in run 4). The fix at the cause, views after the tree that obstruct what the routed lane will, is not made.
- ECO cells in full bands: the band between the lane's banks 0 and 1 is 98.7% full after the route ECO (`scripts/utilization.tcl`), so ECO cells set there can be legalised across an SRAM. The final lane's leaf buffer `clock_group_915467` stands below bank 0 and its one sink above it (the lane passes its clock checks). In the lane's kit ECO, 8, 13 and 1 new hold buffers of its three rounds moved over 20 um, some of them across bank 0. Drivers in that band with no free place beside them are left unbuffered below 95% of their limits (two in runs 6 and 7). Above that they get buffers at their far loads, and a later round can add a useless one beside such a buffer (*bcl_lane late kit update by ECO*).
- The route ECO rounds of the lane and the top keep a round's database while it exists, whatever its inputs; only the kit ECO checks its closed database's content (60ffd28). Run 6's top was built so: its rounds 4 and 5 started from run 5's filled round 3, and only run 7 from an empty folder gave the top that the committed flow builds.
- The ECO routing sessions' "after the round" line at the top is timed with `scan_en` free (about -0.6 ns, its tree into the scan enables); the repair sessions and sign-off hold it at 0.
- Top utilization by the strip's measure: 56.5% of the strip's free area, over 54%; by the hand-off sheet's free area 47.5%.
- The flow's placement, tree and global route still use the platform's layer RC; the fitted RC is used by the ECOs' estimates only.
- R12 passes by number only, since no bump or pad positions are given as sources.
- Hold buffers and tie cells (lane 4,463 hold buffers and 5,617 tie cells, top 3,236 hold buffers and 3,082 tie cells): a study, not in the release flow. Chains in nearest-neighbour order with a 40 um penalty on a change of clock gate cut the lane's hold buffers to 1,593 and band A to 87.2%, and that lane passes every sign-off check but `record` (setup +0.584 ns, cell area -6%, power -8%). Tie cells shared within 20 um as well cut the lane's tie cells to 1,443 and its cell area by 11%; that lane's route ECO stopped in round `final5` on RSZ-0074, and finished from round `final4` it passes 28 sign-off checks but misses one clock buffer's fanout (9 of 8). At the top's tree both changes cut hold buffers from 2,896 to 1,314. Adopting them means closing both levels again (*bcl_lane scan chain order and shared tie cells, a study*, patch `runs/bcl_lane/scan_tie_study.patch`).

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
| `scripts/` | The project's own reports and checks: utilization, floorplan targets, scan flush, reset X check, flat timing, IR sum |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `runs/` | Run table, run records, report excerpts and layout pictures |

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog (scan flush and reset X check), Python 3 with pytest, and the sign-off command `signoff`.
`signoff` is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with `signoff run --early`, the top's early constraint check on its synthesized netlist, and the floorplan and scan target check |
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
| `signoff run signoff/bcl_lane.toml [-D variant=NAME]`, `signoff run signoff/kinnow_bcl.toml [-D variant=NAME -D lane=NAME]` | Sign-off of each level (flow variants: `base` by default) |
| `signoff run signoff/bcl_lane_eco.toml --out build/signoff/bcl_lane_eco`, `signoff run signoff/kinnow_bcl_eco.toml` | Sign-off of each level's kit-update ECO, against its closed database (`[frozen]`) |
