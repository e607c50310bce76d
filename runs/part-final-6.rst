part-final-6: the partition with fitted wire figures
====================================================

part-final-6 is the partition rebuilt from an empty build directory with
commit bda495b: the wire resistance and capacitance fitted to
part-final-5's extraction (run wire-rc-1) in every stage, the clock tree's
wires at their fitted figure instead of M5's, and every stage pinned at 8
threads. The RTL and the rest of the flow are those of part-final-5.

The fitted figures give signal wires 59% more resistance per micron than
the kit's (51.5 against 32.3 ohm/um) and 5% less capacitance, so placement
and the tree see the partition's long nets slower than before. Placement
read −37.5 ps (−33.8 ps in part-final-5), the tree +0.5 ps after repair
(−1.0 ps) and global route −9.1 ps (−9.0 ps). Once extracted, setup came
to +8.0 ps in the flow's report, against +14.0 ps, so the step from global
route to extraction shrank from 23.0 to 17.1 ps.

Detailed routing ended clean after seven passes in 41 minutes::

  9,074    1,316    925    37    1    1    0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off unless named)
     - part-final-5
     - part-final-6
   * - setup, SS
     - +14.0 ps
     - +8.6 ps
   * - hold, FF
     - +11.3 ps
     - +12.8 ps
   * - cells, utilization
     - 35,811, 50.5%
     - 35,783, 50.8%
   * - SLVT cells (final netlist)
     - 922
     - 781
   * - clock skew, clock slew
     -
     - 40.5 ps, 17.5 ps
   * - power (functional workload)
     - 24.0 mW
     - 23.6 mW
   * - drop, VDD
     - 0.33%
     - 0.33%
   * - stage times (flow's own log)
     - route 37 minutes
     - synthesis 3, placement 7, tree 5, global route 11, route 41 minutes

Sign-off's full run with ``--record`` took 35 minutes at 4 jobs::

  SIGNOFF PASS pni_part: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Its mutant check drew the two survivors that the verification plan lists as
equivalent (``last_pipe`` reset value, ``phase_strobe`` without its reset).
The project's checks that read both levels (chains, scan flush, MBIST on the
final netlist, flat timing) were not run on this database, since no top has
been built on its views yet. The top's run top-final-13 uses part-final-5's
views.

.. image:: images/pni_part_final_6_placement.png
   :width: 100%
