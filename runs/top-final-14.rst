top-final-14: the top on committed partition views, stopped on one router violation
===================================================================================

top-final-14 is the top built by ``make signoff`` from an empty build
directory with commit 0102103, beside its partition part-final-7. It is the
first top run that starts without waiting for the partition, because it
reads the partition's committed views. Its RTL and flow are those of
top-final-13, and its partition views are part-final-6's (equal to
part-final-7's), where top-final-13 read part-final-5's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis to scan swap
     - 66
     - 0.4
   * - placement
     - 376
     - 2.7
   * - scan stitch, clock tree, shift and capture hold
     - 322
     - 1.3
   * - global route
     - 291
     - 2.1
   * - detailed route
     - 2,517
     - 20.7

The global route matched top-final-13's closely::

  overflow 0
  setup_wns_slow_ps 18.5      (top-final-13: 21.4)
  hold_wns_fast_ps 4.2        (4.5)
  slew_pins_before 1996
  slew_pins_after 0
  cells_added 341

Detailed route
--------------

The router cut the violations to 5 by its sixth pass and to 1 by its 21st,
and that one stayed to the 64th pass, so the stage stopped with its
database kept as ``5_2_route_failed``::

  9,853  1,776  941  43  6  6  5 ... 5  1 ... 1
  Error: top_route.tcl, 78 routing leaves 1 router violations

The report names a short on M6 between net ``net8664`` and an obstruction::

  violation type: Short
    srcs: obstruction:  net:net8664
    bbox = (333.9410, 63.1680) - (333.9530, 63.2000) on Layer M6

The obstruction is the M6 cover that the top draws over ``g_part[2]``
(x = 235.248 to 333.953 um). The cover ends 0.655 um inside the partition's
east edge, as the abstract's obstruction does, and ``net8664`` joins two
repair buffers (``wire8665`` in the column channel east of the partition and
``wire8664`` in the channel west of it). Its M6 shape beside a via stack in
that strip overlaps the cover by 12 nm. The router kept it there for 43
passes.

Fix
---

The detailed route and each ECO routing session now take up to 20
violations that the passes leave, take out the wires of every net that the
router's report names, and route again, twice at most (e27b42d). Run
top-final-15 shows that this does not clear the short, and its record traces
the cause to the M7 track grid at the cover's edge.

Not run
-------

No ECO round, finishing stage, sign-off or project check ran on this top.
The project checks that ``make signoff`` runs beside the top's sign-off
failed on the missing top database, and the run was stopped.
