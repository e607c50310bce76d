top-final-16: a clean detailed route and the first ECO round
=============================================================

top-final-16 is the top built by ``make signoff SIGNOFF_RECORD=1`` from an
empty build directory with commit bb8c374, beside part-final-9, on the
partition's committed views. Against top-final-15 it carries the stream
port registers that take the core reset at the first ``clk`` edge, the TAP
that reads MBIST status coherently, and the M7 tracks closed beside each
partition's cover (248f3fc).

Detailed route
--------------

The detailed route came out clean after seven passes (9,399, 1,762, 921,
29, 1, 1, 0) without a retry, so the short at the cover's east edge that
stopped top-final-14 and top-final-15 is gone with the closed tracks. The
stage took 5,644 s at a peak of 18.1 GB, beside the partition's route and
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis (16,132 cells, 2,427.6 um2)
     - 54
     - 0.2
   * - floorplan, macros, pins, grid, scan swap
     - 47
     - 0.4
   * - placement (setup −3.7 ps, 71.0%)
     - 574
     - 2.6
   * - scan stitch, clock tree (setup −27.6 ps SS, hold +5.0 ps FF)
     - 375
     - 1.3
   * - shift and capture hold repair
     - 103
     - 1.2
   * - global route (no overflow, setup +18.7 ps, hold +4.4 ps FF)
     - 464
     - 2.1
   * - detailed route (395,137 um, 17,579 um on M7)
     - 5,644
     - 18.1
   * - first ECO round, tree and clock stages and four repair sessions
     - 733
     - 2.4
   * - first ECO route, first attempt
     - 3,782
     - 16.9

First ECO round
---------------

The extracted route read setup −4.9 ps at SS and hold −11.0 ps at FF in
the functional session, which repaired them to +28.3 ps and +5.0 ps with
247 cells and 15 threshold swaps. The shift session repaired hold from
−23.7 to +5.0 ps with 26 cells, and the capture session added 3. No clock
tree cell needed a repeater. The clock stage's eight delay buffers took the
``clk`` skew at SS from 153.4 to 95.8 ps and the port registers from 71.6
to 18.7 ps from the mean.

The ECO's routing session stopped after its second pass (7,357, then 414
violations) on::

  [ERROR DRT-1231] Pin u_phase.phi_old\[19\]_reg/SI does not have access point

63 minutes after it started. The stage ran it again with that pin's net
unrouted as well, as it is built to, and the second attempt came out clean
after five passes (7,357, 411, 191, 9, 0) in another 63 minutes: 2,404
nets, of them 1,870 neighbours of changed cells.

The second round's sessions read that route as extracted: setup +25.8 ps
at SS, hold −2.5 ps at FF in func and −19.6 ps in shift, which they
repaired to +5.1 ps with 10 cells. Its routing session was still running
when the session ended, so the run has no final database, the third round
did not run and ``make signoff`` was not timed to its end.

Routed database before the ECO
------------------------------

To judge the repairs on a layout, the finishing stage was run on the
detailed route itself (``TOP_FINISH_FROM=5_2_route``, in a copy of the
build directory), and the full sign-off run on that database. That copy's
GDS merge first stopped on a second ``pni_part`` in KLayout: its DEF reader
also takes every LEF in the DEF's folder, where the floorplan stage writes
its copy of the partition's abstract (since 4601ac6, and no top run had
reached its GDS since). 068fcba makes the reader take the listed LEFs
alone, and the merge then passed.

The full run, ``signoff run signoff/pni_top.toml`` at 6 jobs (64 min, most
of it drc), on that database::

  FAIL  macros       6 of 7 items passed
          fail lef/pni_part: 1 differences from the LEF that the layout was
          made with: the obstructions on M6
  FAIL  electrical   25 of 37 items passed
          fail slew/func/SS: 30 pins over; worst place6945/A 0.3922 ns
  FAIL  slack        64 of 78 items passed
          fail setup/func/SS: -0.004213 ns, u_core_reset.stage2_reg/QN to
          lane_phase[127]_reg/D; 3 of 9639 endpoints miss
          fail hold/func/FF: -0.030666 ns, in_data[137]_reg/QN to
          g_part[4].bist_start_q_reg/SI; 56 of 9634 endpoints miss
  FAIL  clocks       28 of 32 items passed
          fail port_skew/func/SS/clk: 0.071513 ns (at most 0.05)
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL pni_top (not signed off): 25 passed; failed: macros, slack,
  clocks, electrical, record

Slack, slew and the port registers' skew are what the ECO rounds repair
(the clock stage alone took the port registers to 18.7 ps). record fails on
the same figures against top-final-12's. The macros miss is of the flow:
the floorplan stage reads the partition's abstract without its M6 cover
and draws the cover as the top's own obstruction, so that the global
router leaves M7 open over the partitions (4601ac6), and the final
database keeps that master. No earlier top run since 4601ac6 had reached
sign-off. It stands until the cover is put back into the master before the
final database is written.

Bench, gatesim (the stream port checked from the second edge of each core
reset, from random starts), crossings (with the status crossing's new
reason), equiv, rtl, lvs, routing, grid, power, corners and goals pass.

Drop with the 50 um bump map
----------------------------

Sign-off's drop from 25 VDD and 25 VSS bumps at a 50 um pitch, at the
workload (206.8 mW), against top-final-12's from 48 and 47 bumps 25 um
apart along each row:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - top-final-12
     - top-final-16, before its ECO
   * - top, VDD (limit 2.0%)
     - 0.99%
     - 1.64%
   * - top, VSS
     - 0.97%
     - 1.52%
   * - both levels at 1.25 times the workload, VDD (limit 3%)
     - 1.65%
     - 2.46%
   * - both levels at 1.25 times the workload, VSS
     - 1.62%
     - 2.31%

``make check-ir-load`` on this database and part-final-9's report::

  pni_top drop_at_load VDD 2.0492%, VSS 1.9057%
  PASS drop/VDD: 0.4077% partition + 2.0492% top = 2.4569% (limit 3.0%)
  PASS drop/VSS: 0.4005% partition + 1.9057% top = 2.3063% (limit 3.0%)

``make check-mbist-gates`` on this database's netlist captured the status
720.0 ns after Update-IR and read 0x55555555 (16 macros done, none failed).
The other project checks were not run on it.
