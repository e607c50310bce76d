top-final-18: the first final database of the current flow
==========================================================

top-final-18 is ``make signoff SIGNOFF_RECORD=1`` with commit 3b893cf,
run in top-final-17's build directory. The stages whose inputs had not
changed (both levels' stages up to the top's detailed route, and the
partition's views) were kept, since each stage is redone only when the
content of its inputs changes; the ECO rounds, the finishing stage and
both sign-off runs ran again. Against top-final-17 the routing sessions
close the M7 tracks beside and over the partitions' cover edges (3b893cf).

ECO rounds
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - routing session
     - first round
     - second round
     - third round
   * - cells changed
     - 288
     - 10
     - 4
   * - nets routed again (neighbours)
     - 2,404 (1,870)
     - 75 (54)
     - 17 (8)
   * - M7 tracks closed at the cover edges
     - 50
     - 0
     - 0
   * - passes and violations
     - 7,351, 414, 196, 9, 0
     - 548, 13, 4, 0
     - 437, 0
   * - time (s), peak memory (GB)
     - 1,841, 16.6
     - 1,532, 17.1
     - 1,543, 17.0

The first round's tracks closed no net's guide, so its route took the
same nets as top-final-17's. The second round's route took ``net12894``
down M5 beside the cover, and every session came out clean on its first
attempt.

The repair sessions of the second and third rounds read the same two
misses, which neither repaired:

* hold −2.5 ps at FF in func on ``in_valid[4]_reg/QN`` to
  ``in_data[128]_reg/SI``, a scan hop between two port registers. The hold
  repair tried a buffer there, took it back, and read the net with its
  placement estimate at the slew repair's scale (15.3 fF, where extraction
  gives 8.7), so it ended at +5.1 ps without a cell. The shift session read
  the same pin at −19.6 ps with 1.7 fF on that net, since the functional
  session's trial had left it without its wire in the extraction, and also
  ended without a cell.
* eight loads of two-pin nets of 110 to 151 um, driven by BUFx12f and
  BUFx16f wire buffers, at 324 to 389 ps of slew (limit 320 ps). The slew
  repair counted them as repaired and added no cell on them.

Final database
--------------

The finishing stage (153 s) put the partition's M6 cover back into its
master and found every obstruction equal to the committed LEF's. It read
setup +25.6 ps at SS and hold −2.5 ps at FF in func, shift, capture and
mbist, with 24,175 own cells, 9,657 taps and 71.6% utilization; the
``clk`` port registers stood 19.0 ps from the mean at SS.

Sign-off
--------

``signoff run signoff/pni_top.toml --record`` inside ``make signoff``
(2,411 s at 6 jobs, most of it drc)::

  FAIL  electrical   25 of 37 items passed
          fail slew/func/SS: 8 pins over; worst m_axis_iq_tdata[229]_reg/SI
          0.4491 ns (at most 0.32), wire8277/A 0.3977 ns (at most 0.32)
  FAIL  slack        74 of 78 items passed
          fail hold/func/FF: -0.002442 ns (at least 0), in_valid[4]_reg/QN
          to in_data[128]_reg/SI; 3 of 9634 endpoints miss
  PASS  macros       7 of 7 items passed
  PASS  clocks       32 of 32 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL pni_top (not signed off): 27 passed; failed: slack,
  electrical

The same slew and hold misses fail in shift, capture and mbist. Macros
passes, so the final database holds the partition as its committed LEF
gives it. Setup is +26.0 ps, power 206.91 mW at TT; drc ran on 250 of the
1,250 windows. The drop from the 50 um bump array is 1.64% on VDD and
1.53% on VSS. Two mutants survived (17 in ``pni_mbist_ctl``, 27 in
``pni_engine``), both listed as equivalent at the ports in the
verification plan.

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
     - keep-out empty, partitions and pins on their sides
   * - ``check-chains``
     - PASS
     - top's own chains 1,094 flops each, chains through the partitions
       688 to 689 (0.15%)
   * - ``check-flat-timing``
     - FAIL
     - hold −2.5 ps at FF in every mode (``in_data[128]_reg/SI``), and
       −2.6 ps (shift) and −1.7 ps (capture) at SS from
       ``s_axil_wdata[3]`` to ``u_axil.a_w_data[3]_reg/D``; 42 of 48
       items pass
   * - ``check-clocks``
     - PASS
     - no tree pin over its slew limit
   * - ``check-vt``
     - PASS
     - 2.0% of 310,439 cells SLVT
   * - ``check-scan-shift``
     - PASS
     - all 4 chains of the partition and 36 of the top flush
   * - ``check-mbist-gates``
     - PASS
     - status 0x55555555 captured 720.0 ns after Update-IR
   * - ``check-ir-load``
     - PASS
     - VDD 0.41% + 2.05% = 2.46%, VSS 0.40% + 1.91% = 2.31% (limit 3%)

Each check's planted fault failed it, as it should. The two misses of
sign-off led to 0.67 times the fitted wire figures for every hold repair
(a0185ff) and to repeaters on long two-pin nets over the slew limit
(644855e), which top-final-19 carries.
