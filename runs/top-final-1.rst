top-final-1: the top past global route
======================================

Run top-route-1 stopped at global route with 100 overflows in the middle
channel. A count of the nets that lie in the channel and cross a vertical
cut through it (pins between y = 110 and 146 um) showed what filled it.
At the cut between the second and third columns, 443 nets crossed in the
congested database: 109 from the eight read data registers of the
configuration returns, 63 from the partial phases, and about 180 inside
the phase logic, whose lane stages the placer spreads along the channel
toward their partitions.

Three changes went into the next runs:

* RTL (496c7ea): the two partitions of a column face each other across
  the channel, so the first level of the phase sum now adds partitions p
  and p+4, and one register a column takes the read data of whichever of
  the two answered. Ports, latency and results are unchanged; the top's
  bench, coverage and mutants passed on it.
* Clock tree (4ae8b5c): at global route the tree's nets had come out up
  to 1.7 times their placement estimate (``clknet_0_clk_regs`` 402 um for
  235 um, ``clknet_part_root`` 354 um for 223 um), with stages of 100 to
  200 ps. The tree builder now buffers every 60 um instead of 120, and the
  partitions' H-tree has a buffer in the middle of each long branch.
* Global route (495bb8b): legalizing and rerouting the 301 hold buffers
  of the repair took hold at the fast corner from +5.0 to −14.0 ps, so
  hold is repaired again on the new routes while it misses.

Nets in the channel that cross each cut, at placement (x in um):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cut
     - x = 116.5
     - x = 172
     - x = 228
   * - top-route-1
     - 389
     - 442
     - 434
   * - top-final-1
     - 296
     - 418
     - 384

The same flow was first run on the views of part-final-4 (run top-route-2)
and then on those of part-final-5 (run top-final-1), whose LEF is the same
and whose clock insertion differs by 0.006 ps; both gave the same figures
up to global route, and top-route-2 was stopped in detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-route-1
     - top-final-1
   * - global-route overflow
     - 100
     - 0
   * - clk insertion at SS, mean and skew
     - 524.4 ps, 163.2 ps
     - 483.4 ps, 172.4 ps
   * - clk port registers, farthest from the mean (SS)
     - 55.1 ps
     - 40.9 ps
   * - setup at global route before repair (SS)
     - −256.3 ps
     - −245.0 ps
   * - hold at global route before repair (FF)
     - −105.7 ps
     - −75.6 ps
   * - setup after repair at global route (SS)
     - −
     - −39.4 ps
   * - hold after repair at global route (FF)
     - −
     - +4.9 ps

Detailed routing
----------------

Detailed routing was capped at two passes (``TOP_ROUTE_END_ITER=1``),
since the first uncapped run had reached only its second pass after 62
minutes at 8 threads. The router's own lines::

  [INFO DRT-0199]   Number of violations = 31058.
  [INFO DRT-0199]   Number of violations = 18112.
  Error: top_route.tcl, 78 routing leaves 18112 router violations,
  0 antenna violations, 0 unrouted nets () and 0 nets above M7

Every net is routed, and none above M7. Of the 18,112 violations (shorts
and spacing on M2 to M4 for the most part), 16,562 lie in the middle
channel, 14,032 of them between x = 125 and 225 um, over partition 1,
where the phase logic's lane stages stand and the channel carries the
most nets (418 at x = 172 um). The global route reported no overflow
there only because the flow gives it no track reserve (adjustment 0, set
in top-route-1 to clear the channel), so it promised tracks that the cells'
pins and vias take in detailed routing. The finish, GDS, views and the
top's sign-off were made from the failed database
(``TOP_FINISH_FROM=5_2_route_failed``), so the layout checks judge a layout
with these violations.

What follows: the channel over partition 1 must carry less or hold fewer
cells. The global route needs a track reserve again, so that it shows the
real capacity; the phase logic can be packed at the middle of the channel
so that only the 16-bit lane phases run along it; and the cell density in
the channel can be lowered. The repair stages on the extracted layout
(``make top-eco``) are scripted but were not run, since they need a clean
route.

.. image:: images/pni_top_final.png
   :width: 100%

After extraction, with the detours that the unfinished routing left:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (func mode)
     - SS
     - FF
   * - setup
     - −131.6 ps
     - +16.0 ps
   * - hold
     - −34.2 ps
     - −56.8 ps
   * - clk insertion, mean and skew
     - 526.1 ps, 211.2 ps
     - 325.6 ps, 168.6 ps
   * - clk port registers, farthest from the mean
     - 68.9 ps
     - 48.7 ps

The worst setup path runs from partition 4's ``scan_out[1]`` (a falling-edge
lockup latch) to its exit flop in the south strip, half a cycle across the
die in the functional mode; the worst hold paths enter the trunk registers
beside partition 0.

Sign-off
--------

Sign-off's run on top-final-1 took every check but drc, whose 250 windows
of the merged GDS would have taken about four and a half hours at three
jobs (18 finished in 20 minutes before it was stopped). Its verdict is
SIGNOFF PARTIAL: lock, design, size, bench, coverage, mutants, gatesim,
equiv, rtl, structure, placement, macros, grid, power, ir, corners,
parasitics, sdc, constrained, exceptions, levels and goals pass (22), and
antenna is not applicable. The top's drop is 1.00% on VDD and 0.98% on VSS
against 2.0%, and the rtl check now pairs the phase logic's registers by
their names. Open, each in ``signoff/pending``:

* crossings: the stitch put ``scan_lockup_top_1`` right after the first
  stage of a status synchronizer in the TAP, which then feeds a second
  cell;
* routing and lvs: the router's violations, with 307 shorts in the traced
  netlist (VDD to VSS among them);
* slack: the figures above, the same hold in the test modes, capture-mode
  removal of −46.7 ps on ``rst_n`` and output hold of −5.1 ps on
  ``s_axil_rdata``;
* clocks: clk port registers up to 73.7 ps from the mean against 50, and
  80.4 ps of clock slew against 60 on three pins;
* electrical: 712 pins over Liberty's slew limit at SS, the worst on the
  scan_en tree at a clock gate's SE pin (816 ps), and 32 ports with no
  buffer before their logic;
* record: no recorded row for the top yet.

The project's checks on the final databases, each also run on its
planted faults, which it caught:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, chains, SLVT share
     - pass: top chains of 1,189 to 1,190 flops (0.08%), 2.3% SLVT of
       316,281 cells
   * - scan shift, MBIST through the TAP
     - pass: all 36 chains flush; 16 of 16 macros done, none failed
   * - MBIST power, drop at load
     - pass: MBIST logic 9.994 mW (top) and 7.166 mW (partition); at 1.25
       times the functional load (212.0 mW) the drops add to 1.66% on VDD
       and 1.63% on VSS against 3%
   * - clock trees
     - fail: 4 of 39,808 clk tree pins over 320 ps of slew at SS, worst
       369.6 ps
   * - flat timing
     - fail: setup −128.2 ps at SS in func and mbist, hold −56.8 ps at FF,
       and hold misses in shift and capture; 36 of 48 items pass
