# Kestrel-PNI

Kestrel-PNI is the phase-noise and IQ impairment injector of one RF channel of a vector signal generator's baseband ASIC. It rotates a stream of eight complex 16-bit samples per clock (8 GS/s at 1.0 GHz) by a synthesized phase-noise phase (a sum of 512 software-loaded tones) plus an NCO frequency shift, then applies a 2x2 gain and phase imbalance matrix, a DC offset and saturation, with a fixed latency of 12 core cycles. It is built in ASAP7 for 1.0 GHz at the slow corner, as a top level (`pni_top`) holding eight copies of one hardened partition (`pni_part`), with full scan and March C- memory BIST through an IEEE 1149.1 TAP.

![placement of the top, run top-final-12](runs/images/pni_top_final_12_placement.png)

The design is **not signed off**. The open items stand in `signoff/pending`, each with its figure, and in the table below. The RTL is frozen (see `doc/specification.rst`, Status).

## Targets and results

Figures come from the runs in `runs/README.rst`, where each names its commit. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with extracted parasitics, 5% OCV and the specification's uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz, setup and hold met in every mode at SS and FF | setup +14.0 ps (SS), hold +11.3 ps (FF), sign-off slack 72 of 72 items | part-final-5 (ee9c94a) |
| core clock, top | 1.0 GHz, met in every mode | setup +14.8 ps (SS), hold +0.2 ps (FF), met in every mode and corner, in flat timing too (+14.0 and +0.2 ps) | top-final-12 (d2d804e) |
| I/Q latency, port to port | at most 14 cycles, fixed | 12 cycles on every beat of every run | bench, sign-off goals (top) |
| throughput | 8 samples per cycle | 8.000 | bench `workload` |
| partition utilization | 52% at the final database | 50.90% | part-final-5 |
| die | 2:1, wider than tall | 494.64 x 247.32 um, 122,334 um2 | top-final-12 |
| channels between partitions | at most 12 um | 10.03 um (columns), 11.88 um (rows) | top-final-12 |
| keep-out | 40 x 40 um, no cells, no M1 to M7 | no cell and no M1 to M7 shape in the final database and GDS | top-final-12 |
| SLVT share of cells | at most 35% | 2.4% of 312,875 cells | part-final-5, top-final-12 |
| cells in all | about 230,000 (estimate) | 312,875 in the final netlists (8 x 35,811 and the top's own 26,387) | part-final-5, top-final-12 |
| scan chains | 4 a partition, 4 at the top, within 2% | partition 687 to 688 (0.15%), top 1,077 to 1,078 (0.09%), traced on the final databases | part-final-5, top-final-12 |
| scan shift on the final netlist | every chain flushes | all 4 of the partition and all 36 of the top | part-final-5, top-final-12 |
| MBIST on every macro, final netlist | passing | 16 of 16 macros done, none failed, through the TAP on the final top netlist | top-final-12 |
| static IR drop per rail | 0.4% partition, 2.0% top | partition VDD 0.33%, VSS 0.32%; top VDD 0.99%, VSS 0.97% | part-final-5, top-final-12 |
| static drop at 1.25 times the heavier of workload and MBIST | 3% per rail, both levels added | VDD 1.65%, VSS 1.62% | part-final-5, top-final-12 |
| DRC and LVS | no class of error beyond a stock block's | partition passes both; top passes LVS, and DRC on the 250 of 1,250 windows that the check draws | part-final-5, top-final-12 |

The partition is signed off: sign-off's full run gives SIGNOFF PASS on it (28 checks passed, run part-final-5, repeated on the current RTL with the same result). The top's final database is run top-final-12 (`runs/top-final-12.rst`), RTL 1444570: top-final-9's detailed route, made with hold repair reading the partitions' arcs early, taken through three ECO rounds, each after the first on the one before's extracted route; the third estimates its own new nets 1.5 times longer. Every ECO route is clean, setup and hold are met in every mode at SS, TT and FF and in flat timing across both levels, every clk port register lies within 29.0 ps of the mean, and rtl, drc, lvs and ir pass. Sign-off's full run on it gives SIGNOFF OPEN (28 checks passed, electrical open): the top is not signed off, since 10 pins exceed the slew limit at every corner, the worst (494 ps at SS) on the register interface's read data net that runs from the middle channel back to the south strip. This stands open in `signoff/pending` with its figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the macros' simulation models |
| `tb/` | reference model and self-checking top-level testbench (`tb/runs.txt` lists its runs) |
| `doc/` | specification, interface manual, design review, verification plan, integration notes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, make fragments, and the constraints by mode in `flow/sdc/` |
| `signoff/` | sign-off configurations, the locked limits, the top's bump feed points, and `pending` (open items) |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | inputs of the project's own checks, planted faults among them |
| `runs/` | run table, run records, layout pictures |

## Tools

The flow uses Yosys (with `read_slang`), OpenROAD, KLayout, Verilator and Icarus Verilog, and the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). Sign-off is the installed `signoff` command, which the project configures in `signoff/` and never modifies; only its `SIGNOFF PASS` counts as signed off. What the command does not measure (scan chains and their flush, MBIST on the final netlist, flat timing, clock trees, Vt share, floorplan targets, the drop at the specification's load) is checked by the project's own scripts, listed in `doc/verification.rst`.

## Commands

| command | what it does |
|---|---|
| `make check` | the test command: sign-off function checks of both levels (lock, design, bench, coverage, mutants), the partition's flow through placement with its checks, `signoff --early` on both levels, the floorplan check, the four-state check and the wire fit's synthetic case, each also on a planted fault |
| `make part-final` | the partition to GDS, with its views for the top (LEF, Liberty per corner) |
| `make top-final top-views` | the top to GDS, with its hand-off views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's checks and their planted faults; it takes hours |
| `make wire-rc WIRE_RC_PART_RUN=... WIRE_RC_TOP_RUN=...` | fits each level's wire resistance and capacitance to its final database's extraction and writes `flow/rc_pni_part.tcl` and `flow/rc_pni_top.tcl` (run wire-rc-1) |

`make signoff` runs through to GDS on both levels: top-final-9's global route, which top-final-12 takes, met the gate of 5% of the period that the flow sets before the detailed route (+2.5 ps at SS). `make top-final` runs the three ECO rounds on the extracted layout (`make top-eco` alone) and finishes from the third one's route. top-final-12 is the last of three runs, each made from the one before's route with the flow of its own commit: top-final-10 ran the first two rounds (5ad6c00), top-final-11 the second again (49e8492) and top-final-12 the third (d2d804e). top-final-9 ran its detailed route at 14 threads, the ECO routes ran at 8 to 12, and every other stage ran at 4 or 8, as the records say. Each ECO repair session writes the global route's guides to its database again on top of those that it read, so top-final-12's third round's routing session needed 37 GB. Commits 64ac5b7 and 8d65964 drop the repeats before each ECO session and the finishing stage save: the finishing stage, run again on top-final-12's route, dropped 79,511,925 of them and wrote the final database in 811 MB instead of 2.96 GB, with the same netlist, SPEF and GDS. The ECO sessions' part has been run on one repair session only, not yet on a whole round and its route (`runs/top-final-12.rst`).

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. `NUM_THREADS` (default 4) pins the thread count so that runs repeat exactly.
