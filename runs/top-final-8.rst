top-final-8: the RTL that sign-off's rtl check can match, rebuilt
=================================================================

Sign-off's rtl check failed on top-final-6 with 321 of 4,746 registers.
The cause was ``u_phase.apply_late``, added in commit 3996da0, which
copied ``apply_pipe[0]``: synthesis merged the two, the check took the
apply pipe for a recoded group, and once that group clashed it dropped
its search for copies of paired registers, so every register that
synthesis had merged into another lane's (the even lanes' multiples and
phases among them) was left without a partner. Commit 1444570 loads the
NCO word's lane multiples on ``apply_pipe[0]`` and removes the copy. On
the synthesized netlist and on scan-swapped copies of it the check then
proved every register but two undecided ones.

Changes that went into this run, from synthesis on:

* RTL (1444570): the copy of the lane update pipe's first stage removed.
* Tree stage (9989981): every clock gate is moved to the middle of its
  registers before the strips' sinks are chosen (19 gates, one changes
  strip).
* ECO (1534dc8, 25de396, 0974182): the tree stage of top-final-7, SLVT for
  the functional setup repair, no cap on the routing sessions, and every
  net without extracted wires estimated from placement in the repair
  sessions.

Placement to detailed route
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (SS unless named)
     - top-final-6
     - top-final-8
   * - placement, ideal clocks
     - −3.0 ps
     - +2.2 ps
   * - tree stage, setup after repair
     - −0.1 ps
     - −3.9 ps
   * - tree stage, clk port registers from the mean
     - 53.5 ps
     - 37.4 ps
   * - global route, overflow
     - 0
     - 0
   * - global route, setup before repair and at the end
     - −168.5, +0.3 ps
     - −136.3, +0.6 ps
   * - global route, hold at the end (FF)
     - +4.8 ps
     - +5.0 ps
   * - detailed route at 14 threads
     - 131 minutes, eight passes
     - 54 minutes, eight passes
   * - wire
     - 433,997 um
     - 403,215 um

Every stage ran at 8 threads except the detailed route (14) and the ECO's
routing sessions (12), each from the command that make prints for it. The
detailed route ended clean::

  top-final-8  10,779   2,274   1,515     142      11       8       8       0
  top-final-6  13,185   3,356   2,461     230      63      19       3       0

ECO stages
----------

With the gates where the tree builder leaves them, no tree cell's input
saw more than 200 ps of slew at SS once routed, so the tree stage added no
repeater. The clock stage delayed the early groups with seven buffers in
two rounds and took the clk port registers from 70.8 to 34.5 ps from the
mean (skew 131.0 to 106.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (the session's own figures)
     - before
     - after
     - cells added
   * - func, setup at SS
     - −99.6 ps
     - +0.4 ps
     - 336 (24 swaps to SLVT)
   * - func, hold at SS and FF
     - −12.9, −48.0 ps
     - +6.7, +5.0 ps
     -
   * - shift, hold at SS and FF
     - −4.0, −39.0 ps
     - +5.3, +5.0 ps
     - 96
   * - capture, hold at SS and FF
     - −4.0, −28.4 ps
     - +5.3, +5.0 ps
     - 10
   * - mbist, setup at SS and hold at FF
     - +5.8, −13.2 ps
     - +5.8, +5.0 ps
     - 0

The worst setup paths before the repair were the NCO word's lane
multiples (``u_phase.nco_product_upper[1][0]`` to
``u_phase.nco_multiple[7][31]``, −99.6 ps), the register interface's read
data (−89.8 ps) and the base phase (−63.5 ps). The repair changed 466
cells, and the ECO route ended clean after seven passes in 37 minutes at
12 threads::

  3,574     153     110       5       3       3       0

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (the flow's own timing, SS unless named)
     - top-final-6
     - top-final-7
     - top-final-8
   * - func setup
     - −78.0 ps
     - −97.9 ps
     - −65.1 ps
   * - hold, every mode (FF)
     - −116.9 ps
     - −24.9 ps
     - +3.6 ps
   * - hold, every mode (SS)
     - −80.6 ps
     - −28.1 ps
     - +10.3 ps
   * - clk skew
     - 229.7 ps
     - 104.4 ps
     - 105.7 ps
   * - clk port registers from the mean
     - 83.1 ps
     - 31.7 ps
     - 35.5 ps
   * - cells of the top's own, utilization
     - 24,778, 71.5%
     - 25,316, 71.6%
     - 25,378, 71.6%

The worst setup path runs from ``u_phase.delta_step[3]`` in the south
strip to ``u_phase.ramp[39]`` in the middle channel (−65.1 ps). The
functional session had put a BUFx16f (``wire13628``) beside the driver at
x = 271 um, y = 18 um, with loads at x = 289 to 303 um, y = 124 um; the
session estimated that net from placement and read it as met, and the
router took it round partition 2, where it loads the buffer with 54.6 fF
and costs 241 ps at the gate after it. The next worst are the ramp's other
high bits (−47.5 ps), the register interface's read data in the south
strip (``req_addr[5]`` to ``rsp_rdata[30]``, −39.2 ps) and the NCO word's
lane multiples (−30.5 ps). The ramp and the lane multiples are crossings
of the phase path from the south strip to the middle channel with logic
on them.

.. image:: images/pni_top_final_8.png
   :width: 100%

Sign-off
--------

The partition's full run was made again first, since the top's bench,
which tests the partition where it stands, holds ``rtl/pni_phase.sv``:
SIGNOFF PASS, 28 checks passed, record 16 of 16 (44 minutes at 3 jobs).

The top's full run with ``--record`` took 56 minutes at 10 jobs::

  SIGNOFF FAIL pni_top (not signed off): 25 passed; failed: rtl, clocks;
  open: slack, electrical

rtl and clocks failed only on their pending rows, which held nothing any
more (``nothing fails under the pending row ...: remove the row``): rtl
proved 15,733 of its 15,735 compare points and ran the other two
(``u_axil.a_req_addr[0]`` and ``[1]``) over 20,000 random cycles, and
every clk port register lies within 50 ps of the mean. The rows were
removed, and a second full run (45 minutes at 12 jobs) gave::

  SIGNOFF OPEN pni_top (not signed off): 28 passed; open: slack, electrical

with record 19 of 19 against the figures that the first run wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-6
     - top-final-8
   * - func setup (SS)
     - −78.0 ps (107 endpoints)
     - −65.1 ps (18 of 9,500 endpoints)
   * - hold, worst mode and corner
     - −116.9 ps (FF)
     - +3.1 ps
   * - removal in capture (SS)
     - −10.2 ps
     - met
   * - clk port registers, farthest from the mean (SS)
     - 83.1 ps (381 of 560 over)
     - within 50 ps
   * - pins over the slew limit (SS)
     - 675
     - 343, worst 446.6 ps at ``_18085_/A2``
   * - rtl
     - fail (321 of 4,746 registers)
     - pass
   * - ir, VDD and VSS against 2.0%
     - 0.99%, 1.40%
     - 0.99%, 0.98%
   * - drc (250 windows), lvs, routing
     - pass
     - pass

The slew misses lie on long nets from the south strip into the middle
channel and on the scan enable's branches to the phase path's flops. The
functional session's slew repair read them as within the limit, on its
estimates, before the ECO route took them again.

The project's checks on the final databases, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, SLVT share
     - pass: 2.4% SLVT of 311,866 cells (27 in the top's own)
   * - chains
     - pass: top chains of 1,077 to 1,078 flops (0.09%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - clock trees
     - pass: 40 of 40 items, no tree pin over 320 ps (worst 195.9 ps at
       ``clkbuf_0_clknet_region_middle/A``)
   * - scan shift
     - pass: all 36 chains flush
   * - flat timing
     - fail: setup −65.1 ps at SS in func and mbist; hold −19.7 ps at FF in
       every mode, from ``g_part[0].u_part/cfg_rsp_valid_reg`` to
       ``cfg_rsp_valid[0]_reg``, which the top's own timing and sign-off
       read as met on the partition's timing view (its clock-to-output arc
       for ``cfg_rsp_valid`` at FF is 163.5 ps, where the flat path takes
       150.6 ps); 42 of 48 items pass
   * - MBIST through the TAP
     - pass: 16 of 16 macros done, none failed (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.905 mW (top) and 7.166 mW (partition); at 1.25
       times the functional load (208.1 mW) the drops add to 1.65% on VDD
       and 1.62% on VSS against 3%

Not run in this session: the planted faults of the project's checks,
whose scripts did not change.

Trial not kept
--------------

The same ECO was started a second time from this run's clock stage with
every net estimated from its global route rather than from placement. The
functional session read +0.9 ps with 336 cells added, and the shift
session then stopped in its own incremental global route::

  [ERROR GRT-0116] Global routing finished with congestion.

It was not taken further.

Next
----

The phase path's registers need a fixed home, so that no crossing from
the south strip to the middle channel carries logic; the worst setup
misses are such crossings. The ECO's repair sessions need estimates that
see a new net's detour round a partition, which a placement estimate
misses; estimates from global routes stopped the shift session on
GRT-0116 and need that error's cause first. The paths out of the
partitions need hold margin for the 13 to 20 ps by which the partition's
timing view reads them later than flat timing does.
