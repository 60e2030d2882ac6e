# Kinnow-BCL

Kinnow-BCL is the lifetime-and-intensity base classifier of a pulsed-laser sequencing sensor.
One block serves 8,192 of the sensor's 131,072 wells.
For every laser frame it fits the decay ratio of each well's four time-gate photon counts, classifies lifetime and intensity against five centroids (four dyes and background), follows incorporation pulses, and writes a 32-bit call at each pulse end.
It is SystemVerilog RTL and an OpenROAD-flow-scripts flow on IHP SG13G2 at 117.6 MHz: a top level `kinnow_bcl` with three SRAMs and four copies of the hardened lane `bcl_lane`, each with four 512x64 SRAMs.

![Routed lane](runs/bcl_lane/route.png)
![Routed top](runs/kinnow_bcl/route.png)

## Targets and results

Figures come from the runs named in each row, on the RTL and scripts of commit 6f8ca75 (signoff 1.6d); the flat timing and IR sum read both levels' sign-off output of those runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placement | 8.5 ns (117.6 MHz) at slow, 1.08 V, 125 C; WNS no worse than -0.43 ns placed | Lane +0.672 ns; top -0.015 ns (earlier RTL, ideal clocks) | `runs/bcl_lane/place.rst`, `runs/kinnow_bcl/place.rst` |
| Lane, routed | sign-off slack not negative, three corners, both modes | Setup -0.127 ns at slow (4 endpoints), +1.797 typical, +2.595 fast; hold +0.066 slow, -0.0003 typical (1), -0.057 fast (7) | lane sign-off, `runs/bcl_lane/route.rst` |
| Top, routed | as above | Functional setup -1.266 ns at slow (36 clock-gate enables), +1.519 typical, +1.962 fast; hold +0.057 slow, +0.037 typical, -0.008 fast (3); shift setup -10.0 ns and recovery -9.45 ns at slow on the `test_mode` reset bypass | top sign-off, `runs/kinnow_bcl/route.rst` |
| Hierarchy, flat | both netlists and parasitics together | Functional setup -1.266 ns (slow), hold -0.053 ns (fast, inside the lanes); across the lane boundary setup +1.571 ns, hold +0.005 ns | `make flat-timing` (reports `flat_timing_MODE_CORNER.txt`) |
| Lane clock early at the top (R10) | boundary registers within 0.3 ns | 0.293 ns at fast; 0.604 ns at slow, because the lane's own port registers span 0.60 ns | `make flat-timing` |
| SRAM clocks early in the lane (R14) | no hold cells on SRAM inputs | 1.06 to 1.11 ns lead at slow, no hold buffer on an SRAM input | `runs/bcl_lane/route.rst` |
| Global route | no overflow (R11, R13) | lane 0 after its tree; top 0 | `runs/bcl_lane/route.rst`, `runs/kinnow_bcl/route.rst` |
| Sustained rate | 9,000 frames/s over 8,192 wells | 14,361 frames/s (8,192 cycles per frame) | top bench run `workload` |
| Lane cells | 17,000 estimate, 34,000 ceiling | 22,740 synthesised (NUM_MULT = 3); 35,972 final with scan, ties, spares, tree, repair and diodes | lane sign-off, `runs/bcl_lane/route.rst` |
| Top's own cells | 12,000 estimate, 24,000 ceiling | 26,014 synthesised with scan twins; 35,700 final | `runs/kinnow_bcl/route.rst` |
| Whole block | about 80,000 cells, 19 SRAMs | 179,611 cells in the flat hierarchy (4 lanes of 35,976 with fill-free netlists, top 35,700); 19 SRAMs (16 in the lanes, 3 at the top) | `make flat-timing` |
| Outline | 2:1, long edge south | 3,908.64 x 1,954.26 um; lane 957.60 x 1,655.64 um | both sign-off runs |
| Lane utilization | 52% of free area at the start | 55.4% placed; 637,537 um2 of cells final | `runs/bcl_lane/place.rst`, lane sign-off |
| Top utilization | 54% of free area at the start | 56.4% of the free area final (flow count) | `runs/kinnow_bcl/route.rst` |
| Static IR drop | 3% per rail (lane 2%) | lane 0.183% (2.19 mV); top 0.133% (1.59 mV); sum at each lane's pins 0.183%, the top's share 0.00 mV because its drop is taken with every TopMetal2 strap as a source | lane and top sign-off, `make ir-sum` |
| Coverage | 90% lines and branches | lane 100/100%, top 100/99.46% | both sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | lane 28/30 and 18/20, top 26/30 and 20/20 | both sign-off runs |
| Scan | chains flushed on the final netlists | lane 4 chains, top 8 chains pass; broken copies fail | `make lane-scan-flush`, `make top-scan-flush` |
| Sign-off | SIGNOFF PASS at both levels | Lane SIGNOFF OPEN: 25 checks pass, slack, clocks and electrical open; top SIGNOFF FAIL: 23 checks pass; drc did not run to the end (KLayout killed, out of memory at -j 12); clocks, macros and record failed only on stale pending rows; slack, electrical, lvs and levels open | `runs/signoff.csv`, `signoff/pending` |

## RTL freeze

- RTL freeze: commit a54ea46 (the top's pipeline stages for the reciprocal table, multiplier, enable, counters and adaptation). A later RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed:

- Specification, interface and review table; reference model with 23 unit tests; 17 generated bench cases.
- RTL of both levels at full size, NUM_MULT = 3; benches, coverage and mutants pass at both levels in sign-off.
- Constraints of both levels in `func` and `shift`: sdc, constrained and exceptions pass in both sign-off runs.
- Lane: routed with its two-round route ECO; sign-off passes 25 checks, drc, lvs, antenna, routing, ir (0.183%), power (55.8 mW) and port-register skew (0.435 ns) among them.
- Top: routed on the final lane's views and GDS; crossings, clocks (port skew included), macros, routing, antenna, ir, power, equiv and gatesim pass.
- R10 at fast (boundary registers within 0.293 ns), R11, R13 and R14; boundary setup and hold pass in flat timing at both corners.
- Netlist checks on the final netlists: scan flush of both levels, reset X check; each broken copy fails.

Open (each sign-off item is a row of `signoff/pending`):

- Lane slack: setup -0.127 ns at slow on 4 endpoints across two clock gates of `u_prepare`, hold -0.057 ns at fast on 7 scan hops; the ECO's last round ended at +0.10 ns and +0.05 ns before its route, and routing the whole lane again moved the tree's wires.
- Lane clocks: leaf slew up to 263 ps at typical on 14 pins (150 ps limit), from the ECO's fanout and leaf splits, which leave sinks up to 500 um from their driver.
- Lane electrical: SRAM enable slew up to 1.27 ns (0.595 limit) and write-data capacitance up to 409 fF (300 limit).
- Top functional setup: -1.266 ns at slow on the adaptation's clock-gate enables; the flow's timing repair does not take a clock gate's enable as an endpoint.
- Top shift mode and electrical: the `test_mode` reset bypass nets are never repaired, because the flow's SDC holds `test_mode` at 0 (slew 8.1 ns, shift recovery -9.45 ns against the 8.5 ns bound); lane configuration nets spanning three lanes carry up to 740 fF on `buf_2`.
- Top lvs and levels: the lane is not signed off, so nothing shows it clean inside the top.
- R10 at slow: the lane's own port registers span 0.60 ns; R12: the sum passes (0.183% at every lane's pins) but the top's drop there reads 0.00 mV, because sign-off feeds the top at every TopMetal2 strap; no bump or pad positions are given as sources.
- Top drc: the recorded run's KLayout deck was killed out of memory; a run of drc alone (`signoff run signoff/kinnow_bcl.toml --only drc -j 3`) was stopped unfinished after 45 minutes, so the top's layout rules are not known.
- NUM_MULT = 2 would bring the lane nearer 17,000 cells (about 17,200 by the trial synthesis) and reach 9,570 frames/s with a six-cycle schedule that is not built.
- The late kit update (banned cells, +10% wire capacitance) has not been applied; no banned cell is used at either level.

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
| `make lane-eco`, `make lane-final` | The route ECO (a tree round and a timing round, each a repair session and a whole detailed route in a fresh session), fill, final report and GDS |
| `make lane-final-noeco` | The routed lane without the ECO, finished in the flow variant `noeco` (a study) |
| `make lane-abstract`, `make lane-abstract-cts`, `make lane-route-image` | The lane's LEF and one Liberty view a corner, from the final lane or from the lane after its tree; the final lane's picture |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-route-images` | The top through each stage on the lane views of `LANE_ABSTRACT_DIR` (default: the final lane's); routing on `TOP_ROUTE_CORES` = 8 threads, the rest on `TOP_NUM_CORES` = 4 |
| `make results` | Every result from committed files: the lane to its views, the top to GDS, both sign-off runs recorded, flat timing and IR sum |
| `make lane-scan-flush`, `make top-scan-flush`, `make reset-x-check` | Netlist checks of the project's own, each with a broken copy that must fail |
| `make flat-timing`, `make ir-sum`, `make top-check` | Hierarchy checks: flat timing of both levels, the two levels' IR drops summed, the top's floorplan targets |
| `signoff run signoff/bcl_lane.toml [-D variant=NAME]`, `signoff run signoff/kinnow_bcl.toml [-D variant=NAME -D lane=NAME]` | Sign-off of each level (flow variants: `base` by default) |
