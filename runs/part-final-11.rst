part-final-11: the partition rebuilt from an empty build directory
==================================================================

part-final-11 is the partition built by ``make signoff SIGNOFF_RECORD=1``
from an empty build directory with commit 63942b2 on a new machine, beside
the top's run top-final-20. No input of the partition's stages changed
after part-final-10, and the run came out as part-final-9 and part-final-10
did: detailed routing clean after seven passes (9,074, 1,316, 925, 37, 1,
1, 0), the finishing stage at setup +8.0 ps (SS) and hold +12.4 ps (FF)
with 35,783 cells, and ``runs/signoff.csv`` unchanged by its record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 98
     - 0.3
   * - floorplan, macros, pins, grid, scan swap
     - 39
     - 0.5
   * - placement
     - 233
     - 1.1
   * - scan stitch, clock tree
     - 158
     - 1.3
   * - global route
     - 324
     - 1.6
   * - detailed route
     - 1,161
     - 12.9
   * - finishing stage, GDS, pictures
     - 96
     - 1.7
   * - ``make part-final`` in all, with the views
     - 2,216
     -

Sign-off
--------

``signoff run signoff/pni_part.toml --record`` inside ``make signoff``
(694 s at 6 jobs)::

  PASS  slack        72 of 72 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pni_part: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

Setup +8.557 ps and hold +12.784 ps, the same in the ``mbist`` mode at SS
as in ``func``, and 23.592 mW, as in part-final-10.

Test figures
------------

The partition's test figures were measured again on this database, since
part-final-10's build directory was not kept. Each equals the figure that
the test note gave for part-final-5.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - ``check-chains`` (partition)
     - chains 0 to 3 of 687, 687, 687 and 688 flops, 0.15% apart, each
       ending on its lockup latch, no flop off a chain
   * - ``check-scan-shift-part``
     - chains 0 to 2 shift 687 cycles and invert, chain 3 shifts 688 and
       does not invert, all four flush
   * - ``check-scan-shift-planted``
     - the cut chain, the open scan clock and the held scan enable are
       each reported
   * - partition MBIST on the final netlist
     - ``bist_done`` 646 cycles after the start pulse, fail flags 00
