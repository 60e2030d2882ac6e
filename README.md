# Kinnow-BCL

Kinnow-BCL is the lifetime-and-intensity base classifier of a pulsed-laser sequencing sensor.
One block serves 8,192 of the sensor's 131,072 wells.
For every laser frame it fits the decay ratio of each well's four time-gate photon counts, classifies lifetime and intensity against five centroids (four dyes and background), follows incorporation pulses, and writes a 32-bit call at each pulse end.
It is SystemVerilog RTL and an OpenROAD-flow-scripts flow on IHP SG13G2 at 117.6 MHz: a top level `kinnow_bcl` with three SRAMs and four copies of the hardened lane `bcl_lane`, each with four 512x64 SRAMs.

![Routed lane, run 4](runs/bcl_lane/route.png)
![Routed top, 4d8f63e](runs/kinnow_bcl/route.png)

## Targets and results

The lane is signed off: its recorded sign-off run on commit d7ef4ed (signoff 1.6d, after `make lane-abstract` with route ECO rounds up to `final7`) gives SIGNOFF PASS with 29 checks passed.
The top is routed to GDS on the present RTL (flow of commit 4d8f63e: `make top-route top-final top-route-eco`). Its recorded sign-off run on commit eb0d57f, before the route ECO, gave SIGNOFF FAIL with 26 checks passed (drc and lvs pass); its recorded run on commit 4d8f63e, after the route ECO, gives SIGNOFF PASS with 30 checks passed (drc 9,696 s). Flat timing, the top check, the top scan flush and the top's hand-off views come from the top of 4d8f63e.
The lane's kit-update figures come from `make lane-kit-eco` on the signed-off lane and its recorded sign-off run on commit 33a81f4 (SIGNOFF PASS, 30 checks).

The signed-off lane, which every figure of the top above holds, was built by route ECO rounds of several code versions; the present flow rebuilds from committed files (`runs/rebuild.rst`). Run 4, `make -j2 signoff` from an empty build folder, rebuilt the lane with its tree changed for R10 and the route ECO's round `final6` for late port registers; its recorded sign-off on the sources of commit a43cc85 gives SIGNOFF PASS with 29 checks (setup +0.121 ns at slow, hold +0.050 ns at fast). The same run built the top to GDS, whose sign-off failed routing (two Metal3 shorts at a lane's edge, fixed in the top's route ECO by commit 353577f), and the lane's kit-update ECO did not settle (new cells legalised across an SRAM, fixed by commits 5190bc8 to e2e9455). Both were started again, on commits 353577f and e2e9455. The top's sign-off of 353577f had passed 27 checks, routing and slack among them, with its drc still running when this README was written, and the lane's kit-update ECO of e2e9455 ended its three rounds at +0.043 ns setup and +0.046 ns hold; its recorded sign-off is SIGNOFF FAIL with 29 checks passed, electrical failing on one register that the ECO left unbuffered (302 fF against 300 fF at slow, `runs/bcl_lane/kit_eco.rst`); no signed-off top, kit-update ECO, flat timing or IR-sum figure of run 4 stands yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placement | 8.5 ns (117.6 MHz) at slow, 1.08 V, 125 C; WNS no worse than -0.43 ns placed | Lane +0.672 ns; top -0.015 ns (earlier RTL, ideal clocks) | `runs/bcl_lane/place.rst`, `runs/kinnow_bcl/place.rst` |
| Lane, routed | sign-off slack not negative, three corners, both modes | Setup +0.190 ns at slow, +1.745 typical, +2.562 fast; hold +0.121 slow, +0.093 typical, +0.032 fast; shift setup +25.04 ns at slow | lane sign-off of d7ef4ed, `runs/bcl_lane/route_eco_final.rst` |
| Lane, routed, run 4 | as above | Setup +0.121 ns at slow, +1.938 typical, +2.669 fast; hold +0.103 slow, +0.077 typical, +0.050 fast; shift setup +25.389 ns at slow; clock slew 131.64 ps at typical; IR drop 0.194%; power 56.26 mW | lane sign-off of run 4, sources of a43cc85 (`runs/rebuild.rst`) |
| Lane clocks | leaf slew 150 ps at typical; port registers within 0.5 ns of the mean | pass (10 of 10 items) | lane sign-off of d7ef4ed |
| Lane electrical | Liberty and SDC limits | pass at every corner (19 of 19 items); the SRAM enables, 1.07 ns of slew at slow in the cdfa227 run, are now driven from buffers between the banks | lane sign-off of d7ef4ed |
| Top shift SDC of 359dd23 | as the lane | Shift recovery +5.130 ns at slow (+6.325 typical, +6.998 fast), shift setup +5.143 ns at slow; sdc, constrained, exceptions and slack pass (SIGNOFF PARTIAL, 4 of 4) | `signoff run signoff/kinnow_bcl.toml --only sdc,constrained,exceptions,slack` on 359dd23 with the 4d8f63e top (`runs/kinnow_bcl/route_eco.rst`) |
| Top, routed | as the lane | Functional setup +0.144 ns at slow, +1.448 typical, +1.923 fast; hold +0.203 slow, +0.146 typical, +0.073 fast; shift +0.570 ns at slow (recovery, the shift SDC before 359dd23); electrical, clocks, drc (0 markers of 862 rules), lvs and levels pass | top sign-off of 4d8f63e, `runs/kinnow_bcl/route_eco.rst` |
| Top, before the route ECO | as above | Functional setup -0.196 ns at slow (8 endpoints in the update engine), 2 port registers at 306.4 and 305.3 fF (300 fF limit), one clock pin at 172.42 ps at typical (150 ps limit); hold +0.006 ns worst; drc 0 markers (8,085 s), lvs pass | top sign-off of eb0d57f, `runs/kinnow_bcl/route_eco.rst` |
| Detailed routing, top | 0 violations | 0 after three passes (93 and 3 antenna diodes between them), 1 h 18 min on eight threads; antenna repair with a 30% margin on the global routes first | `make top-route` on 97ad04c's flow, `runs/kinnow_bcl/route_eco.rst`. Run 4 (keep-out under the edge pins, a92e52b): 0 after the first pass, 8 antenna diodes, 0 after the second, 39 min; without the keep-out one Metal2 short at `rd_data[7]` stayed (`runs/rebuild.rst`) |
| Hierarchy, flat | both netlists and parasitics together | Functional setup +0.144 ns (slow), hold +0.047 ns (fast); across the lane boundary setup +1.918 ns, hold +0.090 ns. Shift mode with the shift SDC of 359dd23: setup +2.416 ns at slow, +5.938 ns at fast (with the earlier SDC -2.110 ns at slow from `rst_n` to the lanes' registers' `RESET_B`, the tree's insertion delay counted twice) | `make flat-timing` on 359dd23 with the 4d8f63e top and the d7ef4ed lane |
| Lane clock early at the top (R10) | boundary registers within 0.3 ns | 0.334 ns at fast, 0.669 ns at slow: the lane's own port registers span that much, the top's at most 0.18 ns. Lane of run 4 alone, after its route ECO: port registers 0.175 ns apart at slow, 0.100 ns at fast (0.447 and 0.256 ns on 38f922c before its route ECO); flat timing of run 4 not run | `make flat-timing` on the 4d8f63e top and the d7ef4ed lane; `make lane-port-arrival PORT_ODB=5_2_eco_final7.odb PORT_SPEF_STEM=5_2_eco_final7` in run 4 (`runs/bcl_lane/r10_study.rst`) |
| SRAM clocks early in the lane (R14) | no hold cells on SRAM inputs | 1.06 to 1.11 ns lead at slow, no hold buffer on an SRAM input | `runs/bcl_lane/route.rst` |
| Global route | no overflow (R11, R13) | lane 0 after its tree; top 0 | `runs/bcl_lane/route_eco_final.rst`, `runs/kinnow_bcl/closure.rst` |
| Sustained rate | 9,000 frames/s over 8,192 wells | 14,361 frames/s (8,192 cycles per frame) | top bench run `workload` |
| Lane cells | 17,000 estimate, 34,000 ceiling | 22,740 synthesised (NUM_MULT = 3); 644,936 um2 of cells final | lane sign-off of d7ef4ed |
| Top's own cells | 12,000 estimate, 24,000 ceiling | 25,942 synthesised with scan twins; 37,335 final (991 antenna diodes, 7,521 repair buffers, 1,157 clock buffers) | top sign-off of 4d8f63e; the flow's final report |
| Whole block | about 80,000 cells, 19 SRAMs | 184,046 cells in the flat hierarchy; 19 SRAMs (16 in the lanes, 3 at the top) | `make flat-timing` on the 4d8f63e top |
| Outline | 2:1, long edge south; lane at most 1,650,000 um2, top at most 7,850,000 um2 | 3,931.20 x 1,965.60 um (7,727,167 um2); lane 957.60 x 1,655.64 um (1,585,440 um2) | both sign-off runs (goals) |
| Lane utilization | 52% of free area at the start | 55.4% placed | `runs/bcl_lane/place.rst` |
| Top utilization | 54% of free area at the start | 47.5% of the free area (core less lanes, SRAMs and halos) with the final cells; 56.5% of the strip's free area, where all rows are | `make top-check` on the 4d8f63e top |
| Static IR drop | 3% per rail (lane 2%) | lane 0.19% (2.24 mV); top 0.098% (1.18 mV); sum at each lane's pins 0.240% (top 0.64 mV, lane 2.24 mV), with every TopMetal2 strap of the top as a source | lane sign-off of d7ef4ed, top sign-off of 4d8f63e, `make ir-sum` on those runs |
| Power | on the workload | lane 56.21 mW at typical on the bench run `case=fit`; whole block 265.4 mW at typical on `case=workload` | lane sign-off of d7ef4ed, top sign-off of 4d8f63e |
| Coverage | 90% lines and branches | lane 100/100%, top 100/99.46% | lane sign-off; top function run of 1d16188 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28/30 and 18/20 in its sign-off, 19/20 with the bench run `case=reset` (58f9d50); the three other survivors are proved equivalent (`make mutant-proofs`); top 26/30 and 20/20 | lane sign-off; `signoff run --only bench,gatesim,coverage,mutants` on 58f9d50; top function run of 1d16188 |
| Scan | chains flushed on the final netlists | lane 4 chains on the d7ef4ed lane; top chains 4 to 7 (2,116, 2,116, 180 and 152 flops) on the 4d8f63e top with the lanes' chains; broken copies fail | `make lane-scan-flush`, `make top-scan-flush` |
| Hand-off | views of each level and variant | lane, closed and kit ECO: GDS, LEF, Liberty and SPEF for slow, typical and fast (one corner a session), netlist, SDC of both modes, pin order; top, closed: the same views but the pin order | `make lane-handoff` on the d7ef4ed lane, `make lane-handoff FLOW_VARIANT=eco` on the 6ad94c2 ECO, `make top-handoff` on the 4d8f63e top |
| Kit update, lane | no banned instance; sign-off at unchanged limits; 95% of cells keep their place; no SRAM, pin or outline moved | No banned instance (6 banned masters, none used); 99.97% of 36,672 cells in place, 109 added; SRAMs, 216 pins and outline unchanged. ECO sign-off SIGNOFF PASS, 30 checks: setup +0.053 ns at slow (10% more capacitance cost 0.24 ns in the flow's view), hold +0.040 ns; electrical passes with one buffer at bank 1's `A_DOUT[3]` (68.06 fF before it, 64 fF limit) | `make lane-kit-eco`, `make lane-eco-check`, lane ECO sign-off on 33a81f4, on the d7ef4ed lane (`runs/bcl_lane/kit_eco.rst`) |
| Kit update, top | as the lane | No banned instance; 37,324 of 37,335 cells in place (99.97%), 29 added; SRAMs, 231 pins and outline unchanged. Functional setup with the updated rules -0.181 ns before the ECO (the ECO's extraction). ECO sign-off, partial (12 checks, no drc, lvs or benches): SIGNOFF PARTIAL, all 12 pass; setup +0.055 ns at slow, hold +0.076 ns at fast, electrical, clocks and `[frozen]` pass | `make top-kit-eco`, `make top-eco-check` on the 4d8f63e top, `signoff run signoff/kinnow_bcl_eco.toml --only ...` on 263a0f1 (`runs/kinnow_bcl/kit_eco.rst`) |
| Sign-off | SIGNOFF PASS at both levels | Lane SIGNOFF PASS (29 checks, d7ef4ed); lane ECO SIGNOFF PASS (30 checks, 33a81f4); top SIGNOFF PASS (30 checks, 4d8f63e; SIGNOFF FAIL with 26 passed on eb0d57f before the route ECO); top ECO partial run only (12 checks pass). Run 4: lane SIGNOFF PASS (29 checks, sources of a43cc85); top SIGNOFF FAIL on a43cc85 (routing; 26 checks passed, drc stopped); top on 353577f: 27 checks passed, drc not finished; lane ECO SIGNOFF FAIL on e2e9455 (29 passed, electrical: one pin at 302 fF against 300) | `runs/signoff.csv`, `signoff/pending`, `runs/rebuild.rst` |

Both levels of the closed design are signed off (lane d7ef4ed, top 4d8f63e), but the present flow does not rebuild those databases. The present flow rebuilds a lane that passes sign-off (run 4); the top and both kit-update ECOs of that run are not signed off yet. The top's kit-update ECO of the closed design has only a partial sign-off run. Release 1.0 is not built.

## RTL freeze

- RTL freeze: commit a54ea46. One change since, with its reason from a report: the accumulator sets' clock-gate enables come from a register decoded a cycle ahead (commit 1d16188), because the top's sign-off failed functional setup by 1.27 ns on those enables (design review, row A1).

## Closed and open

Closed:

- Specification, interface and review table; reference model with 23 unit tests; 18 generated bench cases.
- RTL of both levels at full size, NUM_MULT = 3; benches, coverage and mutants pass at both levels, and every lane mutant that survives is either caught by a bench run or proved equivalent.
- Constraints of both levels in `func` and `shift`: sdc, constrained and exceptions pass.
- Lane: SIGNOFF PASS. Its route ECO keeps every wire that a round does not touch; new cells go into gaps that the ECO opens beside their loads by sliding one row's cells, so none is placed across an SRAM from its target (`runs/bcl_lane/route_eco_final.rst`).
- Lane hand-off views from the signed-off database (`make lane-handoff`).
- The cause of the router's DRT-1010 faults in earlier ECOs: `extract_parasitics` rewrites the wire encoding of every routed net in its session, so the ECO extracts only in sessions that write no database (`runs/bcl_lane/route_eco_final.rst`).
- Layer RC fitted to sign-off's extraction of both routed levels (`make layer-rc`, `runs/layer_rc.txt`); the global-route estimate of the 50 longest nets went from 0.74 to 1.03 of extracted on the lane and from 0.45 to 0.97 on the top.
- Late kit update: the banned list is read from the installed Liberty (6 cells, none used at either level), the extraction rules and layer RC get +10% on Metal1 to Metal5 by script, and both levels have an ECO stage and an ECO sign-off configuration with a `[frozen]` table; the ECO check fails on its broken copy (`make eco-check-fails`).
- Top, judged at global route (`runs/kinnow_bcl/closure.rst`): registered clock-gate enables, `test_mode` free in the flow's SDC and buffer trees on the three resets, scan-hop hold buffers, SRAM clocks 1.0 ns ahead, no path from `scan_en` in the flow's SDC, and each lane's own port registers (synthesis had merged 110 of them across the four lanes; the floorplan hook copies them back, 250 copies), which removed the nets into several lanes and the repeater cluster that stalled detailed routing.
- Top routed to the end (`runs/kinnow_bcl/route_eco.rst`): antenna repair with a 30% margin on the global routes before detailed routing; 0 router violations and 0 antenna violations after three passes. Its first sign-off (eb0d57f) passed drc (0 markers of 862 rules, 8,085 s), lvs, levels and ir.
- Top route ECO (`make top-route-eco`): three rounds on the routed top with the kit's rules; its extraction matched sign-off's worst setup (-0.196 ns); a buffer beside each `o21ai_1` with a slow edge on a near-critical path took functional setup to +0.14 ns in the ECO's extraction, and the two capacitance pins and the slow clock pin were mended. The final report puts the lanes on the final lane LEF, which sign-off compares.
- Top: SIGNOFF PASS, 30 checks, recorded run on 4d8f63e (`runs/signoff.csv`).
- Top hand-off views of the closed top (`make top-handoff`).
- Shift mode of the top: the shift SDC counts `rst_n`'s release from the clock's edge at the port, as its 8.5 ns bound with `-ignore_clock_latency` intends; flat timing in shift passes (+2.416 ns at slow; -2.110 ns before, from `rst_n` into the lanes' `RESET_B`). The lane's Liberty view has no path from its reset pin to its registers, so only flat timing sees that path.

Open (`signoff/pending` has no row: both closed levels pass):

- Rebuild from committed files (`runs/rebuild.rst`): run 4 rebuilt a lane that passes sign-off and a top routed to GDS on it. Its top sign-off failed routing: the top is placed and routed on the lane's views after its tree, which leave Metal3 and Metal4 open in a 2 um band inside the lane's sides that the routed lane's views obstruct, and two top wires there short with the lane. The top's route ECO now puts the routed top on the final lane's LEF before its rounds (353577f); its first round then routed 1,678 violations down to 0. The fix at the cause, views after the tree that obstruct what the routed lane will, is not made. The lane's kit-update ECO of run 4 did not settle (`runs/bcl_lane/kit_eco.rst`); with leaf groups and drivers' buffers that find no free place on their side of the SRAMs left out (e2e9455) it settles, but its sign-off fails electrical on one of the registers so left, `u_bank_bus.request_data_q[32]` at 302 fF (300 fF limit): the ECO judged that driver on its slew only.
- R10: flat timing of the closed design puts each lane's boundary registers 0.669 ns apart at slow and 0.334 ns at fast, against 0.3 ns; the lane's own port registers span that much, the top's at most 0.18 ns. Cause: the lane's tree reaches the registers below SRAM 0 from branch points above it, and no layer runs upright over an SRAM, so those wires go round a side channel (880 um routed for 210 um), which the tree builder does not see. Since 89bff45 the lane's flow moves those port registers onto taps on their own side after the tree, and since dbadec6 the route ECO's round `final6` moves a port register still over 0.15 ns late to a nearby net: run 4's lane alone has its port registers 0.175 ns apart at slow and 0.100 ns at fast. Flat timing with the top of run 4 has not run (`runs/bcl_lane/r10_study.rst`, `runs/rebuild.rst`).
- Kit update of the top: `make top-kit-eco` ran on the 4d8f63e top (functional setup with the updated rules -0.181 ns before, +0.055 ns after, in the ECO's extraction; 29 cells added, 99.97% in place; `runs/kinnow_bcl/kit_eco.rst`); its ECO sign-off ran only in part (12 checks pass, among them slack, electrical, clocks and `[frozen]`; drc, lvs, benches, equivalence, ir and levels not run), so the kit update of the top is not signed off. A full recorded run on commit 359dd23 was cut off in its drc by the machine's shutdown; the checks that had ended before it had passed, lvs among them, but its report was lost with the build folder, so none of it stands. Release 1.0 is not built.
- Top utilization by the strip's measure: 56.5% of the strip's free area, over 54%; by the hand-off sheet's free area 47.5%. The top check judged the strip's measure until 4d8f63e.
- The flow's placement, tree and global route still use the platform's layer RC; the fitted RC is used by the ECOs' estimates only.
- R12 passes by number only, since no bump or pad positions are given as sources.
- Hold buffers and tie cells by chain order (lane 4,566 hold buffers, top 2,637): not started.
- ECO cells in full bands: the band between the lane's banks 0 and 1 is 97% full, so ECO cells set there can be legalised across an SRAM. In run 4's final lane the route ECO's leaf buffer `clock_group_915467` stands at y = 695.5 um, below bank 0, and its one sink at y = 903.4 um, above it (the lane passes its clock checks); in the kit ECO's round 1 on e2e9455 four hold buffers moved 210 to 292 um that way.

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
| `make top-route-eco` | The top's route ECO on the routed top: three rounds of repair with the kit's rules and incremental routing, then the final report and GDS |
| `make -j2 signoff` | Every result from committed files: each level to its views and GDS, the recorded sign-off of both levels and both kit-update ECOs, the ECO checks and the project's checks, one item each, two at a time (the two top sign-offs one after the other); an item that passed on sources of the same content (every committed file but `runs/`, `doc/` and this file) is not run again, so a cut-off run resumes across commits that change only records; prints one verdict an item (`build/signoff_summary.txt`) |
| `make kit-update-files`, `make lane-kit-eco`, `make top-kit-eco` | The late kit update: banned list, changed extraction rules and layer RC into `build/kit_update`, and each level's ECO in the flow variant `eco` |
| `make lane-eco-check`, `make top-eco-check`, `make eco-check-fails` | The ECO targets that sign-off does not measure (ban, placement kept, SRAMs, pins, outline), and the check's run on a broken copy |
| `make layer-rc` | Layer RC fitted to both levels' sign-off extraction (`flow/common/layer_rc.tcl`, `runs/layer_rc.txt`) |
| `scripts/commit_dates.sh` | Sets each unchanged tracked file to its last commit's date, so that a fresh checkout over an existing `build/` rebuilds only the stages whose sources changed |
| `make lane-handoff`, `make top-handoff`, `make handoff` | Hand-off views of each level and flow variant (`base`, `eco`) into `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, the lane's pin order (`doc/integration.rst`) |
| `make lane-scan-flush`, `make top-scan-flush`, `make reset-x-check` | Netlist checks of the project's own, each with a broken copy that must fail |
| `make mutant-proofs` | Proofs that lane mutants 1, 18 and 101 change nothing the lane uses, with two cases that must fail (about 12 minutes on two threads) |
| `make flat-timing`, `make ir-sum`, `make top-check` | Hierarchy checks: flat timing of both levels, the two levels' IR drops summed, the top's floorplan targets |
| `signoff run signoff/bcl_lane.toml [-D variant=NAME]`, `signoff run signoff/kinnow_bcl.toml [-D variant=NAME -D lane=NAME]` | Sign-off of each level (flow variants: `base` by default) |
| `signoff run signoff/bcl_lane_eco.toml --out build/signoff/bcl_lane_eco`, `signoff run signoff/kinnow_bcl_eco.toml` | Sign-off of each level's kit-update ECO, against its closed database (`[frozen]`) |
