top-final-17: the second ECO route stopped on a via over a cover
================================================================

top-final-17 is the top built by ``make signoff SIGNOFF_RECORD=1`` from an
empty build directory with commit 81fc752, beside part-final-10. Against
top-final-16 it carries the finishing stage that puts the partition's M6
cover back into its master, and the committed list of pins that lose
their access point in an ECO route (``flow/top_no_access.txt``).

Stages before the ECO
---------------------

Every figure up to the detailed route equals top-final-16's: 16,132 cells
from synthesis, placement at setup −3.7 ps and 71.0%, a global route
without overflow at setup +18.7 ps (SS) and hold +4.4 ps (FF), and a clean
detailed route after seven passes (9,399, 1,762, 921, 29, 1, 1, 0). The
machine ran the stages about twice as fast as for top-final-16.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 34
     - 0.2
   * - floorplan, macros, pins, grid, scan swap
     - 34
     - 0.4
   * - placement
     - 299
     - 2.6
   * - scan stitch, clock tree
     - 228
     - 1.3
   * - shift and capture hold repair
     - 66
     - 1.2
   * - global route
     - 310
     - 2.1
   * - detailed route
     - 2,322
     - 17.3
   * - first ECO round, six sessions with their extractions
     - 394
     - 2.4
   * - first ECO route
     - 1,825
     - 16.8
   * - second ECO round, four sessions with their extractions
     - 380
     - 2.4
   * - second ECO route, stopped
     - 5,711
     - 16.8

ECO rounds
----------

The first round repaired as in top-final-16 (functional session setup
−4.9 to +28.3 ps, hold −11.0 to +5.0 ps, with 247 cells and 15 threshold
swaps; shift −23.7 to +5.0 ps with 26 cells; 3 cells in capture; port
registers 71.6 to 18.7 ps from the mean). Its routing session, with the
committed pin's net unrouted from the start, came out clean on its first
attempt: 2,404 nets, 1,870 of them neighbours of changed cells.

The second round read that route as extracted at setup +25.8 ps (SS) and
hold −2.5 ps (FF) in func and −19.6 ps in shift, and repaired hold to
+5.1 ps with 10 cells; the functional session also split 15 nets over the
slew limit with 8 buffers.

Second ECO route
----------------

The routing session went from 431 violations to 1 in four passes and kept
that one through the remaining passes and both retries::

  violation type: Short
    srcs: obstruction:  obstruction:  net:net12894
    bbox = (333.8770, 77.6320) - (333.9530, 77.6640) on Layer M6

``net12894`` joins two of the functional session's buffers, west and east
of ``g_part[2]``. Its guides take it along the row channel, down M7 over
the partition in the gcell column 333.45 to 334.02 um, and onto M6 in that
column. The cover ends at 333.953 um, and the one M7 track of that column
east of it (333.968 um) is closed by the macro stage, so the router put
its M6 to M7 via on the track at 333.904 um, whose M6 shape reaches 76 nm
into the cover. The stage wrote ``5_14_eco2_route_failed.odb`` and stopped
after 95 minutes, so the run has no final database.

The kit's M6 spacing table asks 72 nm from a shape wider than 32 nm, and
the macro stage closes the M7 tracks whose via comes within 32 nm of the
edge, so the open track at 334.032 um cannot take a via either.

Probes on the failed database
-----------------------------

Each probe loaded ``5_14_eco2_route_failed.odb``, took out the wires of the
named nets and ran the detailed router for up to eight passes at 7 or 8
threads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - change before routing
     - nets routed
     - violations left
   * - M6 capacity taken to zero between each such column and the next
       by a region adjustment, then a buffer put on the net and the
       global route updated incrementally
     - none; the new guides kept M7 and M6 in column 333.45 um
     - not run
   * - a twin of each M6 and M7 guide of the net in the next column
       outward (9880dc2)
     - 1
     - 1, the same short at 333.877 um
   * - M7 tracks within the wide-metal spacing of each cover edge closed,
       and those over the cover in an edge column without a via that
       clears it (3b893cf)
     - 2
     - 0 after three passes (157, 72, 0), 27 minutes

In the last probe ``net12894`` came down on M5 at 334.092 um, east of the
cover. The global router's incremental mode took no region adjustment that
was set after the database had been read, so the fix is made in the
routing session, on the tracks themselves.
