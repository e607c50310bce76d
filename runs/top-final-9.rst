top-final-9: hold repair on early partition arcs, stopped at the ECO route
==========================================================================

top-final-8 left three misses: setup −65.1 ps at SS on the phase path's
crossings from the south strip to the middle channel, 343 pins over the
slew limit at SS after the ECO route, and a hold miss of 19.7 ps at FF in
flat timing on the partitions' outputs, which the partition's timing view
reads as met. This run rebuilds the top from placement with commit
e0cc399 on the same RTL (1444570) and the same partition views:

* Every stage that repairs hold derates the partitions' arcs to 0.80 for
  early paths in place of the constraints' 0.95. The view gives each
  output one arc, taken at its late delay: at FF the view's arc for
  ``cfg_rsp_valid`` reads 171.5 ps before derating, and its value reached
  the top register 25.7 ps later through the view than in flat timing.
  Sign-off and the final reports keep the constraints as written.
* The ECO's functional session repairs setup to a margin of 20 ps, since
  its new nets are timed from placement until they are routed, and slew
  with a margin of 10%.
* The tree stage takes its last partition delay buffer out again when it
  leaves the partitions further from the top's mean than they were. On
  this placement one buffer took them from 12.2 ps early to 13.4 ps late,
  and the stage stopped.

The placement came out as top-final-8's, since its script and inputs are
the same.
Both of this run's ECO routes stopped on DRT-1231, so the run has no
final database, and commit 918efab takes the derate and the ECO's margins
out again; top-final-8 stays the top's final database.

Placement to detailed route
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (SS unless named)
     - top-final-8
     - top-final-9
   * - placement, ideal clocks
     - +2.2 ps
     - +2.2 ps
   * - tree stage, setup after repair, hold (FF)
     - −3.9, +4.7 ps
     - −3.9, +4.7 ps
   * - tree stage, cells added
     - 3,598
     - 4,530
   * - global route, overflow
     - 0
     - 0
   * - global route, setup before repair and at the end
     - −136.3, +0.6 ps
     - −117.9, +2.5 ps
   * - global route, hold at the end (FF)
     - +5.0 ps
     - +4.8 ps
   * - detailed route at 14 threads
     - 54 minutes, eight passes
     - 62 minutes, eight passes
   * - wire
     - 403,215 um
     - 403,362 um

The tree stage's hold repair added 932 more cells than in top-final-8,
on the paths out of the partitions. The detailed route ended clean::

  top-final-9   8,152   1,954   1,172     152      23       9       9       0
  top-final-8  10,779   2,274   1,515     142      11       8       8       0

ECO stages
----------

Both ECOs started from this route, and their first two stages gave the
same figures.

No tree cell's input saw more than 200 ps of slew at SS, so the tree stage
added no repeater. The clock stage added six delay buffers in two rounds
and took the clk port registers from 69.1 to 27.5 ps from the mean (skew
130.5 to 102.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (the session's own figures)
     - before
     - after
     - cells added
   * - func, setup at SS
     - −96.7 ps
     - +20.2 ps
     - 552 (49 swaps to SLVT)
   * - func, hold at SS and FF
     - −47.2, −69.9 ps
     - +5.1, +5.0 ps
     -
   * - shift, hold at FF
     - −27.0 ps
     - +5.0 ps
     - 96
   * - capture, hold at FF
     - −28.4 ps
     - +5.0 ps
     - 10
   * - mbist, setup at SS and hold at FF
     - +5.8, −13.2 ps
     - +5.8, +5.0 ps
     - 0

These are the first ECO's figures. The second, without the setup margin,
took func setup from −96.7 to +0.5 ps with 553 cells (19 swaps to SLVT),
and shift and capture hold to +5.1 and +5.0 ps at FF with 88 and 19
cells. Before either repair the worst setup paths were the register
interface's read data (``req_addr[5]`` to ``rsp_rdata[28]``, −96.7 ps),
the NCO word's lane multiples (−68.7 ps, nine hold buffers on the path)
and the core reset into the phase path (−57.5 ps). Hold at FF read
−69.9 ps (top-final-8: −48.0 ps).

The first ECO on this route repaired setup to a margin of 20 ps, the
setting that commit e0cc399 added, since in top-final-7 and top-final-8 the
sessions' own setup (+0.6 and +0.4 ps) came out 98 and 66 ps worse once
the new nets were routed. Its routing session stopped in its third pass
(5,611 and 312 violations after the first two)::

  [ERROR DRT-1231] Pin u_phase.delta_product_lower\[1\]\[11\]_reg/SE does not have access point

The flip-flop was not changed by the ECO. Four hold buffers that the
functional session added (``hold14500``, ``hold14509``, ``hold14531`` and
``hold14611``) stand against it in the rows above and below, in the
cluster of phase flip-flops in the south strip at x = 247 um, on the
paths from ``delta_product_lower`` to ``delta_multiple``. The margin was
taken out again, and the ECO was run a second time from the same route.
Its functional session added 553 cells where the first had added 552, the
same four buffers stood in the same places, and its routing session
stopped on the same pin in its second pass, after 5,110 violations in the
first. Pin access run alone on the ECO's database gives that pin one access
point and leaves none of the 78,613 cell pins without one, so the router
loses the access point during its search and repair passes.

Hold buffers on the phase path's setup paths
--------------------------------------------

The worst phase paths before the ECO carry long chains of hold buffers: in
top-final-8, ``u_phase.nco_product_upper[1][0]`` to
``u_phase.nco_multiple[7][31]`` held eleven (about 300 ps at SS) and read
−99.6 ps; in this run the same path holds nine and reads −68.7 ps. The
cause is in the clock tree. The middle channel's region net runs 138 um
from its root buffer (``clkbuf_region_middle``) to the root of its clock
gates' tree, so the gated groups there are reached through a stage that is
mostly wire (113.8 ps at SS, 88.3 ps at FF), while the phase registers
beside them are reached through delay buffers. Balanced at SS, the two
part at FF: in top-final-8's final database the launch of
``nco_product_upper[1][0]`` comes 58 ps after the capture clock at SS,
and ``nco_product_upper[7][15]`` comes 78 ps before it at FF::

  SS  nco_product_upper[1][0]_reg/CLK   536.4   nco_multiple[7][31]_reg/CLK  478.5
  FF  nco_product_upper[7][15]_reg/CLK  286.2   nco_multiple[7][31]_reg/CLK  363.9

Hold repair at FF then fills the path that setup at SS needs.

Trials not kept
---------------

Three trials were made beside the run. The first ran in this run's build
at 8 threads; the other two ran on a separate build at 2 or 3 threads, so
their figures are close to, not the same as, an 8-thread run's.

**Phase path held in the middle channel.** Every flip-flop of the phase
path got a fixed home in the 20 rows of the middle channel between the
partitions' pin registers, held through global placement, with the
crossing with the central column channel kept clear. top-place-1 and
top-final-5 had tried the same with the logic fenced in or with part of
the registers held, and missed at placement. Homes taken from the data
flow alone (the first adder level at its column's partial phase pins, the
second between its two columns, each lane's registers at its partition's
lane phase pins, the shared sums beside the crossing) gave −114.0 ps at
placement: the frame value's 32-bit adder stood between operands 220 um
apart, with two long wires inside its carry chain::

  place8241/Y (BUFx6f)    42.4  116.3
  _15295_/Y (AO21x1)     137.2  253.5
  place6499/Y (BUFx6f)    34.4  473.1
  _15340_/Y (OA211x2)    178.1  651.1

Taking each flip-flop's position along the channel from a first placement
instead (its resizing undone) kept the adders' operands together: 979 of
the 1,660 flip-flops stood in the channel after it, 681 were brought in,
none more than 46.4 um along. Placement gave +4.3 ps (top-final-8: +2.2)
and the tree stage −2.0 ps (−3.9), but global routing left 15,983
overflows after 15 extra iterations (M2 10,539, M4 3,163, M3 1,355, M6
751, M5 175), with 572,782 um of wire against 436,810 um::

  [WARNING GRT-0115] Global routing finished with congestion.

The 504 nets of the congestion report run along the middle channel, found
no horizontal track there and were sent over the partitions, where the
top has only M7, which is vertical; the worst, ``net12863``, runs 200 um
from ``place12864`` at x = 132 um to ``u_phase.level_2[0][31]`` at
x = 332 um. With a third of the phase logic in the south strip, as the
placer leaves it, the strip's horizontal tracks carry part of that load.
The 12 um channel cannot hold the whole phase path beside the broadcast
and the register buses, so the crossings stay.

**Register interface held in the south strip.** Before the ECO the worst
path ran from ``req_addr[5]`` to ``rsp_rdata[28]`` (−96.7 ps), since the
placer had put ``nco_shadow`` and ``u_regs.answer_rdata`` in the middle
channel and the read multiplexer crossed to it and back in one cycle.
With every register-interface flip-flop held in the south strip at the x
of a first placement (118 of 635 brought in), placement gave +5.1 ps and
the global route −94.7 ps before repair (this run: −117.9) and +0.6 ps
after, with no overflow. More of the phase path then stood in the south
strip (571 of 1,662 flip-flops in the middle channel, against 988), so
the crossings grew; the trial was not taken past global route.

**Repeaters on every long clock wire.** ``repair_clock_nets
-max_wire_length 60`` after the tree builder raised the clk mean from
506.2 to 603.6 ps and its skew from 106.6 to 230.9 ps at SS, and put the
clk port registers 91.9 ps from the mean (37.4 ps without it).

Not run
-------

With no final database, neither sign-off nor the project's checks were run
on this run, so the derate's effect on flat timing across both levels is
not measured. The partition was not rebuilt; its views are part-final-5's.

Next
----

The ECO's legalization must keep the pins of the cells beside its new
buffers reachable, or the routing session must move a new buffer that
takes a pin's last access point; with that, the derate can be tried again
and measured by flat timing. The middle channel's region net needs
repeaters from its root to the roots of its trees, so that a group
balanced at SS stays balanced at FF and hold repair stops filling the
phase path's setup paths; repeaters on every long clock wire are too
many. The register interface's read multiplexer needs its sources on one
side of the crossing.
