top-final-3: the channel crossing thinned
=========================================

Run top-final-2 left 1,722 of its 1,775 router violations where the middle
channel meets the central column channel. Its placement showed why: the
phase logic serves all eight partitions, so the placer gathered it at the
die's middle and, at a target density of 0.60, spread it along the middle
channel and up and down the central column channel. The crossing held
cells on 80% of its area, and the channel between x = 120 and 320 um about
half.

Changes that went into this run (903223c, and the repair setting of
74725e8):

* Placement: while the rest is placed, partial blockages let the column
  channels take at most 10% cells and the middle channel within 13 um of
  the central column channel at most 20%, at a target density of 0.45.
  The blockages end with global placement, so tree and repair buffers can
  still go there.
* Clock tree: slow registers of one leaf within 20 um share a buffer (up to
  12), fed from the leaf's input, and the wire buffers that the tree's own
  repair put on long leaf nets are passed on the way to the leaf. In
  top-final-2 each slow TAP register hung a buffer of its own on the tck
  root, which then drove 94 loads.
* Stitch: each partition chain's exit flop stands beside the partition's
  ``scan_out`` pin in the middle channel, not in the south strip, since the
  half cycle from the exit latch to the south strip was top-final-2's worst
  setup path (−75.1 ps at SS). The chain check asks for the flop within
  20 um of the pin, and fails a planted case with the flops in the south
  strip.
* Global route: the repair's setup pass skips buffer removal (see below).

Placement
---------

Cell area in the middle channel, per 10 um of its length (118.8 um2), from
the placed databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - place
     - top-final-2
     - top-final-3
   * - middle channel, x = 120 to 210 um
     - 49 to 61 um2
     - 38 to 49 um2
   * - crossing, x = 210 to 250 um
     - 56 to 95 um2
     - 7 to 28 um2
   * - central column channel, per 10 um of its height
     - 27 to 37 um2
     - 0 to 4 um2
   * - placement setup (SS), after its repair
     - −6.8 ps
     - −14.8 ps

The TAP, register interface and MBIST control, which had stood in the
central column channel's south half, moved into the south strip.

.. image:: images/pni_top_place_3.png
   :width: 100%

Clock tree
----------

The shared slew buffers took 111 slow registers onto 21 buffers (from 105
buffers in top-final-2), and the tck root now drives 4 loads. The clk port
registers came 50.4 ps from the mean after the tree (94.5 ps in
top-final-2, where ``in_data[254]`` and ``in_data[255]`` hung on the far
end of a repair's wire buffer). The clk tree itself came out longer and
wider than before, with a mean insertion of 575.0 ps and a skew of
165.5 ps at SS (496.8 ps and 123.2 ps in top-final-2). Its registers now
spread over more of the channels and the south strip, the likely cause;
the tree was not studied further in this run.

Global route
------------

The route had no overflow with the reserve of 20% on M2 and 10% on M3.
The repair's incremental reroute then stopped on the first move of the
setup repair::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (588, 186) usage=65534 limit=3300

An edge's usage had wrapped below zero, as with GRT-0229 in top-final-2's
trials. A stage that routed the whole design again after each repair,
without the incremental mode, spent over 12 minutes in the hold repair
without a result, since the resizer still reroutes every changed net
after each buffer, now through a full route; it was stopped. Without
buffer removal, the move that the repair's default sequence tries first,
the incremental stage ran through (74725e8).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-final-2
     - top-final-3
   * - overflow (20% M2, 10% M3)
     - 0
     - 0
   * - setup before repair (SS)
     - −134.4 ps
     - −181.0 ps
   * - setup after the setup repair (SS)
     - −2.2 ps
     - −42.2 ps
   * - setup at the stage's end (SS)
     - −2.2 ps
     - −53.8 ps
   * - hold at the stage's end (FF)
     - +4.1 ps
     - +3.7 ps

The worst path runs from ``u_phase.base[1]`` to ``u_phase.shared_lower[15]``
in the phase logic, with its launch clock 117 ps later than its capture
clock: the launching register's leaf buffer takes 98.9 ps at SS to reach
it. The stage
stopped at its own gate (setup within 5% of the period, −50 ps), and its
database was taken for the detailed route by hand. The stage now repairs
setup again after its reroute while setup or hold misses (74725e8); that
version has not been run.

Detailed routing
----------------

The detailed route ran at 14 threads with four passes
(``TOP_ROUTE_END_ITER=3``), chosen to end within the session; an uncapped
run of the same route had been stopped in its second pass. Its counts
after each pass against top-final-2's::

  top-final-3  14,907   3,747   2,729     898   (47 minutes)
  top-final-2  16,035   5,788   4,792   2,591   1,775 after six passes

  Error: top_route.tcl, 78 routing leaves 898 router violations,
  0 antenna violations, 0 unrouted nets () and 0 nets above M7

Where the 898 violations lie (311 end-of-line keep-out, 233 shorts, 153
metal spacing; M2 364, M3 224, M4 199):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - place
     - top-final-2
     - top-final-3
   * - middle channel, x = 200 to 275 um
     - 1,722
     - 191
   * - middle channel, x = 125 to 200 um
     - 32 (with the rest of the channel)
     - 325
   * - middle channel, elsewhere
     -
     - 127
   * - south strip, x = 200 to 250 um
     - 21 (with the rest of the die)
     - 230
   * - rest of the die
     -
     - 25

The crossing no longer stands out. The misses now spread along the middle
channel on both sides of the central column channel, where the phase logic
stands at 40% of the channel's area, and gather in the south strip below
the central column channel, where the TAP, register interface and MBIST
control moved.

.. image:: images/pni_top_final_3.png
   :width: 100%

The top was finished, streamed and its views written from the failed
database (``make top-final top-views TOP_FINISH_FROM=5_2_route_failed
TOP_ROUTE_END_ITER=3``). The repair stages on the extracted layout were
not run.

After extraction (the flow's own timing, each mode in a session of its
own):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-final-2
     - top-final-3
   * - func setup (SS)
     - −75.1 ps
     - −123.2 ps
   * - func hold (FF)
     - −22.9 ps
     - −46.9 ps
   * - shift hold (FF)
     - −31.2 ps
     - −64.7 ps
   * - capture hold (FF)
     - −41.8 ps
     - −114.7 ps
   * - clk insertion at SS, mean and skew
     - 499.5 ps, 154.4 ps
     - 582.4 ps, 190.3 ps
   * - clk port registers, farthest from the mean (SS)
     - 85.1 ps
     - 46.3 ps
   * - clock slew at register pins, worst (SS)
     - −
     - 80.2 ps
   * - cells of the top's own, utilization
     - 23,469, 71.4%
     - 25,875, 71.6%

The half-cycle paths into the partition chains' exit flops now have
+320.6 ps at SS in the functional mode (from −75.1 ps). The worst setup
path now starts at ``reset_pipe[2]``, whose leaf buffer
(``clkbuf_leaf_325_clk_regs``) takes 206.6 ps at SS to its eight registers,
and ends at the output registers ``m_axis_iq_tdata``; the launch clock
comes about 260 ps after the capture clock, so the miss is the tree's, not
the wire's. The worst hold paths are scan hops in the functional mode
(``u_axil.c_rsp_rdata[8]`` to ``c_arst_n``, ``g_part[1].trunk_in_data[22]``
to ``rsp_rdata[3]``), ``mbist_req`` into its synchronizer in shift mode, and
``aresetn`` into its synchronizer in capture; they were not taken apart in
this run. The clk tree's skew grew from 154.4 to 190.3 ps, and the tree is
the next work, ahead of more routing.

Sign-off
--------

Sign-off's full run on top-final-3, drc included for the first time at
the top (53 minutes at 12 jobs), ended with SIGNOFF FAIL and 23 checks
passed: lock, design, size, structure, placement, equiv, bench,
crossings, grid, coverage, parasitics, corners, macros, gatesim,
exceptions, constrained, sdc, power, mutants, ir (1.00% on VDD and 0.98%
on VSS against 2.0%), rtl, levels and goals. Open, each in
``signoff/pending`` with its figure: routing (807 violations, 236 of them
shorts), drc, lvs (93 shorts), slack, clocks and electrical. The run
recorded the top's figures in ``runs/signoff.csv`` (``--record``), and
failed only on the pending row for record, which nothing failed under
any more; the row was then removed. A second run of every check but drc
(own output folder) then gave SIGNOFF PARTIAL with 24 passed, record
among them (18 of 18 figures), and nothing failed outside the pending
rows.

* clocks: every port register now lies within 50 ps of its clock's mean
  (in top-final-2 ``in_data[254]`` and ``in_data[255]`` did not); the
  check fails on clock slew at TT, 7 of 4,111 pins over 60 ps, worst
  75.3 ps at ``mbist_status[31]_reg/CLK``.
* electrical: the fanout items pass now that the slew buffers are shared;
  796 pins at SS stay over Liberty's slew limit, worst 542.6 ps at
  ``_16826_/B``.
* drc ran on 250 of the die's 1,250 windows, as the check samples them.
  Besides 90 markers on M4 to M6 and V3 to V5 at the router's violations,
  it found 58,783 markers of ``V6.S.1-2-3`` (V6 spacing at least 45 nm)
  at the grid's via stacks from the M2 rails to the M7 straps: pdngen's
  default arrays there have eight V6 cuts 34 nm apart. The partitions' M6
  to M7 vias had been given a cut pitch of 78 nm for the same reason; the
  rails' stacks now take it too (a1d7ca2), which on the grid stage alone
  gives all 23,486 stacks seven cuts 46 nm apart. The top has not been
  rebuilt on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-2
     - top-final-3
   * - func setup (SS)
     - −75.1 ps
     - −123.2 ps
   * - func hold (FF)
     - −22.9 ps
     - −46.9 ps
   * - worst hold or removal in the test modes (FF)
     - −34.7 ps
     - −83.4 ps
   * - pins over the slew limit (SS)
     - 584
     - 796
   * - loads on the tck root
     - 94
     - 4
   * - clk port registers, farthest from the mean (SS)
     - 85.1 ps
     - within 50 ps
   * - shorts in the routing check, in lvs
     - 522, 104
     - 236, 93
   * - drc
     - not run
     - 14 rules over, 58,783 markers of them at the grid's V6 arrays

The project's checks on the final databases, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, SLVT share
     - pass: 2.4% SLVT of 312,363 cells
   * - chains
     - pass: top chains of 1,016 to 1,017 flops (0.10%), every partition
       chain's exit flop within 20 um of its pin; the planted faults fail
       it, the new one (exit flops in the south strip) among them
   * - scan shift, MBIST through the TAP
     - pass: all 36 chains flush; 16 of 16 macros done, none failed
       (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.752 mW (top) and 7.166 mW (partition); the
       drops add to 1.66% on VDD and 1.63% on VSS against 3%
   * - flat timing
     - fail: setup −123.2 ps at SS in func and mbist, hold −46.9 ps at FF,
       and misses in shift and capture; every register clock pin takes a
       clock edge in shift mode now that the clock gates' SE is held at 0
       there (5ec7455), from 1,762 without one; 38 of 48 items pass
   * - clock trees
     - fail: 15 of 38,900 clk tree pins over 320 ps of slew at SS, worst
       393.6 ps at ``clkbuf_leaf_330_clk_regs/A``; the tck tree passes
       (top-final-2: 87 tck tree pins over, worst 532.0 ps)

Not run in this session: the planted faults of the floorplan, clock, Vt,
scan shift, MBIST, MBIST power and drop checks, whose scripts did not
change; the repair stages on the extracted layout (``make top-eco``); a
global route with the second repair round of 74725e8.
