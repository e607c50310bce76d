Kestrel-PNI runs
================

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in the functional mode, with 5% OCV and 30 ps of setup
uncertainty; before the clock tree the clocks are ideal. Utilization is
cells, taps and macros over the core. A dash means that the stage was not
reached.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 12 8 9 7 8 6 20

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - part-place-1
     - pni_part
     - 9bf6790 (RTL)
     - placement
     - −86.2
     - −1133.8
     - −6.2
     - −
     - −
     - 35,540 cells, 50.7% (two engines)
   * - part-place-2
     - pni_part
     - a9fbc1e (RTL), 5f38ff6 (flow)
     - placement
     - −4.5
     - −33.6
     - −6.6
     - −
     - −
     - 33,385 cells, 48.2%

   * - ci-1
     - pni_part
     - be43218
     - placement
     - −4.5
     - −33.6
     - −6.6
     - −
     - −
     - 33,385 cells, 48.2%
   * - top-place-1
     - pni_top
     - 073a3e4
     - placement
     - −9.6
     - −13.0
     - −10.2
     - −
     - −
     - 494.64 x 247.32 um die, 22,581 own cells, 10.7% of the top's own area

   * - part-final-1
     - pni_part
     - 8a0cbe2 (RTL), back-end flow next commit
     - GDS
     - +12.5 (SS, extracted)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 35,467 cells, 50.8%

   * - part-final-2
     - pni_part
     - 0a70be4
     - global route
     - −88.0
     - −613.9
     - +20.3
     - 0
     - −
     - placement as part-final-3
   * - part-final-3
     - pni_part
     - f6dc838 (flow), GDS after 88c0c0a
     - GDS, sign-off
     - +12.6 (SS, extracted)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 35,809 cells, 50.5%, 922 SLVT
   * - part-final-4
     - pni_part
     - b2b5797
     - GDS, sign-off
     - +14.0 (SS, sign-off)
     - 0
     - +11.3 (FF, sign-off)
     - 0
     - 0
     - 35,811 cells, 50.5%, 922 SLVT
   * - part-final-5
     - pni_part
     - ee9c94a
     - GDS, sign-off
     - +14.0 (SS, sign-off)
     - 0
     - +11.3 (FF, sign-off)
     - 0
     - 0
     - 35,811 cells, 50.5%, 922 SLVT
   * - part-final-6
     - pni_part
     - bda495b
     - GDS, sign-off
     - +8.6 (SS, sign-off; global route −9.1)
     - 0
     - +12.8 (FF, sign-off)
     - 0
     - 0
     - 35,783 cells, 50.8%, 781 SLVT
   * - part-final-7
     - pni_part
     - 0102103
     - GDS, sign-off, release bars
     - +8.6 (SS, sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 0
     - 0
     - 35,783 cells, 50.8%
   * - part-final-8
     - pni_part
     - e27b42d
     - GDS, sign-off
     - +8.6 (SS, sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 0
     - 0
     - 35,783 cells, 50.8%
   * - part-final-9
     - pni_part
     - bb8c374
     - GDS, sign-off
     - +8.6 (SS, sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 0
     - 0
     - 35,783 cells, 50.8%
   * - top-route-1
     - pni_top
     - 634da69, on part-final-3's views
     - global route
     - −256.3 (not repaired)
     - −29,388
     - −105.7 (FF)
     - 100
     - −
     - 27,633 own cells
   * - top-route-2
     - pni_top
     - 495bb8b, on part-final-4's views
     - detailed route (stopped)
     - −39.4 (global route)
     - −421.5
     - +4.9 (FF)
     - 0
     - −
     - as top-final-1
   * - top-final-1
     - pni_top
     - 6b2e29e, on part-final-5's views
     - GDS, two routing passes
     - −131.6 (SS, extracted)
     - −8,706.9
     - −56.8 (FF)
     - 0
     - 18,112
     - 29,793 own cells, 72.1%
   * - top-final-2
     - pni_top
     - 2e48cb1, on part-final-5's views
     - GDS, six routing passes
     - −75.1 (SS, extracted)
     - −1,830.1
     - −22.9 (FF)
     - 0
     - 1,775
     - 23,469 own cells, 71.4%
   * - top-final-3
     - pni_top
     - 903223c, 74725e8, on part-final-5's views
     - GDS, four routing passes
     - −123.2 (SS, extracted)
     - −8,502.2
     - −46.9 (FF)
     - 0
     - 898
     - 25,875 own cells, 71.6%
   * - top-final-4
     - pni_top
     - a1d7ca2, 7c2d54b, 74725e8, on part-final-5's views
     - GDS, eight routing passes
     - −108.4 (SS, extracted)
     - −3,911.2
     - −51.4 (FF)
     - 0
     - 62
     - 23,441 own cells, 71.4%
   * - top-final-5
     - pni_top
     - ccf5c3c (RTL), 455abb1, cbd83aa, 18ba7e8, 8079e54, on part-final-5's views
     - GDS, clean after five routing passes
     - −147.4 (SS, extracted)
     - −2,747.5
     - −43.2 (FF)
     - 0
     - 0
     - 23,212 own cells, 71.4%
   * - top-final-6
     - pni_top
     - 3996da0 (RTL), a35f26a, on part-final-5's views
     - GDS, clean after eight routing passes
     - −78.0 (SS, extracted)
     - −2,035.6
     - −116.9 (FF)
     - 0
     - 0
     - 24,778 own cells, 71.5%
   * - top-final-7
     - pni_top
     - 3996da0 (RTL), 0974182, from top-final-6's route
     - GDS, ECO route clean after eight passes
     - −97.9 (SS, extracted)
     - −232.4
     - −28.1 (SS)
     - 0
     - 0
     - 25,316 own cells, 71.6%
   * - top-final-8
     - pni_top
     - 1444570 (RTL), 0974182, on part-final-5's views
     - GDS, ECO route clean after seven passes
     - −65.1 (SS, extracted)
     - −287.9
     - +3.6 (FF)
     - 0
     - 0
     - 25,378 own cells, 71.6%
   * - top-final-9
     - pni_top
     - e0cc399, on part-final-5's views
     - detailed route clean; both ECO routes stopped on DRT-1231
     - −96.7 (SS, extracted, before the ECO)
     - not reported
     - −69.9 (FF, extracted, before the ECO)
     - 0
     - 0 (detailed route)
     - 25,500 own cells at the detailed route
   * - top-final-10
     - pni_top
     - 5ad6c00, on top-final-9's detailed route
     - GDS, both ECO routes clean
     - −46.0 (SS, extracted)
     - −106.2
     - +1.2 (FF)
     - 0
     - 0
     - 26,194 own cells, 71.6%
   * - top-final-11
     - pni_top
     - 49e8492, on top-final-10's first ECO route
     - GDS, second ECO route clean
     - −47.6 (SS, extracted)
     - −171.1
     - +1.6 (FF)
     - 0
     - 0
     - 26,341 own cells, 71.7%
   * - top-final-12
     - pni_top
     - d2d804e, on top-final-11's second ECO route
     - GDS, third ECO route clean
     - +14.8 (SS, extracted)
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 26,387 own cells, 71.7%
   * - top-final-13
     - pni_top
     - 122c9bf, on part-final-5's views
     - first ECO round's repair sessions
     - +1.9 (SS, extracted; global route +21.4)
     - 0
     - −12.7 (FF, extracted, before repair)
     - 0
     - 0 (detailed route)
     - −
   * - top-final-14
     - pni_top
     - 0102103, on part-final-6's views (committed)
     - detailed route, stopped on 1 violation
     - +18.5 (SS, global route)
     - 0
     - +4.2 (FF, global route)
     - 0
     - 1
     - −
   * - top-final-15
     - pni_top
     - e27b42d, on part-final-6's views (committed)
     - detailed route and two retries, stopped on 3 violations
     - +18.5 (SS, global route)
     - 0
     - +4.2 (FF, global route)
     - 0
     - 3
     - −
   * - top-final-16
     - pni_top
     - bb8c374, on part-final-6's views (committed)
     - first ECO round routed clean; second round's route unfinished
     - +25.8 (SS, extracted after the first round)
     - −
     - −19.6 (FF, shift, extracted after the first round)
     - 0
     - 0
     - 23,877 own cells, 71.5% before the ECO
   * - part-final-10
     - pni_part
     - 81fc752; sign-off again with 3b893cf
     - GDS, sign-off
     - +8.6 (SS, sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 0
     - 0
     - 35,783 cells, 50.8%
   * - top-final-17
     - pni_top
     - 81fc752, on part-final-6's views (committed)
     - second ECO round's route stopped on 1 short
     - +25.8 (SS, extracted after the first round)
     - −
     - −19.6 (FF, shift, extracted after the first round)
     - 0
     - 1
     - 23,877 own cells, 71.5% before the ECO
   * - top-final-18
     - pni_top
     - 3b893cf, in top-final-17's build directory
     - GDS, sign-off (SIGNOFF FAIL: slack, electrical)
     - +26.0 (SS, sign-off)
     - 0
     - −2.4 (FF, sign-off)
     - 0
     - 0
     - 24,175 own cells, 71.6%
   * - top-final-19
     - pni_top
     - 644855e, in a copy of top-final-18's build directory
     - GDS, sign-off (SIGNOFF PASS)
     - +24.5 (SS, sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,181 own cells, 71.6%
   * - part-final-11
     - pni_part
     - 63942b2, from an empty build directory
     - GDS, sign-off (SIGNOFF PASS)
     - +8.6 (SS, sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - 0
     - 0
     - 35,783 cells, 50.8%
   * - top-final-20
     - pni_top
     - 63942b2, from an empty build directory
     - GDS, sign-off (SIGNOFF PASS)
     - +24.5 (SS, sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0
     - 24,181 own cells, 71.6%

part-final-1 took the partition from placement to GDS and views in 55
minutes at 8 threads: four chains of 695 to 696 flops, flop skew 21 ps,
clock slew 15.8 ps at TT, no global-route overflow, no detailed-route
violation after five passes. Sign-off's layout and timing groups passed
on it; its full run failed structure (the four lockup latches need an
allow entry, test_mode is unread), ir (VDD 1.218%, VSS 1.108% against
0.4%, peaks at the macros), rtl (registers merged by synthesis) and
record.

part-final-3 passed every check of sign-off's full run but ir (VDD 0.506%,
VSS 0.469% against 0.4%, still at the two-port macro) and record, which
needs a recorded run. Its four chains hold 687 to 688 flops, since the RTL
lost 32 dead lane-register flops. Detailed routing took 50 minutes at 8
threads with the denser straps.

part-final-4 adds each macro's own M5 straps (1.08 um) and is otherwise
part-final-3: the same placement and clock tree, with detailed routing
clean after six passes (50 minutes). Its sign-off figures are in the
record of part-final-2 and in ``signoff/pending``.

part-final-5 lets the core's straps run up to the macro edges (the macro
grid had the placement halo of 2.16 um) and is otherwise part-final-4:
placement, tree and slack came out the same, and the views differ by
0.006 ps of clock insertion. The drop fell to 0.33% on VDD (2.28 mV) and
0.32% on VSS (2.24 mV), from 0.361% and 0.406%, and every check of
sign-off's full run passes.

top-route-1 took the top on part-final-3's views from a new floorplan to
global route, where it stopped on 100 overflows in the middle channel;
its record is ``top-route-1.rst``.

top-route-2 and top-final-1 carry the top's changes after top-route-1
(column merge in the RTL, shorter clock-tree segments, a second hold
repair at global route) and clear the middle channel's overflow. Both gave
the same figures to global route. top-final-1 was routed in two passes,
which left 18,112 violations, nine in ten of them in the middle channel
over partition 1, and was finished, streamed and signed off from that
database; its record is ``top-final-1.rst``.

top-final-2 takes the per-lane buses out of the phase logic (RTL 86ee454
and 2349d0a), gives the global route a track reserve again (20% on M2, 10%
on M3), buffers every port and keeps the stitch off synchronizer first
stages. Its global route was taken from a trial at four threads. Detailed
routing was capped at six passes (71 minutes at 14 threads) and left 1,775
violations, 1,722 of them where the middle channel meets the central
column channel; its record is ``top-final-2.rst``.

top-final-3 thins the channel crossing with partial placement blockages
and a lower target density, shares the tree stage's slew buffers, and puts
each partition chain's exit flop beside its pin. Its global route stopped
at its own gate (setup −53.8 ps at SS) and was taken for the detailed
route by hand. Four routing passes (47 minutes at 14 threads) left 898
violations, spread along the middle channel and in the south strip; the
clk tree's skew grew to 190.3 ps and sets the worst paths. Its record is
``top-final-3.rst``.

top-final-4 gives each strip around the partitions a clock tree of its
own, fed by buffer chains along the channels, and balances the strips'
and the clock gates' groups to one mean; the grid's rail stacks take a
wider V6 pitch. The clk skew after extraction fell to 122.8 ps (from
190.3), and the global route ended within its gate (−18.3 ps at SS).
Eight routing passes (73 minutes at 14 threads) left 62 violations, 61 of
them on M3 against the rails' via stacks. The repair stages on the
extracted layout ran, but their routing session routed the whole die
again and was stopped, so the final database is the route's own. Its
record is ``top-final-4.rst``.

top-final-5 registers the partitions' answers once more in the south
strip (RTL ccf5c3c), gives the grid's rail stacks two cuts, and adds an ECO
stage that balances the clk groups again on the extracted layout. The
detailed route came out clean after five passes (66 minutes at 14
threads), with nothing left at the rails. Its global route missed its own
gate (setup −132.6 ps at SS, the phase path's shared sum, whose cells the
placement spread over three strips) and was routed past it to see the
layout. The ECO stages closed hold and brought the port registers within
39 ps of the mean, but their routing left 14 violations in one spot of
the south strip after two sessions, so the top was finished from the
clean route. Its record is ``top-final-5.rst``.

top-final-6 gives the phase path's sums shorter stages (RTL 3996da0): a
carry-save level before the shared sum, and the step and lane multiples
in halves. Its global route met the gate (+0.3 ps at SS), and the
detailed route came out clean after eight passes (131 minutes at 14
threads). After extraction setup read −78.0 ps at SS (top-final-5:
−147.4), on the phase path's crossings from the south strip to the
middle channel. Hold read −116.9 ps at FF, because a wire buffer that the
tree's repair placed drives 126 um of M4 and makes the trunk input
registers of partitions 0 and 1 about 150 ps late. The ECO stages closed
hold, but their routing left 20 violations where the column channel
between partitions 0 and 1 meets the middle channel, so the top was
finished from the clean route again. Its record is ``top-final-6.rst``.

top-final-7 takes top-final-6's route through the ECO stages with a new
first stage that puts repeaters on clock tree cells whose input slew is
over 200 ps, and with SLVT for the functional setup repair. The repeaters
cut the clk skew after extraction from 229.7 to 104.4 ps and hold at FF
from −116.9 to −24.9 ps, and the ECO route came out clean. Setup read
−97.9 ps, because the sessions counted the nets that their repair added
by their pins alone. Its record is ``top-final-7.rst``.

top-final-8 rebuilds the top from synthesis on RTL 1444570, which removes
the register copy that stopped sign-off's rtl check, with the clock gates
moved to their registers before the tree's strips are chosen and the ECO
sessions estimating new nets from placement. No tree cell needed a
repeater, hold is met in every mode, the port registers lie within 35.5 ps
of the mean and rtl passes; setup misses by 65.1 ps at SS on the phase
path's crossings from the south strip. Its record is ``top-final-8.rst``.

top-final-9 rebuilds the top from placement with hold repair reading the
partitions' arcs early (0.80 in place of 0.95), a setup margin of 20 ps
and a slew margin of 10% in the ECO. The detailed route was clean after
eight passes, but both ECO routes, with the setup margin and without it,
stopped on DRT-1231 at a flip-flop's scan enable pin that four of the
ECO's hold buffers crowd, so the run has no final database and commit
918efab takes those settings out again. The record also traces the hold
buffers on the phase path's setup paths to a clock branch that is mostly
wire, and lists three placement and tree trials that were not kept. Its
record is ``top-final-9.rst``.

top-final-10 takes top-final-9's detailed route through two ECO rounds,
with the hold-repair derate and the ECO's margins back and the nets of
the cells beside each changed cell routed again. Both ECO routes were
clean. Hold is met in every mode, in flat timing too (+1.2 ps at FF, from
−19.7 ps), setup misses by 46.0 ps at SS, and 259 pins are over the slew
limit at SS, most of them scan enable pins that the slew repair passes
over. Its record is ``top-final-10.rst``.

top-final-11 redoes top-final-10's second ECO round with the case analysis
on ``scan_en`` and ``test_mode`` lifted for the slew repair: the pins over
the limit at SS fall from 259 to 30, and setup stays at −47.6 ps on a new
net of the second round that the router took down a partition's side.
top-final-12 adds a third round on that route, whose new nets are
estimated 1.5 times longer, and meets setup (+14.8 ps at SS) and hold
(+0.2 ps at FF), in flat timing too; 10 pins stay over the slew limit.
Their records are ``top-final-11.rst`` and ``top-final-12.rst``.

Hold before the clock tree is read with ideal clocks and is not repaired
at that stage. ci-1 is ``make check`` from a fresh clone with an empty
home folder at 4 threads: the partition's flow through placement took
645 s and reproduced part-place-2 exactly, and the whole check took 18
minutes. top-place-1 used the partition's abstract view of a placed
partition (RTL a9fbc1e).

Three pictures in ``images/`` show the placement and the top's routing
demand. ``pni_part_final_5_placement.png`` and
``pni_top_final_12_placement.png`` are drawn from the final databases of
runs part-final-5 and top-final-12, with each logic cell coloured by its
group and the fill, decap and tap cells left out.
``pni_top_final_9_congestion.png`` is drawn from the global route of run
top-final-9 (its ``5_1_grt.odb``), from which top-final-12 was made: the
wires in each GCell over the tracks that blockages and the layer
adjustment leave free, taking the worse of the two directions. That route
has no overflow. Two GCells are full and 285 more are at 90% or above, in
the middle channel, along the north trunk and in the south strip. The
pictures are drawn by ``flow/layout_picture.py`` and
``flow/draw_picture.py`` in ``make part-final`` and ``make top-final``,
and the groups are set in ``flow/picture_groups.py``.

Records:

* ``part-final-2.rst``: the strap pitch from the first routed partition's
  drop, SLVT in the repair after the clock tree, and the macros' own
  straps.
* ``top-final-1.rst``: the middle channel cleared at global route, and
  the top's first detailed route, GDS and sign-off.
* ``top-final-2.rst``: the phase logic's lane stages cut down, the track
  reserve chosen by trials, and the violations narrowed to the crossing of
  the middle and central column channels.
* ``top-final-3.rst``: the crossing thinned by partial blockages, 898
  router violations after four passes (top-final-2: 1,775 after six), and
  the clk tree's skew left as the cause of the worst paths.
* ``top-final-4.rst``: a clock tree for each strip, 62 router violations
  after eight passes, nearly all at the rails' via stacks, and the first
  run of the repair stages on the extracted layout.
* ``top-final-5.rst``: narrow rail stacks and a clean detailed route,
  the clock balance and repair on the extracted layout, three placements
  of the phase path tried and not kept.
* ``top-final-6.rst``: the phase path's sums in shorter stages, a late
  clock branch on M4 after routing, the ECO route's violations at a
  crossing, and a second RTL step tried through global route and not
  kept.
* ``top-final-7.rst``: the late clock branch traced to a clock gate that
  the tree builder moved, repeaters on it in a first ECO stage, and new
  nets counted by their pins alone in the repair sessions.
* ``top-final-8.rst``: the rtl check's cause and its RTL fix, clock gates
  moved before the strips are chosen, hold closed, and setup left on the
  phase path's crossings.
* ``top-final-9.rst``: early partition arcs for hold repair, the ECO
  route's stop on DRT-1231, the clock branch that splits SS from FF in the
  middle channel, and the phase path that the middle channel cannot hold.
* ``top-final-10.rst``: two ECO rounds, neighbours' nets rerouted past
  DRT-1231, flat hold closed by the early derate, and the scan enable
  nets that the slew repair never sees.
* ``top-final-11.rst``: the scan enable nets in the slew repair, and the
  new nets that extract at 1.66 times their estimate.
* ``top-final-12.rst``: a third ECO round that meets setup, the guides that
  each repair session writes again, and a fourth round stopped by memory.
* ``top-final-13.rst``: the top rebuilt with the read path, wire fit,
  clock regions and M7 fixes, to its first ECO round.
* ``part-final-6.rst``: the partition with fitted wire figures, rebuilt
  from an empty build directory and signed off.
* ``part-final-7.rst``: the partition inside ``make signoff`` with the
  top's committed views, signed off under the release bars.
* ``top-final-14.rst``: the top started beside its partition, and the one
  M6 short at a partition's cover that stopped its detailed route.
* ``top-final-15.rst``: the route's retry, and the M7 track 15 nm outside
  each cover's east edge whose via shorts to the cover.
* ``part-final-9.rst``: the partition beside the top's three repairs,
  signed off again with the same figures.
* ``top-final-16.rst``: the first clean detailed route of the top on the
  current flow, its first ECO round, and
  sign-off of the routed database before its ECO with the 50 um bump map.
* ``part-final-10.rst``: the partition beside top-final-17 and
  top-final-18, signed off with the same figures.
* ``top-final-17.rst``: the second ECO route stopped on a via over a
  partition's cover, and the probes that found the closed tracks that
  route it.
* ``top-final-18.rst``: the first final database of the current flow,
  with the partition's cover in its master, and the hold and slew misses
  that the ECO sessions read as repaired.
* ``top-final-19.rst``: the top signed off, with the hold repair's shorter
  wires and the slew repeaters; the flat check's hold miss in the scan
  modes.
* ``part-final-11.rst`` and ``top-final-20.rst``: both levels rebuilt
  from an empty build directory, with the same figures as part-final-10
  and top-final-19, and the test note's figures measured on them.
* ``top-route-1.rst``: the top's first run past placement stops at global
  route on the middle channel.
* ``wire-rc-1.rst``: each level's wire figures fitted to the extraction of
  part-final-5 and top-final-12, and the placement and global-route
  estimates before and after.
* ``top-place-1.rst``: the first top placement, and why the phase logic is
  not fenced into the middle channel.
* ``part-place-1.rst``: the two-engine partition misses by 86 ps in the first
  multiplier stage; the multiplier and sums are restructured, and ENGINES
  is set to 1 from the first cell counts.
