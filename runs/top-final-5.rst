top-final-5: narrow rail stacks, clock balance on the extracted layout
======================================================================

In top-final-4, 61 of the 62 violations that the detailed route left were
M3 wires against the supply at the ends of the rails' via stacks, and
after extraction the input bank's 256 registers arrived 52 ps before the
clk mean, which set the hold misses and the port registers' spread. Its
worst setup path carried the register interface's read data across the
south row of partitions.

Changes that went into this run:

* RTL (ccf5c3c): the partitions' answers (valid, error and the gathered
  read data) are registered once more in the south strip before the
  completion logic, so that the wire across the south row and the logic
  take a cycle each. A partition access answers one cycle later. The
  top's bench (17 of 17), coverage, mutants and the four-state check
  passed on it.
* Grid (455abb1): the stacks from the M2 rails to the M7 straps are two
  cuts wide (``VIA23_1_2_78_78`` to ``via6_7_544_36_1_2_78_78``), so that
  each blocks about four M3 tracks rather than 14.
* ECO (cbd83aa): a first ECO stage, ``5_3_eco_clock``, balances the clk
  groups again on the extracted layout and gives slow leaves a larger
  buffer; the repair stages follow it.
* Global route (18ba7e8): the setup gate for the detailed route is a
  setting, ``TOP_GRT_SETUP_GATE_PS``.

Placement and the clock tree
----------------------------

Placement gave −12.4 ps at SS on ideal clocks, with 798 of the middle
group's 1,465 registers inside the middle channel; half of the phase
path's registers (642 of 1,335 in ``u_phase``) stood in the south strip,
as in top-final-4 (676). At the tree stage setup was −117.2 ps before
repair and −35.0 ps after, hold +4.4 ps at FF, and the clk port registers
lay up to 63.1 ps from the mean on placement parasitics.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-final-4
     - top-final-5
   * - overflow
     - 0
     - 0
   * - setup before repair (SS)
     - −151.0 ps
     - −189.4 ps
   * - setup at the stage's end (SS)
     - −18.3 ps
     - −132.6 ps
   * - hold at the stage's end (FF)
     - +5.0 ps
     - +5.0 ps

The worst path runs from ``u_phase.base[2]`` to ``u_phase.shared_lower[16]``,
the 18-bit sum of three words that all lanes share. Synthesis of the new
netlist mapped it as an 18-level chain, and its cells lie in three places:
two of them at y = 18 um in the south strip beside ``u_phase.ramp[11]`` and
``u_phase.delta_step[8]``, others at y = 93 um in the central column
channel, the rest in the middle channel. The same path read −15.2 ps at
top-final-4's global route and −84.5 ps after its extraction.

Three placements that held the phase registers in the middle channel
were tried on this netlist and not kept:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - registers held in the middle channel
     - result
   * - each lane's registers beside its partition's column, the shared
       ones free
     - −186.4 ps at placement: the shared registers spread up and down
       the central column channel to both strips
   * - the lanes' registers (but the next frame's multiples) and the
       shared ones in one block east of the crossing
     - −249.9 ps at placement, from ``nco_shadow`` in the south strip to
       the lanes' ``nco_multiple_next``
   * - the shared ones alone, in that block
     - −92.3 ps at placement, and 6,709 overflows at global route around
       the block

The run was therefore routed past the global route's gate, to see the
layout with the new grid (``TOP_GRT_SETUP_GATE_PS=150``).

Detailed routing
----------------

The detailed route ran at 14 threads with a cap of ten passes
(``TOP_ROUTE_END_ITER=9``) and ended clean after five, in 66 minutes::

  top-final-5  10,310   2,250   1,498      80       0
  top-final-4  15,864   5,067   3,912     752     337     187      81      62

No antenna violation, no unrouted net and no wire above M7 remained
(408,318 um of wire). With the stacks two cuts wide, nothing was left at
the rails.

Clock balance and repair on the extracted layout
------------------------------------------------

The first ECO stage found five groups more than 12 ps before the clk mean
of 483.3 ps at SS and delayed them with eight buffers in two rounds; four
slow leaves took the next larger buffer, and two of them still see more
than 60 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (SS, extracted; new nets by their pins)
     - before
     - after
   * - clk insertion, min to max (skew)
     - 431.4 to 552.1 ps (120.7)
     - 454.9 to 552.1 ps (97.2)
   * - clk port registers, farthest from the mean
     - 51.9 ps
     - 39.0 ps
   * - partitions' registers after the top's
     - 8.0 ps
     - 1.1 ps

The repair stages then ran in turn:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - before
     - after
     - cells added
   * - func, setup at SS
     - −144.1 ps
     - −144.1 ps
     - 1,220
   * - func, hold at FF
     - −34.9 ps
     - +5.0 ps
     -
   * - shift, hold at FF
     - −26.8 ps
     - +5.1 ps
     - 226
   * - capture, hold at FF
     - −43.8 ps
     - +5.0 ps
     - 176
   * - mbist, hold at FF
     - +5.0 ps
     - +5.0 ps
     - 0

Setup did not move: the worst paths are the shared sum's, from
``u_phase.base[2]`` to ``u_phase.shared_lower[14]``, whose cells lie apart,
and the repair may only resize and add buffers on a routed layout.

The ECO route, incremental this time, kept every wire but those of the
1,744 changed cells' nets. It swept the whole die at each pass and, capped
at five passes (``TOP_ECO_ROUTE_END_ITER=4``), left 22 violations in 43
minutes::

  7,641     637     397      71      22

A second session took the failed database up as it stands
(``TOP_ECO_FROM_5_8_eco_route=5_8_eco_route_failed``, 8079e54) and left 14
after five more passes (22, 22, 22, 16, 14). 21 of the first session's 22
lay in one spot of the south strip at the foot of the central column
channel (x = 234 to 241 um, y = 16 to 18.5 um), where the hold buffers of
the repair met the clock's feed chain and the column's signals. The top
was therefore finished from the clean detailed route, without the
balance and the repair (``make top-final top-views TOP_GRT_SETUP_GATE_PS=150
TOP_ROUTE_END_ITER=9 TOP_FINISH_FROM=5_2_route``).

After extraction
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (the flow's own timing)
     - top-final-4
     - top-final-5
   * - router violations
     - 62
     - 0
   * - func setup (SS)
     - −108.4 ps
     - −147.4 ps
   * - hold, every mode (FF)
     - −51.4 ps
     - −43.2 ps
   * - clk insertion at SS, mean and skew
     - 502.5 ps, 122.8 ps
     - 483.3 ps, 120.7 ps
   * - clk port registers, farthest from the mean (SS)
     - 68.1 ps
     - 51.9 ps
   * - clock slew at register pins, worst (SS)
     - 73.8 ps
     - 69.1 ps
   * - cells of the top's own, utilization
     - 23,441, 71.4%
     - 23,212, 71.4%

The worst setup paths are the phase path's: the shared sum (−147.4 ps,
``u_phase.base[2]`` to ``u_phase.shared_lower[16]``), the next frame's
multiples (−85.0 ps, ``u_phase.delta_next[24]`` to
``u_phase.delta_multiple_next[5][31]``) and the frame's step (−74.8 ps,
``u_phase.phi_old[0]`` to ``u_phase.delta_next[28]``). The register
interface's read data, top-final-4's worst path, no longer appears among
them. The worst hold paths run from the input bank to the trunk registers
of partition 0 (−45.2 ps at SS, ``in_data[2]`` to
``g_part[0].trunk_in_data[2]``), which the clock stage of the ECO had
closed (+5.0 ps at FF after its repair) on a database that did not route
clean.

.. image:: images/pni_top_final_5.png
   :width: 100%

Sign-off
--------

Sign-off's full run on top-final-5 (46 minutes at 10 jobs, with
``--record``) ended with SIGNOFF FAIL and 23 checks passed. routing and
lvs found nothing and failed only on their pending rows, which were then
removed. drc passed on the 250 of the die's 1,250 windows that it draws,
and ir read 1.00% on VDD and 0.98% on VSS against 2.0%, as in
top-final-4. levels failed since the partition's sign-off report is older
than ``rtl/pni_regs.sv``, which the register stage changed. The
partition's full run was then made again on this RTL and gave SIGNOFF
PASS (28 checks passed, record 16 of 16). A second top run of every check
but drc, after both, gave SIGNOFF PARTIAL with 26 passed, routing, lvs,
levels and record (18 of 18 items) among them, and slack, clocks and
electrical open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - top-final-4
     - top-final-5
   * - func setup (SS)
     - −108.4 ps
     - −147.4 ps
   * - hold, worst mode (FF)
     - −51.4 ps
     - −43.2 ps
   * - removal in capture (SS)
     - met
     - −17.8 ps (``aresetn`` to ``u_axi_reset_in_clk.stage2_reg``)
   * - clk port registers, farthest from the mean (SS)
     - 68.1 ps (217 of 560 over)
     - 51.9 ps (18 of 560 over)
   * - clock pins over 60 ps of slew (TT)
     - 27 of 4,111, worst 67.8 ps
     - 4 of 4,159, worst 61.1 ps
   * - pins over the slew limit (SS)
     - 703
     - 631
   * - shorts in the routing check, in lvs
     - 44, 2
     - 0, 0

The project's checks on the final databases, each run in this session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan, SLVT share
     - pass: 2.4% SLVT of 309,700 cells
   * - chains
     - pass: top chains of 1,028 to 1,029 flops (0.10%), partition chains
       of 688 to 689 with the exit flop (0.15%)
   * - scan shift, MBIST through the TAP
     - pass: all 36 chains flush; 16 of 16 macros done, none failed
       (status 0x55555555)
   * - MBIST power, drop at load
     - pass: MBIST logic 8.202 mW (top) and 7.166 mW (partition); at 1.25
       times the functional load (208.8 mW) the drops add to 1.66% on VDD
       and 1.63% on VSS against 3%
   * - clock trees
     - pass, 40 of 40 items: worst tree pin 147.7 ps at SS against 320
       (top-final-4: 222.6 ps)
   * - flat timing
     - fail: setup −147.4 ps at SS in func and mbist, hold −45.2 ps at SS
       and −43.2 ps at FF in every mode, the same paths as sign-off's;
       38 of 48 items pass

Next
----

The grid is no longer the cause of any violation, and the clock balance
on the extracted layout works, so what remains is the phase path's
timing and the ECO route. The phase path's shared sum, the next frame's
multiples and the frame's step each take one cycle across wires that the
placement leaves long, and the trials above show that holding its
registers in the middle channel moves the miss rather than removing it.
The sums need their operands in fewer words or a stage of their own (the
frame's constants change once a frame, so their multiples can take more
than one cycle, with a proof or an assertion). The ECO route needs room
at the foot of the central column channel, where its violations stood.

Not run in this session: the planted faults of the project's checks,
whose scripts did not change.
