part-final-7: the partition as the top's committed views
=========================================================

part-final-7 is the partition built by ``make signoff`` from an empty build
directory with commit 0102103, the first commit in which the top is built on
the partition's committed LEF and Liberty views. Those views were taken from
an earlier build of the same partition flow (commit c42fe34, stopped after
its partition), and the sign-off run holds them equal to the views that this
run built from its own final database.

The partition's RTL and flow are those of part-final-6, and every figure of
the flow's reports came out equal: setup +8.0 ps at SS and hold +12.4 ps at
FF in the finishing stage, 35,783 cells, and detailed routing clean after
seven passes (9,074, 1,316, 925, 37, 1, 1, 0). At a pinned 8 threads the run
repeats exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 111
     - 0.3
   * - floorplan, macros, pins, grid, scan swap
     - 38
     - 0.5
   * - placement
     - 339
     - 1.1
   * - scan stitch, clock tree
     - 173
     - 1.3
   * - global route
     - 334
     - 1.6
   * - detailed route
     - 1,190
     - 12.6
   * - finishing stage, GDS, pictures
     - 92
     - 1.7
   * - ``make part-final`` in all, with the views
     - 2,397
     -

The top's build ran beside it at 8 threads of its own, so the stages shared
the machine's 15 cores.

Sign-off
--------

``signoff run signoff/pni_part.toml --record`` inside ``make signoff`` took
782 s at 6 jobs::

  PASS  rebuilt      4 of 4 items passed
  ...
  SIGNOFF PASS pni_part: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

The recorded figures equal those of part-final-6, so ``runs/signoff.csv``
did not change. The same database was then judged with ``--release`` from a
clone of commit 0102103::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS pni_part: 30 passed; not applicable: frozen, antenna, levels,
  faults

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off)
     - part-final-7
   * - setup, SS, func and mbist
     - +8.6 ps
   * - hold, FF, every mode
     - +12.8 ps
   * - utilization
     - 50.82%
   * - clock skew, clock slew
     - 40.5 ps, 17.5 ps
   * - power, functional workload
     - 23.6 mW
   * - static drop
     - 0.33%
   * - mutants caught
     - 96.7% (control logic 95.0%)

Its mutant check drew the two survivors that the verification plan lists as
equivalent. The top built beside it in the same run is top-final-14, whose
detailed route stopped on one violation, so the checks that read both levels
did not run on this database.
