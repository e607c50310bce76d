top-final-19: both levels signed off
==========================================================

top-final-19 is ``make signoff SIGNOFF_RECORD=1`` with commit 644855e, run
in a copy of top-final-18's build directory. The stages whose inputs had
not changed (both levels up to the top's detailed route, and the
partition's views) were kept; the ECO rounds, the finishing stage, the
partition's sign-off, the top's sign-off and the project's checks ran
again. Against top-final-18 every hold repair estimates wires at 0.67
times the fitted figures (a0185ff), and each functional session puts a
repeater halfway on every two-pin net whose load is over the slew limit
as extracted (644855e).

ECO rounds
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - functional session
     - first round
     - second round
     - third round
   * - setup at SS, extracted, before
     - −4.9 ps
     - +26.9 ps
     - +24.7 ps
   * - hold at FF, extracted, before
     - −11.0 ps
     - +1.5 ps
     - +5.0 ps
   * - slew repeaters
     - 25
     - 3
     - 1
   * - cells added in all
     - 262 and 16 threshold swaps
     - 8
     - 1

The first round's shift and capture sessions added 22 and 3 hold cells,
and its clock stage took the ``clk`` port registers to within 18.7 ps of
the mean, as in top-final-18. From the second round on no session read a
hold miss: the functional sessions read +1.5 and +5.0 ps at FF where
top-final-18's read −2.5 ps on ``in_data[128]_reg/SI`` in every round.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - routing session
     - first round
     - second round
     - third round
   * - cells changed
     - 299
     - 8
     - 1
   * - nets routed again (neighbours)
     - 2,527 (1,966)
     - 48 (32)
     - 17 (14)
   * - passes and violations
     - 8,009, 525, 174, 9, 2, 2, 0
     - 464, 10, 1, 0
     - 117, 11, 5, 1, 1, 0
   * - time (s), peak memory (GB)
     - 1,928, 16.6
     - 1,501, 16.7
     - 1,743, 17.4

Every routing session came out clean on its first attempt.

Final database
--------------

The finishing stage (294 s) put the partition's M6 cover back into its
master and found every obstruction equal to the committed LEF's. It read
setup +24.2 ps at SS and hold +5.0 ps at FF in func, shift, capture and
mbist, with no pin over the slew limit, 24,181 own cells, 9,657 taps and
71.6% utilization.

Sign-off
--------

``signoff run signoff/pni_top.toml --record`` inside ``make signoff``
(2,303 s at 6 jobs, most of it drc)::

  PASS  electrical   37 of 37 items passed
  PASS  slack        78 of 78 items passed
  PASS  macros       7 of 7 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS pni_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

Setup +24.5 ps, hold +5.1 ps, power 206.9 mW at TT, drop 1.64% (VDD) and
1.53% (VSS) from the 50 um bump array; drc ran on 250 of the 1,250
windows. Mutants 17 (``pni_mbist_ctl``) and 27 (``pni_engine``) survived,
both given as equivalent at the ports in the verification plan. The
partition's sign-off in the same run gave SIGNOFF PASS again (793 s).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - check
     - verdict
     - figures
   * - ``check-floorplan-final``
     - PASS
     - keep-out empty on M1 to M7, channels at most 11.88 um
   * - ``check-chains``
     - PASS
     - top's own chains 1,094 flops each, the 32 through the partitions
       688 to 689 (0.15%)
   * - ``check-flat-timing``
     - FAIL
     - setup +8.0 ps (SS), hold +5.0 ps (FF) in func; hold −6.4 ps (shift)
       and −6.0 ps (capture) at SS from ``s_axil_awaddr[2]`` to
       ``u_axil.a_aw_addr[2]_reg/D``; 46 of 48 items pass
   * - ``check-clocks``
     - PASS
     - ``clk`` at SS: top registers 515.2 ps mean, 95.7 ps skew
   * - ``check-vt``
     - PASS
     - 2.0% of 310,445 cells SLVT
   * - ``check-scan-shift``
     - PASS
     - 4 chains of the partition and 36 of the top flush
   * - ``check-mbist-gates``
     - PASS
     - status 0x55555555 captured 720.0 ns after Update-IR
   * - ``mbist-power``
     - PASS
     - top's logic 9.138 mW over the MBIST window
   * - ``check-ir-load``
     - PASS
     - VDD 0.41% + 2.05% = 2.46%, VSS 0.40% + 1.91% = 2.31% (limit 3%)

Each check's planted fault failed it. The flat miss is in the scan modes
at SS only: the flat check times ``s_axil_awaddr[2]`` against the clock of
a partition register (``g_part[0]``, 466.6 ps), while the ``aclk``
register that takes it sees its clock at 558.4 ps; the block's
constraints and sign-off take the port register's own arrival, so no
repair session reads the path.
