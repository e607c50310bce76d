top-final-20: the top rebuilt from an empty build directory
===========================================================

top-final-20 is ``make signoff SIGNOFF_RECORD=1`` with commit 63942b2 from
an empty build directory on a new machine, with 6 sign-off jobs, beside
the partition's run part-final-11. No input of the top's stages changed
after 644855e, so the run repeats top-final-19, whose earlier stages came
from the build directories of top-final-16 to top-final-18. Every stage
report that the two runs share gave the same figures, and the sign-off
record left ``runs/signoff.csv`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stage
     - time (s)
     - peak memory (GB)
     - figures
   * - synthesis to global route
     - 944
     - 2.6
     - no overflow, setup +18.7 ps, hold +4.4 ps (FF)
   * - detailed route
     - 2,412
     - 17.5
     - 9,399, 1,762, 921, 29, 1, 1, 0 violations
   * - first ECO round, tree, clock and repair sessions
     - 470
     - 2.4
     - setup −4.9 to +28.3 ps, hold −11.0 to +5.0 ps, 25 repeaters
   * - first ECO route
     - 1,779
     - 16.8
     - 299 cells, 2,527 nets, clean
   * - second ECO round and route
     - 1,802
     - 16.9
     - 8 cells, 48 nets, clean
   * - third ECO round and route
     - 1,897
     - 17.1
     - 1 cell, 17 nets, clean
   * - finishing stage, GDS, reports, pictures
     - 332
     - 3.2
     - setup +24.2 ps (SS), hold +5.0 ps (FF)

The top's build to its final database took 9,479 s, and the views 66 s.

Sign-off
--------

``signoff run signoff/pni_top.toml --record`` (2,076 s at 6 jobs)::

  PASS  macros       7 of 7 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        78 of 78 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS pni_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Setup +24.5 ps at SS in ``func`` and ``mbist``, hold +5.1 ps at FF in
every mode, 206.9 mW and 395,338 um of wire, as in top-final-19.
Mutants 17 and 27 survived again.

Project checks
--------------

``make signoff`` ended with 25 steps passed and one failed, the flat
timing check, with top-final-19's figures.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - check
     - verdict
     - figures
   * - ``check-chains``
     - PASS
     - top's own chains 1,094 flops each, the 32 through the partitions
       688 (c = 0 to 2) and 689 (c = 3)
   * - ``check-scan-shift``
     - PASS
     - chain 0 shifts 1,093 cycles, chains 1 to 3 1,094, none of the four
       inverts; the partition chains shift their length and chain
       4 + 4p + 3 alone inverts; 36 of 36 flush
   * - ``check-mbist-gates``
     - PASS
     - status 0x55555555 captured 720.0 ns after Update-IR
   * - ``check-mbist-gates-planted``
     - PASS
     - macro 11 alone fails, status 0x55d55555
   * - ``check-flat-timing``
     - FAIL
     - hold −6.4 ps (shift) and −6.0 ps (capture) at SS from
       ``s_axil_awaddr[2]`` to ``u_axil.a_aw_addr[2]_reg/D``; setup in
       ``mbist`` +8.0 ps at SS
   * - ``check-clocks``
     - PASS
     - ``clk`` at SS: top registers 515.2 ps mean, 95.7 ps skew
   * - ``check-vt``
     - PASS
     - 2.0% of 310,445 cells SLVT
   * - ``check-ir-load``
     - PASS
     - VDD 2.46%, VSS 2.31% (limit 3%)

Every planted fault failed its check. The scan stitch report gives chain
0 177 ``tck``, 172 ``aclk`` and 745 ``clk`` flops, and the final database
places ``scan_in[0]`` at x = 259.79 um and ``scan_out[35]`` at x =
481.98 um on M5. The test note takes its figures from this run and
part-final-11.
