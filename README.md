# Kinnow-BCL

Kinnow-BCL is the lifetime-and-intensity base classifier of a pulsed-laser sequencing sensor.
One block serves 8,192 of the sensor's 131,072 wells.
For every laser frame it fits the decay ratio of each well's four time-gate photon counts, classifies lifetime and intensity against five centroids (four dyes and background), follows incorporation pulses, and writes a 32-bit call at each pulse end.
It is SystemVerilog RTL and an OpenROAD-flow-scripts flow on IHP SG13G2 at 117.6 MHz: a top level `kinnow_bcl` with three SRAMs and four copies of the hardened lane `bcl_lane`, each with four 512x64 SRAMs.

![Routed lane](runs/bcl_lane/route.png)
![Routed top](runs/kinnow_bcl/route.png)

## Targets and results

The lane is signed off: its recorded sign-off run on commit d7ef4ed (signoff 1.6d, after `make lane-abstract` with route ECO rounds up to `final7`) gives SIGNOFF PASS with 29 checks passed.
The top is not: its present flow (commit e1d45be, each lane with its own port registers) was run from synthesis to global route on the lane's views after its tree, and its detailed routing had not ended when these figures were written, so the top's sign-off figures below are still those of the recorded top run on commit 6f8ca75 (the RTL before the registered clock-gate enables), as are the flat timing and the IR sum.
The lane's kit-update figures come from `make lane-kit-eco` on the signed-off lane and its recorded sign-off run on commit 33a81f4 (SIGNOFF PASS, 30 checks).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placement | 8.5 ns (117.6 MHz) at slow, 1.08 V, 125 C; WNS no worse than -0.43 ns placed | Lane +0.672 ns; top -0.015 ns (earlier RTL, ideal clocks) | `runs/bcl_lane/place.rst`, `runs/kinnow_bcl/place.rst` |
| Lane, routed | sign-off slack not negative, three corners, both modes | Setup +0.190 ns at slow, +1.745 typical, +2.562 fast; hold +0.121 slow, +0.093 typical, +0.032 fast; shift setup +25.04 ns at slow | lane sign-off of d7ef4ed, `runs/bcl_lane/route_eco_final.rst` |
| Lane clocks | leaf slew 150 ps at typical; port registers within 0.5 ns of the mean | pass (10 of 10 items) | lane sign-off of d7ef4ed |
| Lane electrical | Liberty and SDC limits | pass at every corner (19 of 19 items); the SRAM enables, 1.07 ns of slew at slow in the cdfa227 run, are now driven from buffers between the banks | lane sign-off of d7ef4ed |
| Top, routed | as the lane | Functional setup -1.266 ns at slow (36 clock-gate enables, RTL since changed), +1.519 typical, +1.962 fast; hold +0.057 slow, +0.037 typical, -0.008 fast (3); shift setup -10.0 ns and recovery -9.45 ns at slow on the `test_mode` reset bypass | top sign-off of 6f8ca75, `runs/kinnow_bcl/route.rst` |
| Top, present flow | as above | Global route: 0 overflow; with sign-off's SDC and the flow's estimate, functional setup +0.097 ns and hold +0.120 ns at slow, hold +0.014 ns at fast, shift setup +1.110 ns and recovery +1.139 ns at slow; detailed routing: first pass 0 violations, second pass not ended (see Open) | `make top-closure FLOW_VARIANT=t10` on the global route of e1d45be's flow, `runs/kinnow_bcl/closure.rst` |
| Hierarchy, flat | both netlists and parasitics together | Functional setup -1.266 ns (slow), hold -0.053 ns (fast, inside the lanes); across the lane boundary setup +1.571 ns, hold +0.005 ns | `make flat-timing` on the 6f8ca75 runs |
| Lane clock early at the top (R10) | boundary registers within 0.3 ns | 0.293 ns at fast; 0.604 ns at slow, because the lane's own port registers span 0.60 ns | `make flat-timing` on the 6f8ca75 runs |
| SRAM clocks early in the lane (R14) | no hold cells on SRAM inputs | 1.06 to 1.11 ns lead at slow, no hold buffer on an SRAM input | `runs/bcl_lane/route.rst` |
| Global route | no overflow (R11, R13) | lane 0 after its tree; top 0 | `runs/bcl_lane/route_eco_final.rst`, `runs/kinnow_bcl/closure.rst` |
| Sustained rate | 9,000 frames/s over 8,192 wells | 14,361 frames/s (8,192 cycles per frame) | top bench run `workload` |
| Lane cells | 17,000 estimate, 34,000 ceiling | 22,740 synthesised (NUM_MULT = 3); 644,936 um2 of cells final | lane sign-off of d7ef4ed |
| Top's own cells | 12,000 estimate, 24,000 ceiling | 26,014 synthesised with scan twins; 35,700 final | `runs/kinnow_bcl/route.rst` |
| Whole block | about 80,000 cells, 19 SRAMs | 179,611 cells in the flat hierarchy (6f8ca75 runs); 19 SRAMs (16 in the lanes, 3 at the top) | `make flat-timing` |
| Outline | 2:1, long edge south; lane at most 1,650,000 um2, top at most 7,850,000 um2 | 3,908.64 x 1,954.26 um (7,638,441 um2); lane 957.60 x 1,655.64 um (1,585,440 um2) | both sign-off runs (goals) |
| Lane utilization | 52% of free area at the start | 55.4% placed | `runs/bcl_lane/place.rst` |
| Top utilization | 54% of free area at the start | 56.4% of the free area final (flow count) | `runs/kinnow_bcl/route.rst` |
| Static IR drop | 3% per rail (lane 2%) | lane 0.19% (2.24 mV); top 0.133% (1.59 mV); sum at each lane's pins 0.183%, the top's share 0.00 mV because its drop is taken with every TopMetal2 strap as a source | lane sign-off of d7ef4ed, top sign-off of 6f8ca75, `make ir-sum` on the 6f8ca75 runs |
| Power | on the workload | lane 56.21 mW at typical on the bench run `case=fit` | lane sign-off of d7ef4ed |
| Coverage | 90% lines and branches | lane 100/100%, top 100/99.46% | lane sign-off; top function run of 1d16188 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28/30 and 18/20 in its sign-off, 19/20 with the bench run `case=reset` (58f9d50); the three other survivors are proved equivalent (`make mutant-proofs`); top 26/30 and 20/20 | lane sign-off; `signoff run --only bench,gatesim,coverage,mutants` on 58f9d50; top function run of 1d16188 |
| Scan | chains flushed on the final netlists | lane 4 chains on the d7ef4ed lane, top 8 chains on the 6f8ca75 netlists; broken copies fail | `make lane-scan-flush`, `make top-scan-flush` |
| Hand-off | views of each level and variant | lane, closed and kit ECO: GDS, LEF, Liberty and SPEF for slow, typical and fast (one corner a session), netlist, SDC of both modes, pin order; top not written | `make lane-handoff` on the d7ef4ed lane, `make lane-handoff FLOW_VARIANT=eco` on the 6ad94c2 ECO |
| Kit update, lane | no banned instance; sign-off at unchanged limits; 95% of cells keep their place; no SRAM, pin or outline moved | No banned instance (6 banned masters, none used); 99.97% of 36,672 cells in place, 109 added; SRAMs, 216 pins and outline unchanged. ECO sign-off SIGNOFF PASS, 30 checks: setup +0.053 ns at slow (10% more capacitance cost 0.24 ns in the flow's view), hold +0.040 ns; electrical passes with one buffer at bank 1's `A_DOUT[3]` (68.06 fF before it, 64 fF limit) | `make lane-kit-eco`, `make lane-eco-check`, lane ECO sign-off on 33a81f4, on the d7ef4ed lane (`runs/bcl_lane/kit_eco.rst`) |
| Kit update, top | as the lane | not run (the top is not closed on this RTL) | |
| Sign-off | SIGNOFF PASS at both levels | Lane SIGNOFF PASS (29 checks, d7ef4ed); lane ECO SIGNOFF PASS (30 checks, 33a81f4); top SIGNOFF FAIL in its recorded run of 6f8ca75 | `runs/signoff.csv`, `signoff/pending` |

The design is not signed off: the top is not.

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

Open (each sign-off item is a row of `signoff/pending`):

- Top: not routed to the end on this RTL. The earlier flow's detailed routing stalled on a cluster of 46 `buf_16` repeaters on the lane configuration nets, which synthesis's merged port registers had made; the present flow gives each lane its own registers, and its detailed route (`make top-route FLOW_VARIANT=t10`, eight threads) reached 0 violations in its first pass in 42 minutes (against about 2 hours), and after 107 antenna diodes its second pass was at 43 violations after three iterations when these figures were written; the run was not finished. The top's rows in `signoff/pending` are those of the 6f8ca75 run.
- Top drc: never run to the end. The 6f8ca75 run's decks took up to 14.9 GB each (back end 2,775 s, front end 2,934 s); one was killed for memory at -j 12 beside other runs.
- Top lvs and levels: the lane is now signed off, so these follow the top's next run.
- The flow's placement, tree and global route still use the platform's layer RC; the fitted RC is used by the kit-update ECO's estimates only.
- Kit update of the top, the top's hand-off views and the release are not built.
- R10 at slow (lane port registers span 0.60 ns in the 6f8ca75 flat timing); R12 passes by number only, since no bump or pad positions are given as sources.
- Hold buffers and tie cells by chain order (lane 4,023 hold buffers and 5,326 tie cells in the 6f8ca75 run): not started.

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
| `make signoff` | Every result from committed files, in order: the lane to its views and its recorded sign-off, the top to GDS and its recorded sign-off (alone on the machine), both kit-update ECOs with their sign-off and checks, then the project's checks; prints one verdict an item (`build/signoff_summary.txt`) |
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
