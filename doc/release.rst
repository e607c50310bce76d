Kestrel-PNI 1.0 release notes
=============================

Release 1.0 is the phase-noise and IQ impairment injector of the Kestrel-PNI
specification. Its top level ``pni_top`` holds eight copies of the hardened
partition ``pni_part``, with full scan and March C- memory BIST through an
IEEE 1149.1 TAP, and is built in ASAP7 for 1.0 GHz at SS.

The release has not been made. The partition is signed off, the top is not,
and no release commit or tag exists. These notes give the release's present
state and are completed when the top is signed off.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - content
   * - RTL
     - ``rtl/``, frozen at commit 0a70be4. The top changed five times after
       the freeze, each with its reason, as the specification gives under
       Status. The partition is unchanged since the freeze.
   * - macro models
     - ``rtl/models/``, the project's models of ``fakeregfile_64x64`` and
       ``fakeram7_64x21``, used in every simulation
   * - testbench
     - ``tb/``, the reference model and the self-checking top-level bench
       with its runs
   * - documents
     - Kestrel-PNI specification, interface manual, design review,
       verification plan, integration notes, test note and these notes
   * - flow
     - ``Makefile`` and ``flow/``, Yosys and OpenROAD scripts by stage, with
       the constraints of each mode in ``flow/sdc/``
   * - sign-off
     - ``signoff/``, the configuration of each level, the locked limits, the
       top's bump feed points and the open items
   * - project checks
     - ``scripts/`` and their planted faults in ``tests/cases/``
   * - run records
     - ``runs/``, the run table and a record of each run that decided
       something
   * - hand-off sets
     - written by ``make handoff`` into ``build/handoff/``, not kept in the
       repository

The block identifies itself by the ID register (0x504E4901) and the TAP's
IDCODE (0x15049001).

Rebuilding
----------

The flow needs Yosys with ``read_slang``, OpenROAD, KLayout, Verilator, Icarus
Verilog, the ASAP7 kit of OpenROAD-flow-scripts under ``$FLOW_HOME`` and the
installed ``signoff`` command. ``NUM_THREADS`` (default 4) sets the thread
count.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - command
     - result
   * - ``make part-final``
     - the partition to GDS, with its LEF and Liberty views
   * - ``make part-views-release``
     - copies the partition's built views into ``views/pni_part/``, on
       which the top is built
   * - ``make top-final top-views``
     - the top to GDS through its three ECO rounds, with its views
   * - ``make handoff``
     - each level's hand-off set from the final databases, without
       rebuilding them
   * - ``make signoff``
     - both levels from a clean checkout, the sign-off command on each and
       the project's checks with their planted faults
   * - ``make check``
     - the test command of CI

The top's final database of run top-final-12 was not made by one run of the
current flow. It is top-final-9's detailed route taken through three ECO
rounds in three runs, each continuing from the route of the one before with
the flow of its own commit (5ad6c00, 49e8492, d2d804e), and the finishing
stage was run again with commit 8d65964. A rebuild from a clean checkout has
not yet been shown to give the same database.

Sign-off
--------

Only the sign-off command's SIGNOFF PASS counts as signed off.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - level
     - verdict
     - checks
     - run
   * - ``pni_part``
     - SIGNOFF PASS, and under ``--release``
     - 29 passed, 5 not applicable (30 and 4 under ``--release``)
     - part-final-7 (0102103)
   * - ``pni_top``
     - SIGNOFF OPEN, not signed off
     - 28 passed, electrical open, 5 not applicable
     - top-final-12 (d2d804e)

The top's row is the last full run on a top database, which the current
flow did not make. The partition's full run meets its die-area goal with
10,306 um2 against 10,310 um2. The top's goal of 122,340 um2 came after
top-final-12, and the placement and goals checks alone, run again on that
database, meet it with 122,334 um2. Those runs did not repeat the bench, so
the top's bench goals stand on top-final-12's full run.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - run
   * - setup, SS, every mode (partition)
     - +14.0 ps
     - part-final-5
   * - hold, FF, every mode (partition)
     - +11.3 ps
     - part-final-5
   * - setup, SS, every mode (top, sign-off)
     - +14.8 ps
     - top-final-12
   * - hold, FF, every mode (top, sign-off)
     - +0.2 ps
     - top-final-12
   * - setup and hold, flat across both levels
     - +14.0 ps (SS), +0.2 ps (FF)
     - top-final-12
   * - static drop, top (limit 2.0%), 50 um bump array
     - VDD 1.64%, VSS 1.52%
     - top-final-16, before its ECO
   * - static drop, partition (limit 0.4%)
     - VDD 0.33%, VSS 0.32%
     - part-final-5
   * - drop at 1.25 times the workload, both levels (limit 3%)
     - VDD 2.46%, VSS 2.31%
     - top-final-16, part-final-9
   * - power, functional workload at TT
     - 208.4 mW
     - top-final-12
   * - latency, every beat of every bench run
     - 12 cycles (limit 14)
     - bench in top-final-12's sign-off
   * - scan flush, MBIST on the final netlists
     - 36 of 36 chains, 16 of 16 macros
     - top-final-12, part-final-5

Open items
----------

``signoff/pending`` holds no row. The slew row of top-final-12 was taken out
because the current flow's global route leaves no pin over the slew limit
(run top-final-13), but the current flow has not yet given the top a final
database, so no sign-off run judges the top at present:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - figure
     - reason
   * - top detailed route
     - one M6 short of ``net8664`` against ``g_part[2]``'s cover, kept
       through 64 passes (top-final-14) and two retries (top-final-15)
     - A via on the M7 track 15 nm outside each cover's east edge overlaps
       the cover by 12 nm. The macro stage closes those tracks from
       248f3fc on.
   * - ``make signoff`` time
     - not measured to its end; the top's detailed route ended 59 minutes
       after the start in top-final-14
     - The levels now build side by side on the partition's committed
       views. The ECO rounds and the top's sign-off have not run on this
       flow.

Known weaknesses
----------------

Verification, as the verification plan gives under Known weaknesses and
Surviving mutants:

* The frame counter is never taken through its wrap of 65,536 frames.
* Table writes whose slot falls inside the arrival window are not issued, and
  the slot of a tone is seen only through that window.
* Outputs are not judged for 24 cycles after ``rst_n`` falls, and reset
  pulses shorter than the minimum are not applied.
* The bench does not exercise ``scan_en``, ``test_mode`` or ``scan_out``,
  because ``scan_out`` differs between the RTL and the netlist.
* The three clocks keep nearly fixed ratios, so the crossings see only the
  phases that the slow drift reaches.
* Sign-off's mutant check passes on both levels with survivors, three in
  the top's run top-final-12 (in ``pni_tap``, ``pni_mbist_ctl`` and
  ``pni_engine``) and two in ``pni_part``. Each needs a better test, not a
  change of the design.

Test, as the test note gives under Not covered:

* No ATPG patterns exist and no fault coverage is known, because the flow
  has no ATPG tool. The chains are shown to shift, and no capture is
  simulated.
* MBIST is shown to find a stuck read bit only. Coupling, address decoder
  and retention faults are not shown.
* The scan and MBIST simulations of the final netlists carry no timing.
* No mode times a change of ``scan_en``, since every mode holds it constant.
* Shift and capture can write the macros, which have no scan bypass.
* There is no boundary scan, and the manufacturer field of IDCODE is zero.

Implementation:

* The macros have a typical timing view only and carry a 10% derate, so every
  figure that rests on them is an estimate. The kit's own simulation models
  of both are wrong, so the project's models stand in.
* Hold at FF is met by +0.2 ps at the top, in sign-off and in flat timing.
  The partition's timing view gives each output its late delay alone, so
  only flat timing shows the early case.
* Sign-off's DRC ran on 250 of the top's 1,250 windows.
* Each ECO repair session writes the global route's guides again on top of
  those that it read. Commits 64ac5b7 and 8d65964 drop the repeats, but they
  have run on one repair session and on the finishing stage only, not on a
  whole ECO round and its route.
* The power figures are at TT over the bench's workload, and the MBIST load
  counts the macros at 1.2 and 0.6 mW rather than measuring them.
* The block's constraints bound ``rst_n`` as an asynchronous input only. Two
  channels stay aligned only if the chip times the release of ``rst_n`` at
  both core reset synchronizers against ``clk``, as the integration notes
  give under Channel alignment.
* The SDC files read their common file by its repository path and use the
  sign-off command's clock-arrival procedures, so the hand-off SDC is not
  self-contained.
* The clock insertion delay at TT is known as a mean only.
