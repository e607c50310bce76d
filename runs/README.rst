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

Hold before the clock tree is read with ideal clocks and is not repaired
at that stage.

Records:

* ``part-place-1.rst``: the two-engine partition misses by 86 ps in the first
  multiplier stage; the multiplier and sums are restructured, and ENGINES
  is set to 1 from the first cell counts.
