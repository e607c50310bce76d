top-final-11: the scan enable nets in the slew repair
=====================================================

Of top-final-10's 259 pins over the slew limit at SS, most were scan
enable pins: every mode holds ``scan_en`` and ``test_mode`` constant by
case analysis, so the resizer's slew repair passed over their nets. This
run takes top-final-10's first ECO route (``5_9_eco_route``, same RTL
1444570, same partition views) and redoes the second ECO round with
commit 49e8492, whose functional session lifts the case analysis on those
two ports for the slew repair alone and sets it again before the setup and
hold repairs. Every session ran at 4 threads and the routing session at 8.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - session (its own figures)
     - before
     - after
     - cells added
   * - func, slew at SS
     - 129 nets over (50 with the ports held, top-final-10)
     - 158 buffers on 125 nets, 9 resized
     -
   * - func, setup at SS
     - −72.9 ps
     - +21.6 ps
     - 163 in all (10 swaps to SLVT)
   * - shift, hold at FF
     - −14.0 ps
     - +5.0 ps
     - 5
   * - capture and mbist, hold at FF
     - −14.0 ps
     - +5.0 ps
     - 0

The routing session unrouted 2,768 nets (2,480 of them beside the 182
changed cells) and ended clean after seven passes in 35 minutes::

  7,324     728     326      45       9       9       0

After extraction and sign-off
-----------------------------

The top's full sign-off run with ``--record`` took 60 minutes at 8 jobs::

  SIGNOFF OPEN pni_top (not signed off): 27 passed; open: slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS unless named)
     - top-final-10
     - top-final-11
   * - pins over the slew limit (SS, TT, FF)
     - 259, 23, 18
     - 30, 25, 22
   * - worst slew
     - 423.6 ps at ``_18095_/A2``
     - 425.0 ps at ``_18095_/A2``
   * - func and mbist setup
     - −46.0 ps (6 of 9,500 endpoints, −106.2 ps in all)
     - −47.6 ps (7 of 9,500 endpoints, −171.1 ps in all)
   * - hold, every mode (FF; SS)
     - +1.2 ps; +14.0 ps
     - +1.6 ps; +9.6 ps
   * - clk skew, port registers from the mean
     - 93.1 ps, 28.2 ps
     - 94.1 ps, 27.2 ps
   * - cells of the top's own, utilization
     - 26,194, 71.6%
     - 26,341, 71.7%
   * - ir, VDD and VSS against 2.0%
     - 0.99%, 0.97%
     - 0.99%, 0.97%
   * - rtl, drc (250 windows), lvs, routing
     - pass
     - pass

No scan enable pin is over the limit any more. Of the 30 pins left, 16
are inputs of the register interface's read multiplexer (``_18057_`` to
``_18216_``, 320 to 425 ps) and 10 are inputs of the repair's own
buffers; the rest are ``_21476_/A2`` on the phase path,
``u_phase.delta_next[18]_reg/D`` and ``mbist_status[19]_reg/D``.

The worst setup path is top-final-10's: ``u_phase.nco_phase[12]`` in the
south strip to ``u_phase.nco_phase[31]`` in the middle channel, through
the second round's BUFx16f ``wire14995``, whose net the session read from
placement. Its routed net runs 178 um, 109 um of it on M3 down the west
side of partition 2, and extracts at 38.5 fF with 376 ps of slew at
``_21476_/A2``, where the session's estimate gave 23.2 fF and 134 ps.
Across the top's nets of 100 to 150 um with two to six pins (1,111 nets),
the extracted capacitance is 1.24 times the placement estimate at the
median and 1.54 times at the 90th percentile. The third ECO round of
commit d2d804e (run top-final-12) scales the estimate of its own nets by
1.5 and takes this run's route as its start, which replaced this run's
final database and layout picture in the build folder.

The project's checks on the final database, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - fail: setup −47.6 ps at SS in func and mbist; hold met in every mode
       and corner, +1.6 ps at FF; 46 of 48 items pass
   * - floorplan, SLVT share
     - pass: widest channel 11.88 um, 2.4% SLVT of 312,829 cells
   * - chains
     - pass: top chains of 1,077 to 1,078 flops (0.09%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - clock trees
     - pass: 40 of 40 items, worst tree pin 173.5 ps
   * - scan shift
     - pass: all 36 chains flush
   * - MBIST through the TAP
     - pass: 16 of 16 macros done, none failed (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.904 mW (top); at 1.25 times the functional
       load (208.3 mW) the drops add to 1.65% on VDD and 1.62% on VSS
       against 3%

The partition was not rebuilt; its sign-off (SIGNOFF PASS on RTL 1444570)
stands. Not run in this session: the planted faults of the project's
checks, whose scripts did not change.
