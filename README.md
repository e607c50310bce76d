# Kestrel-PNI

Kestrel-PNI is the phase-noise and IQ impairment injector of one RF channel of a vector signal generator's baseband ASIC. It rotates a stream of eight complex 16-bit samples per clock (8 GS/s at 1.0 GHz) by a synthesized phase-noise phase (a sum of 512 software-loaded tones) plus an NCO frequency shift, then applies a 2x2 gain and phase imbalance matrix, a DC offset and saturation, with a fixed latency of 12 core cycles. It is built in ASAP7 for 1.0 GHz at the slow corner, as a top level (`pni_top`) holding eight copies of one hardened partition (`pni_part`), with full scan and March C- memory BIST through an IEEE 1149.1 TAP.

![placed partition](runs/images/pni_part_place.png)

The design is **not signed off**. Both levels have been taken through placement; the open items are in `signoff/pending` and in the table below.

## Targets and results

Figures come from the runs in `runs/README.rst`, where each names its commit. Placement figures are at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition placed | 1.0 GHz, WNS within 50 ps before routing | WNS −4.5 ps, TNS −33.6 ps | ci-1 (be43218) |
| core clock, top placed | 1.0 GHz, WNS within 50 ps before routing | WNS −9.6 ps, TNS −13.0 ps | top-place-1 (073a3e4) |
| I/Q latency, port to port | at most 14 cycles, fixed | 12 cycles on every beat of every run | bench, sign-off check (59b1be9) |
| throughput | 8 samples per cycle | 8.000 | bench `workload` (59b1be9) |
| partition utilization | 52% at the final database | 48.2% at placement | ci-1 |
| die | 2:1, wider than tall | 494.64 x 247.32 um | top-place-1 |
| channels between partitions | at most 12 um | 10.03 um (columns), 11.88 um (rows) | top-place-1 |
| SLVT share of cells | at most 35% | 0% at placement (LVT 18%, RVT 82%) | ci-1 |
| cells in all | about 230,000 | 227,264 at first synthesis (`ENGINES` = 1) | doc/specification.rst |
| scan chains | 4 a partition, 4 at the top, within 2% | not on the landed flow yet | open |
| MBIST on every macro, final netlist | passing | RTL bench only; its MBIST run is open (`signoff/pending`) | open |
| static IR drop per rail | 2.0% top, 0.4% partition | not run | open |
| setup and hold in every mode, both corners | met | not run (no routed database yet) | open |

What is closed: the specification, the reference model and bench (ten of eleven runs pass in sign-off's bench check), the full RTL at both levels, and both levels placed on their floorplans within 5% of the period. What is open: the bench's MBIST run, mutants and coverage, scan stitching, the clock trees, routing, GDS and every layout and timing check of sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the macros' simulation models |
| `tb/` | reference model and self-checking top-level testbench (`tb/runs.txt` lists its runs) |
| `doc/` | specification, interface manual, design review, verification plan, integration notes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints by mode in `flow/sdc/` |
| `signoff/` | sign-off configurations, the locked limits, and `pending` (open items) |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | inputs of the project's own checks |
| `runs/` | run table, run records, layout pictures |

## Tools

The flow uses Yosys (with `read_slang`), OpenROAD, KLayout, Verilator and Icarus Verilog, and the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the installed `signoff` command, which the project configures in `signoff/` and never modifies; only its `SIGNOFF PASS` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make check` | the test command: sign-off function checks of both levels (lock, design, bench, mutants), the partition's flow through placement with its checks, `signoff --early` on both levels, the floorplan check and the four-state check |
| `make part` | the partition from synthesis through placement |
| `make top` | the top from synthesis through placement |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. `NUM_THREADS` (default 4) pins the thread count so that runs repeat exactly.
