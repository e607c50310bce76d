top-final-10: two ECO rounds, early partition arcs for hold
===========================================================

top-final-9 routed clean with hold repair reading the partitions' arcs
early, but both of its ECO routes stopped on DRT-1231 at the SE pin of an
unchanged flip-flop that four new hold buffers crowd. This run takes
top-final-9's detailed route (same RTL 1444570, same partition views) and
redoes the ECO with commit 5ad6c00:

* The hold-repair derate of the partitions' early arcs (0.80), the
  functional session's setup margin of 20 ps and slew margin of 10% are
  back, as in e0cc399. Placement to detailed route is top-final-9's, made
  with those settings.
* Each routing session also takes the wires off the signal nets of every
  cell within 0.27 um of a changed cell. On this ECO that brought 2,882
  nets beside the changed cells' own, the failing pin's net among them. A
  session that still stops on DRT-1231 is run again with the named pins'
  nets unrouted; neither session needed that.
* A second round of the four repair sessions works on the first round's
  route as extracted and is routed in turn; the finish takes it.

Both routing sessions ran at 12 threads, every other stage at 8.

First round
-----------

The tree and clock stages gave top-final-9's figures: no tree repeater,
six delay buffers, clk port registers from 69.1 to 27.5 ps from the mean.
The repair sessions gave the figures of top-final-9's first ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - session (its own figures)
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
     - −15.8 ps
     - +5.0 ps
     - 19
   * - mbist, hold at FF
     - −15.8 ps
     - +5.0 ps
     - 0

The routing session unrouted 4,013 nets (2,882 of them beside the 677
changed cells) and ended clean after seven passes in 52 minutes::

  11,549     817     401      62       3       1       0

Second round
------------

Once routed and extracted, the first round's +20.2 ps read −72.9 ps, on
the register interface's read data (``req_addr[5]`` to
``rsp_rdata[22]``): two nets of 46 and 48 fF, one from the address
decode in the south strip to the read multiplexer and one back, cost 201
and 239 ps at the gates after them. Hold read +1.3 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - session (its own figures)
     - before
     - after
     - cells added
   * - func, setup at SS
     - −72.9 ps
     - +21.6 ps
     - 15 (10 swaps to SLVT)
   * - shift, hold at FF
     - −14.0 ps
     - +5.1 ps
     - 6
   * - capture and mbist, hold at FF
     - −14.0 ps
     - +5.0 ps
     - 0

Its routing session unrouted 329 nets (268 beside the 26 changed cells)
and ended clean after six passes in 35 minutes::

  2,116      78      35       7       7       0

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS unless named)
     - top-final-8
     - top-final-10
   * - func and mbist setup
     - −65.1 ps (18 endpoints)
     - −46.0 ps (6 of 9,500 endpoints, −106.2 ps in all)
   * - hold, every mode (FF)
     - +3.6 ps
     - +1.2 ps
   * - hold, every mode (SS)
     - +10.3 ps
     - +14.0 ps
   * - clk skew
     - 105.7 ps
     - 93.1 ps
   * - clk port registers from the mean
     - 35.5 ps
     - 28.2 ps
   * - cells of the top's own, utilization
     - 25,378, 71.6%
     - 26,194, 71.6%

The worst path runs from ``u_phase.nco_phase[12]`` in the south strip to
``u_phase.nco_phase[31]`` in the middle channel. Before the second round
it was not among the misses; that round's slew repair put a BUFx16f
(``wire14995``) beside the driver at x = 253 um, y = 17 um, whose net runs
to ``_21476_`` at y = 124 um across partition 2, and once routed it loads
the buffer with 38.5 fF and costs 155 ps at the gate after it::

  wire14995/Y (BUFx16f_ASAP7_75t_R)    38.5 fF   32.4   946.0
  _21476_/Y (AOI221x1_ASAP7_75t_L)               155.4  1101.5

The session had estimated that net from placement and read the path as
met. The other misses are the register interface's read data
(``req_addr[5]`` to ``rsp_rdata[19]``, −30.2 ps). The south strip's
registers are clocked about 70 ps after the middle channel's on these
paths: the strip's group carries eight delay buffers to the mean.

.. image:: images/pni_top_final_10.png
   :width: 100%

Sign-off
--------

The top's full run with ``--record`` took 41 minutes at 10 jobs::

  SIGNOFF OPEN pni_top (not signed off): 27 passed; open: slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-8
     - top-final-10
   * - func and mbist setup (SS)
     - −65.1 ps (18 of 9,500 endpoints)
     - −46.0 ps (6 of 9,500 endpoints)
   * - hold, worst mode and corner
     - +3.1 ps
     - +1.2 ps (FF)
   * - clk port registers, farthest from the mean (SS)
     - within 50 ps
     - 28.2 ps
   * - pins over the slew limit (SS, TT, FF)
     - 343, 17, 15
     - 259, 23, 18
   * - ir, VDD and VSS against 2.0%
     - 0.99%, 0.98%
     - 0.99%, 0.97%
   * - rtl, drc (250 windows), lvs, routing
     - pass
     - pass

Of the 286 pins over the slew limit on the first round's route, 250 are
scan enable pins. Their nets are held constant by case analysis in every
mode, so the resizer's slew repair passes over them, while sign-off's
check, and the flow's own report, read their slew. On that route with its
extracted wires, the functional session's slew repair found 50 nets; with
the case analysis on ``scan_en`` and ``test_mode`` lifted it found 129,
put 158 buffers on 125 of them, and left 29 pins over the limit on its own
estimate.

The project's checks on the final database, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - fail: setup −46.0 ps at SS in func and mbist; hold met in every mode
       and corner, +1.2 ps at FF (top-final-8: −19.7 ps on
       ``cfg_rsp_valid``); 46 of 48 items pass
   * - floorplan, SLVT share
     - pass: widest channel 11.88 um, 2.4% SLVT of 312,682 cells
   * - chains
     - pass: top chains of 1,077 to 1,078 flops (0.09%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - clock trees
     - pass: 40 of 40 items, worst tree pin 173.4 ps
   * - scan shift
     - pass: all 36 chains flush
   * - MBIST through the TAP
     - pass: 16 of 16 macros done, none failed (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.906 mW (top); at 1.25 times the functional
       load (208.3 mW) the drops add to 1.65% on VDD and 1.62% on VSS
       against 3%

The partition was not rebuilt; its sign-off (SIGNOFF PASS on RTL 1444570)
stands. Not run in this session: the planted faults of the project's
checks, whose scripts did not change.
