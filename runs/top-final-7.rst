top-final-7: ECO stages on top-final-6's route
==============================================

This run takes top-final-6's clean detailed route (RTL 3996da0) through
the ECO stages of commit 1534dc8 and the finish of commit 0974182. It
tried three changes on the extracted layout before a full run was spent
on them:

* a first ECO stage (``5_3_eco_tree``) that gives a clock tree cell whose
  input sees more than 200 ps of slew at SS a repeater halfway from its
  driver, outside the partitions, and routes those nets before anything
  else changes;
* SLVT views in every stage from the ECO on, held as dont-use except in
  the functional mode's setup repair, where a swap of threshold alone
  keeps the cell locked and its wires;
* no cap on the routing sessions' passes.

The late branch
---------------

top-final-6's record put the late trunk input registers of partitions 0
and 1 down to a clock net routed on M4 that the tree stage had timed with
M5's resistance. The platform's layer table gives the two layers within
5% of each other (20.3 and 19.3 mohm/um), so that was not the cause. The
tree builder moves every clock gate to the middle of its registers after
the tree stage has chosen each gate's strip by its place: 13 gates moved
10 to 114 um, and ``_25473_``, which gates 123 register-interface
registers in the middle channel, went from the south strip (164.8,
17.3 um) to the middle channel (172.1, 123.4 um) while still hanging on
the south strip's tree. That tree's branch buffer
``clkbuf_1_0_0_clknet_region_south`` then stood in the central column
channel at y = 101 um, with loads in the south strip, in the column
channel between partitions 0 and 1 and at the gate. Once routed its three
loads saw 483, 436 and 220 ps of slew at SS.

The tree stage put three repeaters on that net (its own route, 28 minutes,
143 / 2 / 2 / 0 violations)::

  clkbuf_delay_58/A slew 436.0 ps, ... repeater at 172.10 123.77
  clkbuf_delay_56/A slew 220.5 ps, ... repeater at 198.18 123.77
  wire7897/A slew 482.6 ps, ... repeater at 225.06 59.94

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - clk registers at SS, after extraction
     - top-final-6
     - after the repeaters
   * - latest group's mean
     - 651.8 ps
     - 550.5 ps
   * - skew before the clock stage
     - 229.7 ps
     - 137.6 ps
   * - skew after the clock stage
     - 173.5 ps
     - 76.3 ps
   * - port registers from the mean after the clock stage
     - 27.4 ps
     - 30.6 ps

Commit 9989981 moves the gates to their registers in the tree stage itself,
which top-final-8 is the first run to use.

Repair and routing
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (the session's own figures)
     - before
     - after
     - cells added
   * - func, setup at SS
     - −72.0 ps
     - +0.6 ps
     - 341 (105 swaps to SLVT)
   * - func, hold at SS and FF
     - −25.3, −28.2 ps
     - +7.9, +5.0 ps
     -
   * - shift, hold at SS and FF
     - −7.7, −34.1 ps
     - +5.1, +5.0 ps
     - 163
   * - capture, hold at SS and FF
     - −8.9, −13.0 ps
     - +5.1, +5.0 ps
     - 14
   * - mbist, setup at SS and hold at FF
     - +15.7, −10.0 ps
     - +15.7, +5.0 ps
     - 5

The repair changed 539 cells (top-final-6's ECO: 1,165). The ECO route,
without a cap, ended clean after eight passes in 56 minutes at 11
threads::

  5,288     375     334      43       2       1       1       0

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (the flow's own timing, SS unless named)
     - top-final-6
     - top-final-7
   * - func setup
     - −78.0 ps
     - −97.9 ps
   * - hold, every mode (FF)
     - −116.9 ps
     - −24.9 ps
   * - clk skew
     - 229.7 ps
     - 104.4 ps
   * - clk port registers from the mean
     - 83.1 ps
     - 31.7 ps
   * - cells of the top's own, utilization
     - 24,778, 71.5%
     - 25,316, 71.6%

The sessions read +0.6 ps and +5.0 ps, the extracted layout −97.9 ps and
−24.9 ps. The worst setup path runs from ``reset_pipe[2]`` in the south
strip to ``m_axis_iq_tdata[146]`` in the east strip through two BUFx2 that
the functional session's slew repair had put on the reset net
(``wire13384``, ``wire13363``; 279 ps of slew at the second). The worst
hold path ends behind ``_25473_``, whose group the clock stage had taken
for early and delayed by four buffers. In both cases the new nets had no
wires, and each session counted them by their pins alone, so the repair
judged them far too light. Commit 25de396 estimates every net from
placement before a session reads the extracted parasitics, so such nets
keep an estimate; on the same database the functional session then adds
315 cells (from 341) with 16 swaps to SLVT (from 105), and reads +0.4 ps.

Sign-off
--------

Sign-off's full run with ``--record`` ran on this database from a
checkout of commit 9989981 with the finish of 0974182 (RTL 3996da0), at 3
jobs beside top-final-8's runs. It was stopped in its drc check, to give
the cores to top-final-8's sign-off, so it gave no verdict and wrote no
record; every other check ended:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - slack
     - open: setup −97.9 ps at SS (19 endpoints), hold −28.1 ps at SS,
       −20.8 ps at TT, −24.9 ps at FF (73 to 86 endpoints)
   * - electrical
     - open: 648 pins over the slew limit at SS, worst 685.9 ps at
       ``_25473_/SE``
   * - clocks
     - pass: the port registers' item passes, so the pending row had to go
   * - rtl
     - open on its row: 321 of 4,746 registers, as in top-final-6
   * - every other check but drc
     - pass (lvs, routing, ir, bench, gatesim, mutants, coverage among
       them)

Next
----

top-final-8 rebuilds the top from synthesis on the RTL of commit 1444570
with the gate move in the tree stage and the ECO of commit 25de396.
