# Kestrel-PNI

Kestrel-PNI is the phase-noise and IQ impairment injector of one RF channel of a vector signal generator's baseband ASIC. It rotates a stream of eight complex 16-bit samples per clock (8 GS/s at 1.0 GHz) by a synthesized phase-noise phase (a sum of 512 software-loaded tones) plus an NCO frequency shift, then applies a 2x2 gain and phase imbalance matrix, a DC offset and saturation, with a fixed latency of 12 core cycles. It is built in ASAP7 for 1.0 GHz at the slow corner, as a top level (`pni_top`) holding eight copies of one hardened partition (`pni_part`), with full scan and March C- memory BIST through an IEEE 1149.1 TAP.

![placement of the top, run top-final-16 before its ECO](runs/images/pni_top_final_16_placement.png)

The design is **not signed off**: the partition is, the top is not. `signoff/pending` holds no row, because the top has no final database from the current flow for sign-off to judge; what is open is said below the table. The RTL is frozen (see `doc/specification.rst`, Status) apart from the stream reset and MBIST status repairs of bb8c374.

## Targets and results

Figures come from the runs in `runs/README.rst`, where each names its commit. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with extracted parasitics, 5% OCV and the specification's uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz, setup and hold met in every mode at SS and FF | setup +8.6 ps (SS), hold +12.8 ps (FF), SIGNOFF PASS; also under the release bars in part-final-7 (0102103) | part-final-9 (bb8c374) |
| core clock, top | 1.0 GHz, met in every mode | **not met** on the current RTL: the routed top before its ECO reads setup −4.2 ps (SS) and hold −30.7 ps (FF) in sign-off; the ECO's first round repaired its session to +28.3 and +5.0 ps, and its route did not finish. On the RTL before bb8c374: setup +14.8 ps, hold +0.2 ps | top-final-16 (bb8c374); top-final-12 (d2d804e) |
| I/Q latency, port to port | at most 14 cycles, fixed | 12 cycles on every beat of every run | bench, sign-off goals (top) |
| throughput | 8 samples per cycle | 8.000 | bench `workload` |
| partition utilization | 52% at the final database | 50.82% | part-final-9 |
| die | 2:1, wider than tall | 494.64 x 247.32 um, 122,334 um2 | top-final-12 |
| channels between partitions | at most 12 um | 10.03 um (columns), 11.88 um (rows) | top-final-12 |
| keep-out | 40 x 40 um, no cells, no M1 to M7 | no cell and no M1 to M7 shape in the database and GDS | top-final-16 (before its ECO), top-final-12 |
| SLVT share of cells | at most 35% | 2.4% of 312,875 cells | part-final-5, top-final-12 |
| cells in all | about 230,000 (estimate) | 312,875 in the final netlists (8 x 35,811 and the top's own 26,387) | part-final-5, top-final-12 |
| scan chains | 4 a partition, 4 at the top, within 2% | partition 687 to 688 (0.15%), top 1,077 to 1,078 (0.09%), traced on the final databases | part-final-5, top-final-12 |
| scan shift on the final netlist | every chain flushes | all 4 of the partition and all 36 of the top | part-final-5, top-final-12 |
| MBIST on every macro, final netlist | passing | 16 of 16 macros done, none failed (status 0x55555555), captured 720 ns after Update-IR through the repaired TAP | top-final-16 (netlist before its ECO); top-final-12 |
| static IR drop per rail | 0.4% partition, 2.0% top | partition VDD 0.33%; top VDD 1.64%, VSS 1.52% from 25 VDD and 25 VSS bumps in a square array at a 50 um pitch | part-final-9, top-final-16 (before its ECO) |
| static drop at 1.25 times the heavier of workload and MBIST | 3% per rail, both levels added | VDD 2.46%, VSS 2.31% (top 2.05% and 1.91%, partition 0.41% and 0.40%), from the 50 um bump array | part-final-9, top-final-16 (before its ECO) |
| DRC and LVS | no class of error beyond a stock block's | partition passes both; top passes LVS, and DRC on the 250 of 1,250 windows that the check draws | part-final-5, top-final-12 |

The partition is signed off: run part-final-9 (`runs/part-final-9.rst`) built it inside `make signoff` from an empty build directory with commit bb8c374, and sign-off's full run gives SIGNOFF PASS (29 checks passed, the committed views among them). Its figures equal those of part-final-7 (0102103), which also passed under `--release`, since the partition's RTL and flow have not changed. The rows that name part-final-5 and top-final-12 were measured together on the earlier partition and the top's RTL before bb8c374.

Commit bb8c374 repairs three faults of the top. The stream port registers take the core reset at the first `clk` edge after `rst_n` falls, so `m_axis_iq` no longer carries beats taken before the reset (or random lanes after power-up) for three edges. The TAP takes a macro's fail bit only once its done has been high for a whole `tck` cycle, so a capture can no longer read done with the old fail, and the earliest capture moves to 714 ns after Update-IR at 50 MHz. The drop analysis feeds a square bump array at a 50 um pitch (25 VDD and 25 VSS bumps), where the earlier map stood bumps 25 um apart along each row. The bench checks the port from the second edge of each core reset and fails on the RTL before the repair; `make check-status-crossing` runs the TAP with synchronizers that take a changing bit late at random and finds 339 incoherent captures on the TAP before the repair and none after (`doc/verification.rst`).

The top is **not signed off**. Run top-final-16 (`runs/top-final-16.rst`) is `make signoff` from an empty build directory with bb8c374. Its detailed route came out clean after seven passes, so the M7 tracks that the macro stage closes beside each partition's cover (248f3fc) removed the short that stopped top-final-14 and top-final-15. Its first ECO round repaired the extracted route in its sessions (setup −4.9 to +28.3 ps, hold −11.0 to +5.0 ps at FF), and its routing session stopped after 63 minutes on a pin without an access point (DRT-1231); the second attempt, with that pin's net unrouted too, came out clean. The second round's sessions read that route as extracted at setup +25.8 ps (SS) and hold −2.5 ps (FF, func) and −19.6 ps (shift), and repaired hold with 10 cells; its routing session had not ended when this record was written. The run therefore has no final database yet, and `make signoff` has not been timed to its end.

Sign-off's full run on that route before its ECO (finished in a copy of the build directory) gives SIGNOFF FAIL. It passes bench, gatesim, crossings, equiv, rtl, lvs, routing, grid, power, ir and the rest, and fails slack (setup −4.2 ps, hold −30.7 ps), electrical (30 pins over the slew limit at SS) and clocks (port registers 71.5 ps from the mean), which the ECO rounds are built to repair, and macros: the layout holds the partition's abstract without its M6 cover, which the floorplan stage takes out so that the global router leaves M7 open over the partitions (4601ac6), and sign-off finds that it differs from the committed LEF. That miss stands until the cover is back in the final database's master. The GDS merge of that copy also found that KLayout read the floorplan stage's abstract beside the DEF; 068fcba makes it read the listed LEFs alone.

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

`make top-final` runs the top's stages in order: the detailed route, then up to three ECO rounds on the extracted layout (four repair sessions and one routing session each; a round that finds nothing to repair adds no cell and routes nothing), then the finishing stage. The top is built on the partition's LEF and Liberty views committed in `views/pni_part/`, so `make signoff` builds both levels side by side. The partition's sign-off follows its build and holds the committed views equal to the ones just built from its final database (`make part-views-release` renews them after a partition change). The top's GDS merge then waits for the partition's layout, and the project's checks run beside the top's sign-off. `make signoff SIGNOFF_RECORD=1` also writes the run's figures into `runs/signoff.csv`, for the first run after a change that moves them. The stage times of part-final-9, top-final-13 and top-final-16 are in their records.

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. Every stage runs at the thread count pinned in the make files (8 at both levels, `PART_THREADS` and `TOP_THREADS`), so that runs repeat exactly; a `NUM_THREADS` given to make reaches only the sign-off command's jobs in `make signoff`.
