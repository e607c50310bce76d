top-final-4: a clock tree for each strip
========================================

In top-final-3 the clk tree had a skew of 190.3 ps at SS after extraction,
and its worst setup path had a launch clock 260 ps later than its capture
clock. The cause was in the tree's shape. The tree builder grows one H-tree
over the whole sink region, and where a branch point falls on a partition
its buffer is moved to the nearest free row. A buffer at y = 123 um in the
middle channel thus fed eight leaf buffers in the south strip through
210 um of M4 and M5, with 390 ps of slew at their inputs. Clock gates sit
on a shallow tree of their own, so the groups also came out apart (after
extraction the east strip's registers averaged 541 ps and the south
strip's 634 ps).

Changes that went into this run:

* Grid (a1d7ca2): the via stacks from the M2 rails to the M7 straps take a
  cut pitch of 78 nm, so that V6 cuts stand 46 nm apart (34 nm before,
  against 45).
* Clock tree (7c2d54b): the clk registers are split by where they stand
  (south strip, middle channel, north strip, west strip, east strip). A
  chain of buffers, one every 60 um, brings clk from the port along the
  south strip and up the central column channel to a root in each strip.
  The tree builder is given only the strip roots, the clock gates' outputs
  and the ports of ``aclk`` and ``tck``, so the chains get no tree of
  their own and each strip's tree stays in its strip. A clock gate whose
  registers stand in two strips still spans both (``_25294_`` hangs on
  the middle channel's tree and drives registers in the south strip). Each strip's registers and
  each clock gate's registers then take delay buffers where their own
  subtree begins until their mean lies within 12 ps of the latest group's.
* Global route (74725e8): after the reroute, setup is repaired again as
  well as hold while either misses. This is the first run of it.
* ECO route (e7845b3): the routing session of the repair stages takes the
  detailed route's pass cap.

Placement was not changed, and its summary matches top-final-3's line for
line.

Clock tree
----------

The stage's log gives the groups before balancing, at SS with placement
parasitics::

  region middle: 1828 clock pins, root at 229.0 127.4 um
  region south: 727 clock pins, root at 225.5 13.9 um
  region east: 257 clock pins, root at 491.7 103.2 um
  clk group middle: 1825 registers, mean 434.6 ps
  clk group south: 722 registers, mean 300.1 ps
  clk group west gate _25303_: 256 registers, mean 504.9 ps
  clk groups, round 3: 18 groups, 0 early of 504.9 ps

The latest group is the input bank, 256 registers under one clock gate
along the 245 um of the west strip. Every other group was delayed to it,
with 86 delay buffers in all.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure at the tree stage (SS, placement parasitics)
     - top-final-3
     - top-final-4
   * - clk insertion, mean
     - 575.0 ps
     - 499.5 ps
   * - clk insertion, min to max (skew)
     - 497.7 to 663.2 ps (165.5)
     - 449.4 to 555.5 ps (106.1)
   * - setup before repair
     - −162.2 ps
     - −82.1 ps
   * - hold before repair
     - −144.7 ps
     - −108.5 ps
   * - clk port registers, farthest from the mean
     - 50.4 ps
     - 56.0 ps
   * - cells added by the stage
     - 5,308
     - 4,219

The port registers came out farther from the mean. In a trial of the
stage on the same placement the latest registers of all were the input
bank's behind slew buffers, 551 to 555 ps against a mean of 499.5 ps,
since the gate's tree spans the whole west strip. Giving the slew buffers
the type of the leaf that they bypass left the latest at 555.5 ps.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-final-3
     - top-final-4
   * - overflow (20% M2, 10% M3)
     - 0
     - 0
   * - setup before repair (SS)
     - −181.0 ps
     - −151.0 ps
   * - setup after the setup repair (SS)
     - −42.2 ps
     - −21.9 ps
   * - setup at the stage's end (SS)
     - −53.8 ps
     - −18.3 ps
   * - hold at the stage's end (FF)
     - +3.7 ps
     - +5.0 ps

The stage ran two rounds after its reroute and ended within its own gate,
so no database was taken by hand this time. The worst path at its end runs
from ``u_phase.nco_multiple[1][0]`` through a 32-bit carry chain to
``u_phase.lane_constant[7][27]``, with the launch clock (under clock gate
``_25293_``) 52 ps later than the capture clock (the middle channel's own
tree).

Detailed routing
----------------

The detailed route ran at 14 threads with eight passes
(``TOP_ROUTE_END_ITER=7``), 73 minutes::

  top-final-4  15,864   5,067   3,912     752     337     187      81      62
  top-final-3  14,907   3,747   2,729     898   (four passes)

  Error: top_route.tcl, 78 routing leaves 62 router violations,
  0 antenna violations, 0 unrouted nets () and 0 nets above M7

The 62 are 48 shorts and 14 spacing violations, 44 in the middle
channel, 14 in the south strip and 4 in the north strip. 61 of them lie
on M3 against VDD or VSS, and each of these sits at the end of a rail's via stack under an M7 strap, where the
stack's ``VIA23_1_7_78_78`` and ``VIA34_1_7_78_78`` arrays leave an M3
bar 0.5 um wide and 34 nm tall across 14 M3 tracks. Since nearly all that
is left stands at these stacks, the cause is likely the grid rather than
congestion, and the grid's stacks are the next change.

.. image:: images/pni_top_final_4.png
   :width: 100%

Repair on the extracted layout
------------------------------

The repair stages on the extracted layout (``make top-eco``) ran for the
first time, from the capped route's database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - before
     - after
   * - func, setup at SS
     - −108.4 ps
     - −73.1 ps
   * - func, hold at FF
     - −51.4 ps
     - +5.0 ps
   * - shift, hold at FF
     - −32.4 ps
     - +5.0 ps
   * - capture, hold at FF
     - −18.1 ps
     - +5.0 ps
   * - mbist, hold at FF
     - −11.1 ps
     - +5.0 ps

The "after" figures count the nets of new cells by their pins alone. The
routing session that follows then routed the whole die again rather than
the 1,064 changed cells' nets: after 2.5 minutes it stood at 20% with
2,410 violations, as a fresh route does. With eight passes it would have
taken over an hour, and it was stopped. The top was finished from the
route's own database (``make top-final top-views
TOP_FINISH_FROM=5_2_route_failed TOP_ROUTE_END_ITER=7``), without the
repair.

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (the flow's own timing)
     - top-final-3
     - top-final-4
   * - func setup (SS)
     - −123.2 ps
     - −108.4 ps
   * - func hold (FF)
     - −46.9 ps
     - −51.4 ps
   * - shift and capture hold (FF)
     - −64.7 and −114.7 ps
     - −51.4 ps in both
   * - clk insertion at SS, mean and skew
     - 582.4 ps, 190.3 ps
     - 502.5 ps, 122.8 ps
   * - clk port registers, farthest from the mean (SS)
     - 46.3 ps
     - 68.1 ps
   * - clock slew at register pins, worst (SS)
     - 80.2 ps
     - 73.8 ps
   * - cells of the top's own, utilization
     - 25,875, 71.6%
     - 23,441, 71.4%

The worst setup path runs from ``cfg_rsp_valid[3]`` in the middle channel
to ``rsp_rdata[16]`` in the south strip. Its launch clock comes 92 ps after
its capture clock, and its data crosses the south row of partitions on one
wire: a ``BUFx5`` drives 57.5 fF into an ``OAI21x1``, which then takes
234.6 ps. The worst hold path runs from ``in_data[1]`` to
``g_part[0].trunk_in_data[1]`` (−54.5 ps at SS), whose capture clock comes
147 ps after its launch clock: ``in_data[1]`` is one of the input bank's
registers. The bank, the latest group at the tree stage and the one that
every other group was delayed to, came out early once routed: its 256
registers arrive at 434 to 496 ps (mean 450.9 ps) against a clk mean of
502.5 ps at SS, read from the final database with its parasitics. The
groups were balanced on placement parasitics, and the bank's tree along
the west strip routed faster than its estimate, which sets the hold misses
and the port registers' spread. The balance has to be made again on
routed parasitics, at global route or as a change to the built tree.

Sign-off
--------

Sign-off's full run on top-final-4 (46 minutes at 10 jobs, drc the
longest) ended with SIGNOFF FAIL and 23 checks passed, ir among them
(1.00% on VDD and 0.98% on VSS against 2.0%). drc found no judged marker
on the 250 of the die's 1,250 windows that it draws, where top-final-3
had 58,783 markers of ``V6.S.1-2-3`` at the grid's V6 arrays, and it
failed only on its pending row, which was then removed. record failed
because the figures changed. A run of every check but drc with
``--record`` then wrote the new figures to ``runs/signoff.csv``, and a
second such run without it gave SIGNOFF PARTIAL with 24 passed, record
among them (18 of 18 items). Open, each in ``signoff/pending`` with its
figure: routing (62 violations, 44 shorts), lvs (2 shorts), slack, clocks
and electrical.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-3
     - top-final-4
   * - func setup (SS)
     - −123.2 ps
     - −108.4 ps
   * - hold or removal, worst mode (FF)
     - −83.4 ps
     - −51.4 ps
   * - clk port registers, farthest from the mean (SS)
     - within 50 ps
     - 68.1 ps (217 of 560 over)
   * - clock pins over 60 ps of slew (TT)
     - 7 of 4,111, worst 75.3 ps
     - 27 of 4,111, worst 67.8 ps
   * - pins over the slew limit (SS)
     - 796
     - 703
   * - shorts in the routing check, in lvs
     - 236, 93
     - 44, 2
   * - drc
     - 14 rules over, 58,783 markers of them at the grid's V6 arrays
     - no judged marker

The project's checks on the final databases, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, SLVT share
     - pass: 2.4% SLVT of 309,929 cells
   * - chains
     - pass: top chains of 1,016 to 1,017 flops (0.10%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - scan shift, MBIST through the TAP
     - pass: all 36 chains flush; 16 of 16 macros done, none failed
       (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.194 mW (top) and 7.166 mW (partition); the
       drops add to 1.66% on VDD and 1.62% on VSS against 3%
   * - clock trees
     - pass, 40 of 40 items: no tree pin over 320 ps of slew at SS or FF,
       worst 222.6 ps at ``clkbuf_delay_105/A`` on the tck tree
       (top-final-3: 15 clk tree pins over, worst 393.6 ps)
   * - flat timing
     - fail: setup −108.4 ps at SS in func and mbist, hold −54.5 ps at SS
       and −51.4 ps at FF in every mode, the same paths as sign-off's;
       38 of 48 items pass

Not run in this session: the planted faults of the project's checks,
whose scripts did not change; the ECO route to its end.
