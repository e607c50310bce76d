top-final-13: the top rebuilt with its causes fixed, to the first ECO round
============================================================================

top-final-13 builds the top from synthesis with the RTL and flow of
commits 9a831c3 to 122c9bf, on part-final-5's views, every stage at 8
threads. It carries the fixes for what top-final-12 showed:

* the top register read is registered beside its sources (9a831c3);
* every stage estimates wires with the figures fitted to top-final-12's
  extraction (bda495b, run wire-rc-1), clock wires included;
* the clock tree cuts the south, middle and north strips into one region a
  column and copies a clock gate for each further region that its
  registers lie in (ad7729c);
* the slew repair from global route on sees the nets that ``scan_en`` and
  ``test_mode`` hold constant (63a0069), since after the tree 30 scan enable
  pins stood at up to 535 ps;
* the top reads the partition's abstract without its M6 cover and draws
  that cover itself (4601ac6), because the global router also closes the
  layer above each obstruction of a block master and left no M7 over the
  partitions.

The slew pins of top-final-12, read from its final database, were long
single-load nets between the middle channel and the south strip or the
north trunk, routed in the column channels on thin layers:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - load pin (slew at SS)
     - driver
     - routed wire (um)
   * - ``_18114_/A2`` (494 ps)
     - ``wire14256`` BUFx12f
     - M2 38.6, M3 114.9, M4 53.0
   * - ``wire7374/A`` (423 ps)
     - ``wire15204`` BUFx16f
     - M2 65.7, M3 106.9, M6 19.2
   * - ``_18095_/A2`` (418 ps)
     - ``wire14253`` BUFx12f
     - M4 67.3, M5 115.4, M6 13.4
   * - ``wire7284/A`` (417 ps)
     - ``load_slew7285`` BUFx10
     - M3 105.7, M4 95.8
   * - ``_18067_/A2`` (372 ps)
     - ``wire14250`` BUFx12f
     - M4 56.2, M5 110.6
   * - ``_18072_/A2`` (367 ps)
     - ``wire14254`` BUFx12f
     - M3 120.8, M4 72.5

The four read multiplexer inputs and their driver chain are the register
read path that 9a831c3 pipelines; the other nets are repair buffers whose
estimate saw the kit's wire figures and no M7. ``wire7728/A`` (343 ps) and the three register data pins
(344 to 334 ps) were not traced.

Clock tree
----------

On the same placement the new tree, against the old one:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (placement estimate)
     - tree of top-final-12's flow
     - top-final-13
   * - clk skew, SS and FF
     - 118.1, 90.0 ps
     - 72.6, 70.3 ps
   * - clk mean insertion, SS
     - 550.4 ps
     - 526.0 ps
   * - clk port registers from the mean, SS
     - 35.0 ps
     - 40.8 ps
   * - delay stages, cells added
     - 97, 5,563
     - 223, 4,801
   * - setup, SS, after the tree's repair
     - +10.0 ps
     - −2.7 ps

Eight clock gates were copied. Once routed and extracted, the clk registers
spread 102.4 ps at SS and 61.1 ps at FF (ECO clock session), so the aim of
50 ps is not met. The extracted spread was not traced to its branches in
this run.

Global route and detailed route
-------------------------------

With M7 open the global route put 13,935 um of M7 over the partitions on
143 nets, and its summary reads::

  overflow 0
  before_repair_slow_max 21.4      (-41.4 ps with M7 closed, same placement)
  setup_wns_slow_ps 21.4
  hold_wns_fast_ps 4.5
  slew_pins_before 1986            (scan enable and test mode free)
  slew_pins_after 0

The detailed route ended clean after 14 passes in 89 minutes, peak 18.9 GB
(9,764, 1,848, 1,077, 28, 11, 7, then 5 for six passes, then 0), with
390,314 um of wire, 14,739 um of it on M7.

First ECO round
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - extracted, before the round's repair (SS unless named)
     - top-final-10 (first route of top-final-9)
     - top-final-13
   * - func setup
     - −96.7 ps
     - +1.9 ps
   * - func hold, SS and FF
     - −47.2, −69.9 ps
     - −13.9, −12.7 ps
   * - global route setup (flow report)
     - +2.5 ps
     - +21.4 ps

The step from global route to extraction fell from 99.2 to 19.5 ps. The
functional session repaired to +25.0 ps of setup and +5.1 ps of hold at FF
with 267 cells and 229 threshold swaps; the shift, capture and MBIST
sessions added 44, 1 and 2 hold cells. The round's routing session
(``5_9_eco_route``) was still running when this record was written, so no
figure after it exists, and the run did not reach the finishing stage or
sign-off.

Not run
-------

No sign-off, flat timing, scan, MBIST or drop check has been run on this
run, and its clock tree was not traced with ``make clock-branches``. The top
is still signed off on nothing: its last final database is top-final-12's.
A second run of the same flow on part-final-6's views (the committed
partition) was started beside it and had reached detailed routing.
