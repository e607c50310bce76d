# Kestrel-PNI

Kestrel-PNI is the phase-noise and IQ impairment injector of one RF channel of a vector signal generator's baseband ASIC. It rotates a stream of eight complex 16-bit samples per clock (8 GS/s at 1.0 GHz) by a synthesized phase-noise phase (a sum of 512 software-loaded tones) plus an NCO frequency shift, then applies a 2x2 gain and phase imbalance matrix, a DC offset and saturation, with a fixed latency of 12 core cycles. It is built in ASAP7 for 1.0 GHz at the slow corner, as a top level (`pni_top`) holding eight copies of one hardened partition (`pni_part`), with full scan and March C- memory BIST through an IEEE 1149.1 TAP.

![placement of the top, run top-final-19](runs/images/pni_top_final_19_placement.png)

Both levels are **signed off**: sign-off's full run gives SIGNOFF PASS on the partition in part-final-10 and on the top in top-final-19 (commit 644855e), the top's final database made by one run of the current flow. The project's own checks pass on those databases but one: flat timing across both levels misses hold at SS by 6.4 ps in the scan modes on an AXI input, listed in `signoff/pending` and below. Runs part-final-11 and top-final-20 rebuilt both databases from an empty build directory with commit 63942b2 and gave the same sign-off and check figures.

## Targets and results

Figures come from the runs in `runs/README.rst`, where each names its commit. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with extracted parasitics, 5% OCV and the specification's uncertainty. The top's figures are from run top-final-19 (commit 644855e), the partition's from part-final-10, whose layout, views and sign-off figures equal part-final-9's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz, setup and hold met in every mode at SS and FF | setup +8.6 ps (SS), hold +12.8 ps (FF), SIGNOFF PASS | part-final-10 (81fc752, again with 3b893cf) |
| core clock, top | 1.0 GHz, met in every mode | setup +24.5 ps (SS), hold +5.1 ps (FF) in func, shift, capture and mbist, SIGNOFF PASS; flat across both levels setup +8.0 ps and hold +5.0 ps (FF), but **hold −6.4 ps at SS in shift and −6.0 ps in capture** (see below) | top-final-19 (644855e) |
| I/Q latency, port to port | at most 14 cycles, fixed | 12 cycles on every beat of every run | bench in top-final-19's sign-off |
| throughput | 8 samples per cycle | 8.000 | bench `workload`, top-final-19's sign-off |
| partition utilization | 52% at the final database | 50.82% | part-final-10 |
| die | 2:1, wider than tall | 494.64 x 247.32 um, 122,334 um2 | top-final-19 |
| channels between partitions | at most 12 um | 10.03 um (columns), 11.88 um (rows) | top-final-19 |
| keep-out | 40 x 40 um, no cells, no M1 to M7 | no cell and no M1 to M7 shape in the final database and GDS | top-final-19 |
| SLVT share of cells | at most 35% | 2.0% of 310,445 cells | part-final-10, top-final-19 |
| cells in all | about 230,000 (estimate) | 310,445 in the final netlists (8 x 35,783 and the top's own 24,181) | part-final-10, top-final-19 |
| scan chains | 4 a partition, 4 at the top, within 2% | partition 687 to 688 flops (0.15%); top's own chains 1,094 flops each; the 32 through the partitions 688 to 689 (0.15%), traced on the final databases | part-final-10, top-final-19 |
| scan shift on the final netlist | every chain flushes | all 4 of the partition and all 36 of the top | top-final-19 |
| MBIST on every macro, final netlist | passing | 16 of 16 macros done, none failed (status 0x55555555), captured 720.0 ns after Update-IR | top-final-19 |
| static IR drop per rail | 0.4% partition, 2.0% top | partition VDD 0.33%, VSS 0.32%; top VDD 1.64%, VSS 1.53% from 25 VDD and 25 VSS bumps in a square array at a 50 um pitch | part-final-10, top-final-19 |
| static drop at 1.25 times the heavier of workload and MBIST | 3% per rail, both levels added | VDD 2.46%, VSS 2.31% (top 2.05% and 1.91%, partition 0.41% and 0.40%) | part-final-10, top-final-19 |
| DRC and LVS | no class of error beyond a stock block's | both levels pass sign-off's drc (the top on 250 of its 1,250 windows) and lvs | part-final-10, top-final-19 |

The RTL carries three repairs of bb8c374. The stream port registers take the core reset at the first `clk` edge after `rst_n` falls, so `m_axis_iq` carries no beat taken before the reset, nor random lanes after power-up. The TAP takes a macro's fail bit only once its done has been high for a whole `tck` cycle, so a capture cannot read done with an old fail, and the earliest capture is 714 ns after Update-IR at 50 MHz. The drop analysis feeds a square bump array at a 50 um pitch (25 VDD and 25 VSS bumps). The bench checks the stream port from the second edge of each core reset, from random power-up state, and fails on the RTL before the repair; `make check-status-crossing`, part of `make check`, runs the TAP with synchronizers whose first stages resolve late at random and fails on the TAP before the repair (`doc/verification.rst`).

Run top-final-19 (`runs/top-final-19.rst`) is `make signoff` with commit 644855e, continuing the build directory of top-final-18 and top-final-17, whose stages before the ECO rounds had unchanged inputs and were kept. Its three ECO rounds routed clean on their first attempts; the routing sessions close the M7 tracks beside and over each partition cover's edge (3b893cf), every hold repair estimates wires at 0.67 times the fitted figures (a0185ff), and the functional sessions put a repeater on each two-pin net over the slew limit as extracted (644855e). The finishing stage puts the partition's M6 cover back into its master and compares every obstruction with the committed LEF, so sign-off's macros check passes. The top's sign-off took 2,303 s at 6 jobs; it passes all 29 checks, with two mutants surviving that the verification plan gives as equivalent at the ports. The project's checks on that database pass (floorplan, chains, clocks, Vt share, scan flush, MBIST on the final netlist, MBIST power, drop at load), each also failing on its planted fault, except flat timing.

The one miss is the project's own flat timing check: with both levels flattened, hold misses at SS by 6.4 ps (shift) and 6.0 ps (capture) from `s_axil_awaddr[2]` to `u_axil.a_aw_addr[2]_reg/D`. In the scan modes the flat check times the input against a partition register's clock, which arrives 92 ps before the `aclk` register's, where the block's constraints and sign-off take the port register's own; the flow's repair never sees the path. It stays listed in `signoff/pending` until the repair reads the same reference. `clk` skew at SS is 95.7 ps over the top's registers, above the 50 ps that `make clock-branches` aims at; sign-off's clock checks pass.

No ECO or metal-change script is kept outside the flow: every change to the routed top is made by the ECO stages of `make top-final`, so no earlier patch needs to be run by hand.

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
| `make check` | the test command: sign-off function checks of both levels (lock, design, bench, coverage, mutants), the partition's flow through placement with its checks, `signoff --early` on both levels, the floorplan check, the four-state check, the MBIST status crossing and the wire fit's synthetic case, each also on a planted fault |
| `make part-final` | the partition to GDS, with its views for the top (LEF, Liberty per corner) |
| `make top-final top-views` | the top to GDS, with its hand-off views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's checks and their planted faults; it takes hours |
| `make handoff` | each level's hand-off set (netlist, LEF, Liberty at SS, TT and FF, SPEF, DEF, mode SDCs, GDS and SHA-256 list) into `build/handoff/`, from the final databases |
| `make clock-branches` | the top's clk insertion and skew by branch at SS, TT and FF; fails above 50 ps at SS (92.7 ps on top-final-12) and is not part of `make signoff` |
| `make wire-rc WIRE_RC_PART_RUN=... WIRE_RC_TOP_RUN=...` | fits each level's wire resistance and capacitance to its final database's extraction and writes `flow/rc_pni_part.tcl` and `flow/rc_pni_top.tcl` (run wire-rc-1) |

`make top-final` runs the top's stages in order: the detailed route, then up to three ECO rounds on the extracted layout (four repair sessions and one routing session each; a round that finds nothing to repair adds no cell and routes nothing), then the finishing stage. The top is built on the partition's LEF and Liberty views committed in `views/pni_part/`, so `make signoff` builds both levels side by side. The partition's sign-off follows its build and holds the committed views equal to the ones just built from its final database (`make part-views-release` renews them after a partition change). The top's GDS merge then waits for the partition's layout, and the project's checks run beside the top's sign-off. `make signoff SIGNOFF_RECORD=1` also writes the run's figures into `runs/signoff.csv`, for the first run after a change that moves them. The stage times of part-final-10, top-final-17 and top-final-19 are in their records.

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. Every stage runs at the thread count pinned in the make files (8 at both levels, `PART_THREADS` and `TOP_THREADS`), so that runs repeat exactly; a `NUM_THREADS` given to make reaches only the sign-off command's jobs in `make signoff`.
