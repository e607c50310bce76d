part-final-9: the partition beside the top's three repairs
===========================================================

part-final-9 is the partition built by ``make signoff SIGNOFF_RECORD=1``
from an empty build directory with commit bb8c374, beside the top's run
top-final-16. That commit changes the top's stream port registers and TAP
and the top's bump map, none of which the partition's synthesis reads, so
the partition's netlist, layout and views came out as in part-final-7 and
part-final-8. Its sign-off bench runs through the top's RTL, and so judges
the repaired top around it.

Detailed routing was clean after seven passes (9,074, 1,316, 925, 37, 1, 1,
0). The finishing stage read setup +8.0 ps at SS and hold +12.4 ps at FF,
with 35,783 cells, as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 166
     - 0.3
   * - floorplan, macros, pins, grid, scan swap
     - 80
     - 0.5
   * - placement
     - 407
     - 1.1
   * - scan stitch, clock tree
     - 285
     - 1.3
   * - global route
     - 513
     - 1.6
   * - detailed route
     - 2,409
     - 12.7
   * - finishing stage, GDS, pictures
     - 194
     - 1.7
   * - ``make part-final`` in all, with the views
     - 4,229
     -

The top's build and, for 15 minutes, a CI dry run shared the machine's 15
cores with it, so the stages took longer than part-final-7's (2,397 s).

Sign-off
--------

``signoff run signoff/pni_part.toml --record`` inside ``make signoff`` took
1,475 s at 6 jobs::

  PASS  rebuilt      4 of 4 items passed
  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS pni_part: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

The recorded figures equal those of part-final-7 (setup +8.557 ps, hold
+12.784 ps, power 23.592 mW), so ``runs/signoff.csv`` did not change. The
committed views held equal to the ones built here, so the top's run on
them stands on this partition.

Not run on this database: ``--release``, and the bench of commit e14bce9,
whose ``mbist_fault`` run also sticks a single-port macro (CI runs that
bench's function checks at both levels).
