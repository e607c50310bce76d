top-final-15: the route retried, and the M7 track at the cover's edge
=====================================================================

top-final-15 is ``make signoff`` from an empty build directory with commit
e27b42d, which adds a retry to the top's detailed route: up to 20 violations
that the router's passes leave are routed again with their nets' wires taken
out, twice at most. The partition (part-final-8) repeated part-final-7
exactly, and its sign-off again gave SIGNOFF PASS in 815 s. Every top stage
up to the detailed route repeated top-final-14, and so did the route's own
64 passes, which ended on the same short of ``net8664``.

The retries did not clear it. Each one rerouted the whole die in its first
pass and came back to the same via::

  retry 1: 1 violations, the wires of 1 nets taken out: net8664
    6 after the first pass, 2 at the end             (27 minutes)
  retry 2: 2 violations, the wires of 1 nets taken out: net8664
    7 after the first pass, 3 at the end             (26 minutes)
  Error: top_route.tcl, 84 routing leaves 3 router violations

All three violations of the final report are the same rectangle,
(333.941, 63.168) to (333.953, 63.200) um on M6. The stage took 103
minutes (6,156 s, peak 18.9 GB) and ``make signoff`` stopped after
2 hours 7 minutes with 14 of its 26 steps failed, every one of them on the
missing top database.

Cause
-----

The routed wire of ``net8664`` leaves its driver in the column channel east
of ``g_part[2]``, climbs to M6 at x = 334.092 um, steps west on M6 to an M7
via at x = 333.968 um and runs south on M7 to the trunk. The M6 cover that
the top draws over each partition ends at x = 333.953 um for ``g_part[2]``,
and the M6 plate of the M6 to M7 via reaches 27 nm either side of its track,
so a via on that track overlaps the cover by 12 nm. Read from the global
route's database, the geometry is the same at every partition:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - M7 track pitch, first track
     - 64 nm, x = 16 nm
   * - M6 plate of the M6 to M7 via
     - ±27 nm across the track
   * - M6 spacing
     - 32 nm
   * - nearest M7 track to the cover's east edge
     - 15 nm east of it, on all eight partitions
   * - nearest M7 track to the cover's west edge
     - 32 nm west of it, on all eight partitions

A via on the track beside the east edge is a short, and one on the track
beside the west edge is 5 nm from the cover, under the M6 spacing. The
router reaches the track beside the east edge from the strip between the
cover and the partition's outline and keeps the via there through every
pass, with its wire taken out or not.

Next step
---------

The macro stage now closes each M7 track on which a via would overlap a
cover or come within M6 spacing of it, over the cover's height: 16 tracks,
one at each cover edge (248f3fc). A detailed route with the tracks closed
was started on this run's global route and ended with the machine before
its result was read, so the change is first judged by the next full run.
