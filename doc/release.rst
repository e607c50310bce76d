Kestrel-PNI 1.0 release notes
=============================

Release 1.0 is the phase-noise and IQ impairment injector of the Kestrel-PNI
specification. Its top level ``pni_top`` holds eight copies of the hardened
partition ``pni_part``, with full scan and March C- memory BIST through an
IEEE 1149.1 TAP, and is built in ASAP7 for 1.0 GHz at SS.

The release has not been tagged. Both levels are signed off: sign-off's
full run gives SIGNOFF PASS on the partition in run part-final-10 and on
the top in run top-final-19 (commit 644855e). The project's flat timing
check misses hold at SS in the scan modes, as given under Open items.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - content
   * - RTL
     - ``rtl/``, frozen at commit 0a70be4. The specification lists under
       Status each change of the top after the freeze with its reason. The
       partition is unchanged since the freeze.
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
installed ``signoff`` command. Every stage of both levels runs at the 8
threads pinned in the make files, so that a run repeats exactly;
``NUM_THREADS`` (default 4) sets the sign-off command's jobs.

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

The top's final database is made by ``make top-final`` alone: the detailed
route, three ECO rounds of repair sessions and a routing session each on
the extracted layout, and the finishing stage. No script outside the flow
changes the routed top.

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
     - SIGNOFF PASS
     - 29 passed, 5 not applicable
     - part-final-10 (81fc752, again with 3b893cf)
   * - ``pni_top``
     - SIGNOFF PASS
     - 29 passed, 5 not applicable
     - top-final-19 (644855e)

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - run
   * - setup, SS, every mode (partition)
     - +8.6 ps
     - part-final-10
   * - hold, FF, every mode (partition)
     - +12.8 ps
     - part-final-10
   * - setup, SS, every mode (top, sign-off)
     - +24.5 ps
     - top-final-19
   * - hold, FF, every mode (top, sign-off)
     - +5.1 ps
     - top-final-19
   * - setup and hold, flat across both levels
     - +8.0 ps (SS), +5.0 ps (FF); hold −6.4 ps at SS in shift
     - top-final-19
   * - static drop, top (limit 2.0%), 50 um bump array
     - VDD 1.64%, VSS 1.53%
     - top-final-19
   * - static drop, partition (limit 0.4%)
     - VDD 0.33%, VSS 0.32%
     - part-final-10
   * - drop at 1.25 times the workload, both levels (limit 3%)
     - VDD 2.46%, VSS 2.31%
     - top-final-19, part-final-10
   * - power, functional workload at TT
     - 206.9 mW
     - top-final-19
   * - latency, every beat of every bench run
     - 12 cycles (limit 14)
     - bench in top-final-19's sign-off
   * - scan flush, MBIST on the final netlists
     - 36 of 36 chains, 16 of 16 macros
     - top-final-19

Open items
----------

``signoff/pending`` holds one row, the project's own flat timing check:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - figure
     - reason
   * - flat hold at SS, shift and capture
     - −6.4 ps (shift), −6.0 ps (capture), ``s_axil_awaddr[2]`` to
       ``u_axil.a_aw_addr[2]_reg/D``, top-final-19
     - In the scan modes the flat check times the input against a
       partition register's clock, 92 ps before the ``aclk`` register's,
       where the block's constraints take the port register's own, so the
       flow's hold repair does not see the path.

Known weaknesses
----------------

Verification, as the verification plan gives under Known weaknesses and
Surviving mutants:

* The frame counter is never taken through its wrap of 65,536 frames.
* Table writes whose slot falls inside the arrival window are not issued, and
  the slot of a tone is seen only through that window.
* After ``rst_n`` falls, the stream outputs are not judged at the first
  ``clk`` edge, and for the 24 edges after it they are checked for valid
  low and data zero only, not against the model. Reset pulses shorter than
  the minimum are not applied.
* The bench does not exercise ``scan_en``, ``test_mode`` or ``scan_out``,
  because ``scan_out`` differs between the RTL and the netlist.
* The three clocks keep nearly fixed ratios, so the crossings see only the
  phases that the slow drift reaches.
* Sign-off's mutant check passes on both levels with survivors, two in
  the top's run top-final-19 (in ``pni_mbist_ctl`` and ``pni_engine``) and
  two in ``pni_part``, which the verification plan gives as equivalent at
  the ports.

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
* Hold at FF is met by +5.1 ps at the top in sign-off and +5.0 ps in flat
  timing. The partition's timing view gives each output its late delay
  alone, so only flat timing shows the early case.
* Sign-off's DRC ran on 250 of the top's 1,250 windows.
* The macro stage closes the M7 tracks whose via would come within 32 nm
  of a partition's M6 cover, where the kit asks 72 nm from so wide a
  shape. The ECO rounds' routing sessions close the rest and the M7 tracks
  over a cover in a gcell column that its edge cuts (3b893cf); the top's
  detailed route before them runs without, and came out clean in
  top-final-16 to top-final-19.
* A net on which an ECO session's hold repair tries a buffer and takes it
  back keeps its placement estimate in place of its extracted parasitics,
  so a session's own figures after its repair rest partly on estimates.
  The hold repair estimates at 0.67 times the fitted wire figures so that
  such an estimate errs towards a miss; the next round's extraction, and
  the finishing stage's after the last round, judge the result.
* ``clk`` skew at SS is 95.7 ps over the top's registers, above the 50 ps
  that ``make clock-branches`` aims at; sign-off's clock checks pass.
* The power figures are at TT over the bench's workload, and the MBIST load
  counts the macros at 1.2 and 0.6 mW rather than measuring them.
* The block's constraints bound ``rst_n`` as an asynchronous input only. Two
  channels stay aligned only if the chip times the release of ``rst_n`` at
  both core reset synchronizers against ``clk``, as the integration notes
  give under Channel alignment.
* The SDC files read their common file by its repository path and use the
  sign-off command's clock-arrival procedures, so the hand-off SDC is not
  self-contained.
* The clock check reports insertion delay at SS and FF, not at TT.
