top-final-12: a third ECO round, setup met
==========================================

top-final-11's second ECO round read +21.6 ps of setup in its session and
−47.6 ps once routed, on a buffer net that the router took 178 um down
partition 2's side on M3. This run takes top-final-11's second ECO route
(``5_14_eco2_route``, same RTL 1444570, same partition views) through a
third round of the four repair sessions with commit d2d804e. Its
functional session frees ``scan_en`` and ``test_mode`` for the slew
repair, as the second round's does, and estimates the nets that it adds or
changes with 1.5 times the kit's wire resistance and capacitance per
micron: on top-final-11's route the extracted capacitance of the top's
nets of 100 to 150 um is 1.24 times the placement estimate at the median
and 1.54 times at the 90th percentile. Every repair session ran at 4
threads and the routing session at 8.

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - session (its own figures)
     - before
     - after
     - cells added
   * - func, slew at SS
     - 46 nets over (with the margin of 10%)
     - 38 buffers on them
     -
   * - func, setup at SS
     - −47.6 ps (9 endpoints)
     - +20.9 ps (5 buffers, 9 cells sized up)
     - 45 in all (49 swaps to SLVT)
   * - func, hold at SS and FF
     - +9.6, +1.6 ps
     - +9.6, +5.2 ps
     - 2
   * - shift, hold at FF
     - −5.2 ps
     - +5.1 ps
     - 1
   * - capture and mbist, hold at FF
     - −5.2 ps
     - +5.1 ps
     - 0

The routing session unrouted 760 nets (650 of them beside the 52 changed
cells) and ended clean after seven passes in 62 minutes::

  4,915     217      97       5      11       1       0

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS unless named)
     - top-final-11
     - top-final-12
   * - func and mbist setup
     - −47.6 ps (7 of 9,500 endpoints)
     - +14.8 ps
   * - hold, every mode (FF; SS)
     - +1.6 ps; +9.6 ps
     - +0.2 ps; +16.1 ps
   * - pins over the slew limit (flow report, SS)
     - 30
     - 10
   * - clk skew, port registers from the mean
     - 94.1 ps, 27.2 ps
     - 92.7 ps, 29.0 ps
   * - cells of the top's own, utilization
     - 26,341, 71.7%
     - 26,387, 71.7%

The worst setup path is now the register interface's read data
(``req_addr[0]`` to ``rsp_rdata[19]``, +14.8 ps), which runs from the
address decode in the south strip to the read multiplexer in the middle
channel and back. Its return net, driven by the second round's BUFx12f
``wire14256``, was rerouted with the neighbours of the changed cells and
now extracts at 43.6 fF with 494 ps of slew at ``_18114_/A2`` (320 ps in
top-final-11), the worst of the ten pins over the limit. Of the other
nine, two are inputs of the read multiplexer, four are inputs of the
repair's own buffers and three are register data pins
(``g_part[1].trunk_in_valid``, ``u_phase.delta_next[16]``,
``m_axis_iq_tdata[214]``).

.. image:: images/pni_top_final_12.png
   :width: 100%

Sign-off
--------

The top's full run with ``--record``, on the final database of the
finishing stage run again (below), took 54 minutes at 10 jobs::

  SIGNOFF OPEN pni_top (not signed off): 28 passed; open: electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-11
     - top-final-12
   * - setup, every mode (SS)
     - −47.6 ps (7 of 9,500 endpoints)
     - +14.8 ps, slack 78 of 78 items
   * - hold, worst mode and corner
     - +1.6 ps (FF)
     - +0.2 ps (FF)
   * - pins over the slew limit (SS, TT, FF)
     - 30, 25, 22
     - 10, 10, 10 (worst 494.2 ps at ``_18114_/A2``)
   * - ir, VDD and VSS against 2.0%
     - 0.99%, 0.97%
     - 0.99%, 0.97%
   * - rtl, drc (250 windows), lvs, routing, clocks
     - pass
     - pass
   * - power (functional workload)
     - 208.3 mW
     - 208.4 mW

A first full run on the 2.96 GB database took 81 minutes at 8 jobs. It
was set aside: its routing check's tile session was stopped by the
machine's memory limit while a probe of the guides ran beside it, and its
slack check, whose timing items all passed, failed on the pending row for
slack that no longer matched a miss. The row was taken out before the run
above.

The project's checks on the final database, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - pass: 48 of 48 items; setup +14.0 ps at SS in func and mbist (a
       path inside partition 3), hold +0.2 ps at FF in every mode
   * - floorplan, SLVT share
     - pass: widest channel 11.88 um, 2.4% SLVT of 312,875 cells
   * - chains
     - pass: top chains of 1,077 to 1,078 flops (0.09%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - clock trees
     - pass: 40 of 40 items, worst tree pin 180.0 ps
   * - scan shift
     - pass: all 36 chains flush
   * - MBIST through the TAP
     - pass: 16 of 16 macros done, none failed (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.912 mW (top); at 1.25 times the functional
       load (208.4 mW) the drops add to 1.65% on VDD and 1.62% on VSS
       against 3%

The partition was not rebuilt; its sign-off (SIGNOFF PASS on RTL 1444570)
stands. Not run in this session: the planted faults of the project's
checks, whose scripts did not change.

Later, on the same final netlists and databases, the simulation checks were
run again with their planted faults, and sign-off's placement and goals
checks alone for the die-area goals of commit 7741206:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - scan shift, MBIST through the TAP
     - the same as above, line for line
   * - scan shift, planted faults
     - the cut chain, the open clock and the held scan enable each reported
       (partition netlist)
   * - MBIST through the TAP, planted fault
     - macro 11 alone failed (status 0x55d55555), 16 of 16 done
   * - die area, sign-off goal
     - 122,334 um2 against 122,340 um2 (partition 10,306 against 10,310).
       The bench goals were not measured in that run.

Weaknesses found
----------------

* Every ECO repair session writes its database with the global route's
  guides added again to those that it read: ``5_9_eco_route`` holds
  535,684 guides, ``5_11_eco2_shift`` 1,468,794, of which 1,237,817
  repeat another guide of the same net. The database roughly doubles in
  each session, from 247 MB after the second round's route to 2.93 GB
  after the third round's, and the final database is 2.96 GB. The
  sessions' memory grows with it: the third round's routing session
  peaked at 37 GB. Commit 64ac5b7, after this run, makes each ECO session
  drop a guide that repeats another of its net before it saves. It was
  run on one session only: from top-final-11's second shift database with
  its repeats dropped (1,235,129 of 1,468,794, in 29 s), the capture
  session gave the same figures as in top-final-11 and wrote 78.9 MB from
  78.9 MB, where without the change it wrote 157 MB from 112 MB. A whole
  ECO round and its route have not been run with it.
* The finishing stage was run again on this run's third ECO route with
  commit 8d65964, which drops the repeated guides there too (79,511,925
  of them) and frees each guide's box as it reads it: without the latter
  the stage grew past 40 GB and was stopped. The final database fell from
  2.96 GB to 811 MB; the final netlist, DEF, SPEF, GDS and timing
  summary are the same as before, and the figures and checks in this
  record are those of the database that it wrote, except flat timing,
  clock trees, the SLVT share, scan shift and MBIST, which read the
  unchanged netlist and SPEF alone and were not run again.
* A fourth round was tried on this run's route for the ten pins over the
  slew limit. Its functional session found 23 nets over (with the
  margin), added 26 cells and read +17.2 ps of setup; its capture session
  was stopped by the machine's memory limit at 37 GB, on a database of
  11.5 GB, so the round has no result. It is not in the flow.
