# Kestrel-PNI

Kestrel-PNI is the phase-noise and IQ impairment injector of one RF channel of a vector signal generator's baseband ASIC. It rotates a stream of eight complex 16-bit samples per clock (8 GS/s at 1.0 GHz) by a synthesized phase-noise phase (a sum of 512 software-loaded tones) plus an NCO frequency shift, then applies a 2x2 gain and phase imbalance matrix, a DC offset and saturation, with a fixed latency of 12 core cycles. It is built in ASAP7 for 1.0 GHz at the slow corner, as a top level (`pni_top`) holding eight copies of one hardened partition (`pni_part`), with full scan and March C- memory BIST through an IEEE 1149.1 TAP.

![placed partition](runs/images/pni_part_place.png)

The design is **not signed off**. It has been taken through placement at both levels, and the open items are listed in `signoff/pending` and in the run table.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz | partition placed: see run table | runs/README.rst |
| I/Q latency, port to port | at most 14 cycles, fixed | 12 cycles, equal on every beat | bench, every run |
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` |
| partition utilization | 52% | see run table | runs/README.rst |
| SLVT share of cells | at most 35% | 0% (LVT and RVT only so far) | synthesis |
| cells in all | about 230,000 | 227,264 at first synthesis | doc/specification.rst |
| scan chains within 2% | 4 per partition, 4 at the top | not stitched yet | open |
| MBIST on every macro, final netlist | passing | RTL only | open |
| static IR drop per rail | 2.0% top, 0.4% partition | not run yet | open |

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
| `make check` | the test command: sign-off function checks of both levels (lock, design, bench), the partition's flow through global placement with its checks, `signoff --early` on both levels, the floorplan check and the four-state check |
| `make part` | the partition from synthesis through placement |
| `make top` | the top from synthesis through placement |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. `NUM_THREADS` (default 4) pins the thread count so that runs repeat exactly.
