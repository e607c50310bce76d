part-final-10: the partition beside top-final-17 and top-final-18
=================================================================

part-final-10 is the partition built by ``make signoff SIGNOFF_RECORD=1``
from an empty build directory with commit 81fc752, beside the top's run
top-final-17. No commit after bb8c374 changes an input of the partition's
stages, so its netlist, layout and views came out as in part-final-9:
detailed routing clean after seven passes (9,074, 1,316, 925, 37, 1, 1, 0),
and the finishing stage at setup +8.0 ps (SS) and hold +12.4 ps (FF) with
35,783 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 102
     - 0.3
   * - placement
     - 231
     - 1.1
   * - scan stitch, clock tree
     - 167
     - 1.3
   * - global route
     - 283
     - 1.6
   * - detailed route
     - 1,087
     - 12.7
   * - finishing stage
     - 78
     - 1.7
   * - ``make part-final`` in all, with the views
     - 2,104
     -

Sign-off
--------

``signoff run signoff/pni_part.toml --record`` ran inside ``make signoff``
twice on this build: with 81fc752 (719 s at 6 jobs) and again when the
same build directory was taken on with 3b893cf for top-final-18 (782 s).
Both gave::

  SIGNOFF PASS pni_part: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

with setup +8.557 ps, hold +12.784 ps and 23.592 mW, the figures of
part-final-9, so ``runs/signoff.csv`` kept the partition's rows. The
committed views held equal to the ones built here.
