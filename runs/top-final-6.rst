top-final-6: the phase path's sums in shorter stages
====================================================

In top-final-5 every one of the worst setup paths was in the phase path:
the shared 18-bit sum of three words (−147.4 ps at SS, an 18-level chain
whose cells lay in three strips), the next frame's lane multiples of the
step (41 bits, −85.0 ps), the step itself (32 bits, −74.8 ps) and the lane
constants (32 bits, −59.7 ps).

Changes that went into this run:

* RTL (3996da0): the shared sum passes one carry-save level and is then
  added in two 17-bit halves in the next stage. The step, its lane
  multiples and the NCO word's lane multiples are formed in halves, one
  stage each, and the lane constants in halves beside the shared adders.
  The lane phase takes one more stage, so the beat counter holds beat 3
  in reset and the lane update is delayed by one more edge; ports and
  stream latency are unchanged. The top's bench (17 of 17 in sign-off,
  12 of 12 runs by hand), coverage and mutants pass on it; beat 2 or 4
  in reset, or a lane delay of 9 or 11, fails the bench.
* ECO (a35f26a): new and resized cells keep one free site on each side
  when the repair legalizes them.

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (SS unless named)
     - top-final-5
     - top-final-6
   * - top's own cells after synthesis
     - 16,008
     - 15,797
   * - placement, ideal clocks
     - −12.4 ps
     - −3.0 ps
   * - middle group inside the middle channel
     - 798 of 1,465
     - 1,240 of 1,662
   * - tree stage, setup before and after repair
     - −117.2, −35.0 ps
     - −85.9, −0.1 ps
   * - tree stage, clk port registers from the mean
     - 63.1 ps
     - 53.5 ps
   * - global route, overflow
     - 0
     - 0
   * - global route, setup before repair
     - −189.4 ps
     - −168.5 ps
   * - global route, setup at the stage's end
     - −132.6 ps
     - +0.3 ps
   * - global route, hold at the stage's end (FF)
     - +5.0 ps
     - +4.8 ps

The global route met its gate of 50 ps, so this run needed no setting
beyond the flow's own. Its worst path at the end runs from
``u_phase.shared_upper[0]`` to ``u_phase.lane_upper[7][15]``: 372 of the
phase path's 1,532 flops (the counter, base, ramp, NCO phase and the
shared sum) stand in the south strip beside the register block, and the
lanes in the middle channel, so each lane adder takes the wire up the
central column channel in the same cycle.

Detailed routing
----------------

The detailed route ran at 14 threads with a cap of ten passes and ended
clean after eight, in 131 minutes::

  top-final-6  13,185   3,356   2,461     230      63      19       3       0
  top-final-5  10,310   2,250   1,498      80       0

The sixth and seventh passes each waited on one worker of a large tile
for most of their time (about 55 and 12 minutes with one core busy). No
antenna violation, no unrouted net and no wire above M7 remained
(433,997 um of wire).

Clock balance and repair on the extracted layout
------------------------------------------------

The clock stage found five groups early of the clk mean (505.2 ps) and
delayed them with 13 buffers in two rounds, which brought the clk port
registers from 83.1 ps to 27.4 ps from the mean. Two groups stayed late:
the trunk input registers of partitions 0 and 1 behind their clock gates,
at 651 and 622 ps. The tree's own repair had put a wire buffer
(``wire7897``, BUFx24) at x = 162 um in the south strip, driving 126 um of
M4 to the delay chain of partition 0's gate at x = 36 um. The tree stage
estimates clock wires with M5's resistance; routed on M4, that net takes
243 ps and the buffer after it 102 ps at SS. The clock stage only delays
early groups, so these stay late, and their hold misses from the input
bank (−116.9 ps at FF) fell to the hold repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - before
     - after
     - cells added
   * - func, setup at SS
     - −72.0 ps
     - −36.1 ps
     - 723
   * - func, hold at SS and FF
     - −104.9, −88.0 ps
     - +5.7, +5.0 ps
     -
   * - shift, hold at SS and FF
     - −54.6, −40.7 ps
     - +5.6, +5.0 ps
     - 346
   * - capture, hold at SS and FF
     - −10.0, −20.0 ps
     - +5.6, +5.0 ps
     - 27
   * - mbist
     - met
     - met
     - 5

The repair changed 1,165 cells (top-final-5: 1,744). The worst setup paths
before it were the crossings of the phase path from the south strip to
the middle channel (``u_phase.shared_upper[5]`` to
``u_phase.lane_upper[3][15]``, −72.0 ps; the core reset to
``u_phase.nco_multiple[3]``, −61.9 ps; ``u_phase.nco_product_upper[3][1]``
to ``u_phase.nco_multiple[3][30]``, −54.8 ps).

The ECO route, capped at five passes, left 20 violations in 49 minutes::

  5,434     479     432      37      20

18 of them lie in one spot of the middle channel where the column channel
between partitions 0 and 1 meets it (x = 123 to 129 um, y = 121 to
124 um), among the configuration bus (``cfg_wdata``) and the new buffers
there. A second session took the failed database up as it stands
(``TOP_ECO_FROM_5_8_eco_route=5_8_eco_route_failed``). Its first pass left
the same 20, and its second stopped on a pin that the router found no
access point for::

  [ERROR DRT-1231] Pin u_regs.waiting\[7\]_reg/SE does not have access point

The top was therefore finished from the clean detailed
route, without the balance and the repair (``make top-final top-views
TOP_ROUTE_END_ITER=9``).

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (the flow's own timing)
     - top-final-5
     - top-final-6
   * - router violations
     - 0
     - 0
   * - func setup (SS)
     - −147.4 ps
     - −78.0 ps
   * - hold, every mode (FF)
     - −43.2 ps
     - −116.9 ps
   * - clk insertion at SS, min to max (skew)
     - 431.4 to 552.1 ps (120.7)
     - 422.1 to 651.8 ps (229.7)
   * - clk port registers, farthest from the mean (SS)
     - 51.9 ps
     - 83.1 ps
   * - clock slew at register pins, worst (SS)
     - 69.1 ps
     - 63.9 ps
   * - cells of the top's own, utilization
     - 23,212, 71.4%
     - 24,778, 71.5%

Setup improved by 69 ps and its worst paths are now the phase path's
crossings from the south strip. Hold is worse, because the two late
groups, which top-final-5 did not have, capture from the input bank.

.. image:: images/pni_top_final_6.png
   :width: 100%

Sign-off
--------

The partition's full run was made again first, since the top's bench,
which tests the partition where it stands, now holds the new
``rtl/pni_phase.sv``: SIGNOFF PASS, 28 checks passed, record 16 of 16
(20 minutes at 8 jobs). The top's full run with ``--record`` then took 53
minutes at 10 jobs and ended with SIGNOFF FAIL, 25 checks passed, rtl
failed, and slack, clocks and electrical open on their pending rows.
drc passed on its 250 windows, lvs and routing found nothing, and ir read
0.99% on VDD and 1.40% on VSS against 2.0% (top-final-5: 1.00% and
0.98%; the VSS peak is at ``clkbuf_1_0_0_clknet_region_south``, which the
tree put at y = 101 um in the central column channel).

rtl failed for the first time::

  fail registers: 321 of 4746 registers' next states differ from the RTL:
  g_part[0].cfg_apply_q, g_part[1].cfg_apply_q, ... and 316 more

Its list of points names 12 registers whose next states differ
(``u_phase.lane_carry`` of lanes 2, 4 and 6, ``apply_lanes`` and the
eight ``cfg_apply_q``) and 309 registers of the RTL with no partner
(``lane_phase`` of lanes 2, 4 and 6 among them). equiv, which proves the
final netlist equal to the synthesized one, and gatesim, which runs the
bench on the final netlist (24 of 24), both pass, so the even lanes'
phases and the lane update are right in simulation; the cause of the
mismatch against the RTL was not found in this session and stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-5
     - top-final-6
   * - func setup (SS)
     - −147.4 ps
     - −78.0 ps (107 endpoints)
   * - hold, worst mode (FF)
     - −43.2 ps
     - −116.9 ps (249 endpoints)
   * - removal in capture (SS)
     - −17.8 ps
     - −10.2 ps
   * - clk port registers, farthest from the mean (SS)
     - 51.9 ps (18 of 560 over)
     - 83.1 ps (381 of 560 over)
   * - clock pins over 60 ps of slew (TT)
     - 4 of 4,159
     - none
   * - pins over the slew limit (SS)
     - 631
     - 675
   * - rtl
     - pass
     - fail (321 of 4,746 registers)

The project's checks on the final databases, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, SLVT share
     - pass: 2.4% SLVT of 311,266 cells
   * - chains
     - pass: top chains of 1,077 to 1,078 flops (0.09%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - scan shift, MBIST through the TAP
     - pass: all 36 chains flush; 16 of 16 macros done, none failed
       (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.760 mW (top) and 7.166 mW (partition); at 1.25
       times the functional load (207.9 mW) the drops add to 1.65% on VDD
       and 2.15% on VSS against 3%
   * - clock trees
     - fail: 2 tree pins over 320 ps of slew in every mode, worst
       482.6 ps at SS at ``wire7897/A``; skew and insertion items pass;
       32 of 40 items pass
   * - flat timing
     - fail: setup −78.0 ps at SS in func and mbist, hold −80.6 ps at SS
       and −116.9 ps at FF in every mode, the same paths as sign-off's;
       38 of 48 items pass

Not run in this session: the planted faults of the project's checks,
whose scripts did not change.

Trial not kept
--------------

A second RTL step was taken through global route on its own build and
not kept. It gives the phase path a reset register of its own, sends the
shared sum to the lanes in a stage without logic, passes the NCO word
through one more register before its products, and registers the strobes
that load the lane multiples, so that the counter holds beat 5 in reset
and the lane update takes eleven edges. Its bench passed (12 of 12 runs;
beat 4 or 6, or a lane delay of 10 or 12, fails them).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (SS)
     - top-final-6
     - trial
   * - placement, ideal clocks
     - −3.0 ps
     - +25.9 ps
   * - tree stage, setup after repair
     - −0.1 ps
     - −15.2 ps
   * - global route, setup at the stage's end
     - +0.3 ps
     - −55.5 ps

The trial's worst path at global route is the join of a lane multiple's
halves (``u_phase.delta_product_upper[7][1]`` to
``u_phase.delta_multiple[7][34]``, a 25-bit carry chain), whose ends the
placement put in the south strip and the middle channel. A stage without
logic on some crossings only moves the miss to the next crossing that
still has logic.

Next
----

The phase path's registers need a fixed home: either the whole path in
the middle channel, with room made for it there, or every signal that
crosses from the south strip registered at both ends with no logic
between, which the trial did for some crossings and not for the lane
multiples. The tree's repair must not leave a long clock net on
M4 that it timed as M5: the tree stage needs the resistance of the layer
that the router will use, or the clock stage on the extracted layout must
also speed up a late group. The ECO route needs room where the column
channels meet the middle channel as well as at their feet.
