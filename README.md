# Kestrel-PNI

Kestrel-PNI is the phase-noise and IQ impairment injector of one RF channel of a vector signal generator's baseband ASIC. It rotates a stream of eight complex 16-bit samples per clock (8 GS/s at 1.0 GHz) by a synthesized phase-noise phase (a sum of 512 software-loaded tones) plus an NCO frequency shift, then applies a 2x2 gain and phase imbalance matrix, a DC offset and saturation, with a fixed latency of 12 core cycles. It is built in ASAP7 for 1.0 GHz at the slow corner, as a top level (`pni_top`) holding eight copies of one hardened partition (`pni_part`), with full scan and March C- memory BIST through an IEEE 1149.1 TAP.

![placement of the top, run top-final-12](runs/images/pni_top_final_12_placement.png)

The design is **not signed off**: the partition is, the top is not. `signoff/pending` holds no row, because the current flow has not yet given the top a final database for sign-off to judge; what is open is said below the table. The RTL is frozen (see `doc/specification.rst`, Status).

## Targets and results

Figures come from the runs in `runs/README.rst`, where each names its commit. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with extracted parasitics, 5% OCV and the specification's uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz, setup and hold met in every mode at SS and FF | setup +8.6 ps (SS), hold +12.8 ps (FF), SIGNOFF PASS, also under the release bars | part-final-7 (0102103) |
| core clock, top | 1.0 GHz, met in every mode | setup +14.8 ps (SS), hold +0.2 ps (FF), met in every mode and corner, in flat timing too (+14.0 and +0.2 ps) | top-final-12 (d2d804e) |
| I/Q latency, port to port | at most 14 cycles, fixed | 12 cycles on every beat of every run | bench, sign-off goals (top) |
| throughput | 8 samples per cycle | 8.000 | bench `workload` |
| partition utilization | 52% at the final database | 50.82% | part-final-7 |
| die | 2:1, wider than tall | 494.64 x 247.32 um, 122,334 um2 | top-final-12 |
| channels between partitions | at most 12 um | 10.03 um (columns), 11.88 um (rows) | top-final-12 |
| keep-out | 40 x 40 um, no cells, no M1 to M7 | no cell and no M1 to M7 shape in the final database and GDS | top-final-12 |
| SLVT share of cells | at most 35% | 2.4% of 312,875 cells | part-final-5, top-final-12 |
| cells in all | about 230,000 (estimate) | 312,875 in the final netlists (8 x 35,811 and the top's own 26,387) | part-final-5, top-final-12 |
| scan chains | 4 a partition, 4 at the top, within 2% | partition 687 to 688 (0.15%), top 1,077 to 1,078 (0.09%), traced on the final databases | part-final-5, top-final-12 |
| scan shift on the final netlist | every chain flushes | all 4 of the partition and all 36 of the top | part-final-5, top-final-12 |
| MBIST on every macro, final netlist | passing | 16 of 16 macros done, none failed, through the TAP on the final top netlist | top-final-12 |
| static IR drop per rail | 0.4% partition, 2.0% top | partition VDD 0.33% (part-final-7); top VDD 0.99%, VSS 0.97% (top-final-12) | part-final-7, top-final-12 |
| static drop at 1.25 times the heavier of workload and MBIST | 3% per rail, both levels added | VDD 1.65%, VSS 1.62% | part-final-5, top-final-12 |
| DRC and LVS | no class of error beyond a stock block's | partition passes both; top passes LVS, and DRC on the 250 of 1,250 windows that the check draws | part-final-5, top-final-12 |

The partition is signed off: run part-final-7 (`runs/part-final-7.rst`) built it inside `make signoff` from an empty build directory with commit 0102103, and sign-off's full run gives SIGNOFF PASS (29 checks passed, the committed views among them), as does a run under `--release` on the same database (30 passed). Its figures equal those of part-final-6 (bda495b), since the partition's RTL and flow have not changed, and part-final-8 (e27b42d) repeated them once more. The rows that name part-final-5 and top-final-12 were measured together on the earlier partition, whose views top-final-12 uses.

The top is **not signed off**. Its last final database is run top-final-12 (RTL 1444570, `runs/top-final-12.rst`), made in three steps by three flow commits from one another's databases. Sign-off's full run on it gives SIGNOFF OPEN (28 checks passed, electrical open: 10 pins over the slew limit, worst 494 ps at SS on the register read data net). Its causes are fixed in the RTL and the flow since: the top register read is registered beside its sources (9a831c3), the stages use wire figures fitted to extraction (bda495b, run wire-rc-1), the south, middle and north strips get one clock region a column (ad7729c), the slew repair from global route on sees the scan enable nets (63a0069), and the top reads the partition's abstract so that the global router leaves M7 open over the partitions (4601ac6). Run top-final-13 (`runs/top-final-13.rst`) takes these through routing on part-final-5's views. No single commit has yet rebuilt the top to GDS and sign-off from an empty build directory. Runs top-final-14 (0102103) and top-final-15 (e27b42d) are `make signoff` from an empty build directory with both levels side by side. Both stopped at the top's detailed route on one M6 short of `net8664` against the cover that the top draws over `g_part[2]`, which the router kept through 64 passes and, in top-final-15, through two retries with the net's wire taken out. The cause is a via on the M7 track 15 nm outside the east edge of every partition's cover, whose M6 plate reaches 27 nm (`runs/top-final-15.rst`). The macro stage closes the M7 tracks beside each cover edge from 248f3fc on. The ECO rounds, sign-off and project checks have not run on the current flow, and `make signoff` has not yet been timed to its end; top-final-14 reached the end of its detailed route 59 minutes after the start.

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
| `views/` | the partition's LEF and Liberty views on which the top is built |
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
| `make handoff` | each level's hand-off set (netlist, LEF, Liberty at SS, TT and FF, SPEF, DEF, mode SDCs, GDS and SHA-256 list) into `build/handoff/`, from the final databases |
| `make clock-branches` | the top's clk insertion and skew by branch at SS, TT and FF; fails above 50 ps at SS (92.7 ps on top-final-12) and is not part of `make signoff` |
| `make wire-rc WIRE_RC_PART_RUN=... WIRE_RC_TOP_RUN=...` | fits each level's wire resistance and capacitance to its final database's extraction and writes `flow/rc_pni_part.tcl` and `flow/rc_pni_top.tcl` (run wire-rc-1) |

`make top-final` runs the top's stages in order: the detailed route, then up to three ECO rounds on the extracted layout (four repair sessions and one routing session each; a round that finds nothing to repair adds no cell and routes nothing), then the finishing stage. The top is built on the partition's LEF and Liberty views committed in `views/pni_part/`, so `make signoff` builds both levels side by side. The partition's sign-off follows its build and holds the committed views equal to the ones just built from its final database (`make part-views-release` renews them after a partition change). The top's GDS merge then waits for the partition's layout, and the project's checks run beside the top's sign-off. `make signoff SIGNOFF_RECORD=1` also writes the run's figures into `runs/signoff.csv`, for the first run after a change that moves them. The stage times of part-final-7, top-final-13 and top-final-14 are in their records.

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. Every stage runs at the thread count pinned in the make files (8 at both levels, `PART_THREADS` and `TOP_THREADS`), so that runs repeat exactly; a `NUM_THREADS` given to make reaches only the sign-off command's jobs in `make signoff`.
