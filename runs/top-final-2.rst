top-final-2: the middle channel relieved
========================================

Run top-final-1 left 18,112 router violations after two passes, 16,562 of
them in the middle channel. Its global route showed no overflow only
because the flow gave it no track reserve. A count of the nets that lie in
the channel and cross a vertical cut through it found 135 of the 418 nets
at x = 172 um in the phase logic's per-lane buses (``lane_nco``,
``lane_nco_3``, ``lane_theta``), which the placer stretched along the
channel toward the partitions.

Changes that went into this run:

* RTL (86ee454, 2349d0a): the shared part of each lane's phase (base, ramp
  and NCO phase) is formed once, in two 16-bit halves, and each lane adds
  only its 32-bit offset and the carries. Latency and results are the same
  bit for bit; the top's bench, coverage and mutants pass. The top's own
  logic fell from 19,981 to 15,484 cells after synthesis.
* RTL (86ee454): the input valid is kept once a partition. The worst setup
  path of top-final-1 (−128.2 ps in the flat check) ended at the one clock
  gate that all eight trunk input registers shared.
* Stitch (02d1080): a chain that leaves a domain on a synchronizer's first
  stage now gets the domain's last other flop behind it (one move).
* Placement (02d1080): every data port gets a buffer (367 inputs, 300
  outputs), for sign-off's port check.
* Global route (2e48cb1): a track reserve of 20% on M2 and 10% on M3.

Nets in the channel that cross each cut, at global route (x in um):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - 116.5
     - 172
     - 228
     - 284
   * - top-final-1
     - 294
     - 418
     - 391
     - 264
   * - top-final-2
     - 180
     - 308
     - 326
     - 268

Global route
------------

Trials of the global route alone, from the tree's database at four
threads, decided the reserve:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - reserve (M2, M3, M4 to M7)
     - result
   * - 40%, 20%, 10%
     - 69 overflows, all where the middle channel meets the central
       column channel (x = 218 to 235 um)
   * - 30%, 15%, 5%
     - 4 overflows, at one gcell beside partition 1's corner
   * - 25%, 10%, 5%
     - no overflow; the stage's repair then stopped in its incremental
       reroute with ``[ERROR GRT-0229] Vertical edge usage exceeds the
       maximum allowed. (769, 19) usage=65535 limit=3400``
   * - 20%, 10%, 0
     - no overflow, and the repair and its reroute ran through

The stage with the last setting ran at four threads, as a trial beside two
others; its database was taken as the stage's result, with its stamp made
from the committed settings.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-final-1
     - top-final-2
   * - global-route overflow (reserve)
     - 0 (none)
     - 0 (20% M2, 10% M3)
   * - setup at global route before repair (SS)
     - −245.0 ps
     - −134.4 ps
   * - setup after repair at global route (SS)
     - −39.4 ps
     - −2.2 ps
   * - hold after repair at global route (FF)
     - +4.9 ps
     - +4.1 ps

Detailed routing
----------------

An uncapped detailed route at 14 threads was stopped in its eighth pass,
after 73 minutes, since it would not have ended within the session. Its
counts after each pass were 16,035, 5,788, 4,792, 2,591, 2,054, 1,775 and
1,475 (top-final-1: 31,058 and 18,112 after its two passes). The run that
was kept repeated it with six passes (``TOP_ROUTE_END_ITER=5``, 14
threads, 71 minutes)::

  [INFO DRT-0199]   Number of violations = 1775.
  Error: top_route.tcl, 78 routing leaves 1775 router violations,
  0 antenna violations, 0 unrouted nets () and 0 nets above M7

Every net is routed, none above M7. Where the 1,775 violations lie:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - place
     - top-final-1
     - top-final-2
   * - middle channel, all
     - 16,574
     - 1,754
   * - middle channel, x = 200 to 275 um
     - 6,513
     - 1,722
   * - middle channel, elsewhere
     - 10,061
     - 32
   * - rest of the die
     - 1,538
     - 21

Of the remaining violations, 1,722 (M2 761, M4 417, M3 393 in all) lie in
two patches of the middle channel, at x = 215 to 225 um and 235 to 255 um,
on either side of the central column channel and beside the corners of
partitions 1 and 2, where the global route overflowed at the higher
reserves. The placement picture (cells in black) shows why: the phase logic
forms a cross there, along the middle channel from x = 100 to 335 um and up
and down the central column channel, so the two channels' traffic and the
densest cells meet in one place.

.. image:: images/pni_top_place_2.png
   :width: 100%

The next run must thin that crossing (a lower density or a placement
blockage at the crossing, and the phase logic kept out of the central
column channel) and judge it at global route with the reserve of 25%, 10%
and 5% that the crossing does not yet allow.

The top was finished, streamed and its views written from the failed
database (``make top-final top-views TOP_FINISH_FROM=5_2_route_failed
TOP_ROUTE_END_ITER=5``). The repair stages on the extracted layout were not
run, since they need a route without violations.

After extraction (the flow's own timing, each mode in a session of its
own):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-final-1
     - top-final-2
   * - func setup (SS)
     - −131.6 ps
     - −75.1 ps
   * - func hold (FF)
     - −56.8 ps
     - −22.9 ps
   * - shift hold (FF)
     - −51.1 ps
     - −31.2 ps
   * - capture hold (FF)
     - −
     - −41.8 ps
   * - clk insertion at SS, mean and skew
     - 526.1 ps, 211.2 ps
     - 499.5 ps, 154.4 ps
   * - clk port registers, farthest from the mean (SS)
     - 68.9 ps
     - 85.1 ps
   * - cells of the top's own, utilization
     - 29,793, 72.1%
     - 23,469, 71.4%

The clk port registers farthest from the mean are ``in_data[254]`` and
``in_data[255]`` at the north end of the west strip, already 94.5 ps late
after the clock tree; every other clk port register lay within 45 ps.

.. image:: images/pni_top_final_2.png
   :width: 100%

Sign-off
--------

Sign-off's run on top-final-2 took every check but drc, which was left out
while the routing check still lists the router's violations. Its verdict
is SIGNOFF FAIL, with 21 checks passed: lock, design, size, bench,
coverage, mutants, gatesim, equiv, rtl, structure, placement, macros,
grid, power, ir (1.00% on VDD and 0.98% on VSS against 2.0%), corners,
parasitics, sdc, constrained, exceptions and goals. Two failed:

* crossings: all 15 of its items pass, so the stitch no longer leaves a
  domain on a synchronizer's first stage; the check failed only on the
  pending row that top-final-1 had left, which was then removed;
* levels: the partition's report from run part-final-5 predates the top's
  RTL change, which the check sees in the design's file list, so the
  partition's sign-off was run again on the same partition database and
  gave SIGNOFF PASS (28 passed), after which a run of crossings and levels
  alone on the top passed both.

Open, each in ``signoff/pending`` with its figure: routing (522 shorts
among the router's violations), lvs (104 shorts), slack, clocks (the two
north input registers ``in_data[254]`` and ``in_data[255]``, 85.1 ps from
the mean against 50), electrical and record. Every port now meets a
buffer, and every clock pin's slew passes. The electrical misses come from
the tree stage: it gave each tck register whose clock slew was over 60 ps a
buffer of its own fed from the leaf's input, which for the TAP was the tck
root net, so ``clkbuf_0_tck_regs`` drives 94 loads (fanout limit 32) and
its slew buffers see 532 ps. The tree stage must feed such buffers from
the leaf's own net, or give the cluster a buffer of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-1
     - top-final-2
   * - func setup (SS)
     - −131.6 ps
     - −75.1 ps
   * - func hold (FF)
     - −56.8 ps
     - −22.9 ps
   * - shift hold (FF)
     - −51.1 ps (flat check)
     - −27.7 ps
   * - pins over the slew limit (SS)
     - 712
     - 584
   * - ports without a buffer
     - 32
     - 0
   * - shorts in the routing check, in lvs
     - 4,866, 307
     - 522, 104

The worst setup path is still a partition's ``scan_out`` (its falling-edge
lockup latch) to the exit flop in the south strip, half a cycle across the
die in the functional mode. The worst hold paths run from the input
registers in the west strip to the trunk registers beside partition 0.
Both are for the repair stages on the extracted layout, once the route is
clean.

The project's checks on the final databases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, SLVT share
     - pass: 2.4% SLVT of 309,957 cells
   * - chains
     - pass after the check learned to follow a hold buffer between a TAP
       flop's scan multiplexer and its flop (``hold8736`` behind
       ``u_tap.state[4]_reg_scan_mux``): top chains of 1,016 to 1,017
       flops (0.10%); its planted faults still fail it
   * - scan shift, MBIST through the TAP
     - pass, after the same fix in the shift simulation's tracer: all 36
       chains flush; 16 of 16 macros done, none failed (status
       0x55555555); the planted chain faults are still reported
   * - MBIST power, drop at load
     - pass: MBIST logic 8.210 mW (top) and 7.166 mW (partition); at 1.25
       times the functional load (260.8 mW) the drops add to 1.66% on VDD
       and 1.62% on VSS against 3%
   * - clock trees
     - fail: 87 of 428 tck tree pins over 320 ps of slew at SS, worst
       532.0 ps, behind the overloaded tck root
   * - flat timing
     - fail: setup −49.9 ps at SS in func and mbist, hold −22.9 ps at FF,
       misses in shift and capture, and in shift 1,762 register clock pins
       without a clock edge; 36 of 48 items pass
