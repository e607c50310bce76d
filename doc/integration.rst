Kestrel-PNI integration notes
=============================

The chip carries two Kestrel-PNI blocks, one per RF channel. This note
gives what chip integration must provide and what software must do. Ports
and registers are described in the Kestrel-PNI interface manual, whose
section Register map holds the register map. Each block decodes its own
16-bit AXI4-Lite address space, so the chip gives each block a base
address of its own.

Each figure names the run of the database that it was taken from. The run
table gives each run's commit. The top's figures are from run top-final-19, signed off with SIGNOFF PASS, and the partition's from part-final-10.

Outline and pins
----------------

The block is a 2:1 rectangle of 494.64 x 247.32 um (122,334 um2), wider than
tall. Signal pins are on three edges. The north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - edge
     - layer
     - span (um)
     - pins
   * - west
     - M4
     - y 1.55 to 245.77
     - ``s_axis_iq_tdata[255:0]``, ``s_axis_iq_tvalid`` (257)
   * - east
     - M4
     - y 1.45 to 204.92
     - ``m_axis_iq_tdata[255:0]``, ``m_axis_iq_tvalid`` (257), all below
       the keep-out
   * - south
     - M5
     - x 12.01 to 481.98
     - from west to east the AXI4-Lite ports, ``aclk``, ``aresetn``,
       ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,
       ``tdo_oe``, ``test_mode``, ``scan_en``, ``scan_in[35:0]``,
       ``scan_out[35:0]`` (198)

The spans are those of run top-final-19. The supply pins VDD and VSS are the
block's M9 straps.

Keep-out
~~~~~~~~

The 40 x 40 um area in the northeast corner (x 454.64 to 494.64 um, y 207.32
to 247.32 um) holds no cell and no shape on M1 to M7, in the final database
and in the GDS of run top-final-19. It is reserved for the process and
temperature monitor beside the DAC interface, which the chip places there.
The block's M8 and M9 power mesh runs over it.

Layers
~~~~~~

The block routes its signals on M1 to M7. M8 and M9 carry its power mesh
to the bumps.

Power
-----

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The block's grid and its drop analysis assume a square bump array at a
50 um pitch: five rows (y = 23.66 to 223.66 um) of ten bumps (x = 22.32 to
472.32 um). VDD and VSS alternate along a row and from one row to the next,
starting with VDD at the southwest bump, so each bump's four neighbours are
of the other rail. That gives 25 VDD and 25 VSS bumps, each with a 20 um pad
over the M9 straps.

The drop analysis feeds each bump at points 4 um apart along the M9 straps of
its net under its pad, 250 points on VDD and 250 on VSS.
``signoff/pni_top.power.toml`` lists them, generated from the top's grid by
``make top-bumps``. If the chip's bump map differs, its bumps replace these
feed points and the drop analysis must be run again.

Power by mode
~~~~~~~~~~~~~

The functional figure is sign-off's power check over the bench's workload
(all tones, full-scale I/Q) at TT. The MBIST figure is each level's logic
power over the test window of the MBIST simulation on the final netlists, at
TT, with the macros counted at 1.2 mW for each two-port and 0.6 mW for each
single-port macro, as the Kestrel-PNI specification counts them.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - mode
     - block
     - top's own logic
     - each partition
     - runs
   * - functional workload
     - 206.9 mW
     - 18.2 mW
     - 23.6 mW
     - top-final-19, part-final-10
   * - MBIST on all 16 macros
     - 79.3 mW
     - 9.1 mW
     - 8.8 mW
     - top-final-19, part-final-10

Static drop
~~~~~~~~~~~

Each level's drop is sign-off's, at the functional workload, with the top
fed from the 50 um bump array above. The drop at
load scales the heavier of the two modes (the workload) by 1.25 and adds
both levels, as ``make check-ir-load`` does.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - VDD
     - VSS
     - limit
     - runs
   * - partition, workload
     - 0.33%
     - 0.32%
     - 0.4%
     - part-final-10
   * - top, workload
     - 1.64% (11.5 mV)
     - 1.53%
     - 2.0%
     - top-final-19
   * - both levels at 1.25 times the workload
     - 2.46%
     - 2.31%
     - 3%
     - top-final-19, part-final-10

Clocks
------

``clk`` is the DAC rate over eight (1.0 GHz). ``aclk`` (500 MHz) and ``tck``
(up to 50 MHz) are asynchronous to it. Each clock enters on the south edge
and is balanced inside the block, so the chip delivers each to its port
only. In the scan modes the tester drives all three ports with one 100 MHz
clock.

The insertion delay is the delay from the port to the register clock pins,
as the project's clock check reports it in the functional mode at SS and FF
(run top-final-19, ``make check-clocks``). Skew is the spread between the
earliest and the latest pin of the group. The check does not report TT.

.. list-table::
   :header-rows: 1
   :widths: 32 24 24 20

   * - clock, sinks
     - SS mean (skew)
     - FF mean (skew)
     - pins
   * - ``clk``, top registers
     - 515.2 ps (95.7 ps)
     - 306.5 ps (37.4 ps)
     - 4,066
   * - ``clk``, partition registers
     - 514.9 ps (26.6 ps)
     - 313.6 ps (22.0 ps)
     - 22,024
   * - ``clk``, macros
     - 531.8 ps (10.3 ps)
     - 324.0 ps (9.5 ps)
     - 16
   * - ``aclk``
     - 525.3 ps (62.9 ps)
     - 297.8 ps (14.6 ps)
     - 175
   * - ``tck``
     - 536.7 ps (92.7 ps)
     - 306.5 ps (18.6 ps)
     - 180

The two blocks are the same layout, so their insertion delays match when the
chip's tree delivers ``clk`` to both ports at the same time.

Port timing
-----------

Budgets are counted from the mean clock arrival at the block's port
registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
loaded with 10 fF in every mode.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - ports
     - modes
     - clock
     - budget
   * - ``s_axis_iq_*``
     - func, mbist
     - ``clk``
     - input delay 400 ps (from the adjacent playback block, west edge)
   * - ``m_axis_iq_*``
     - func, mbist
     - ``clk``
     - output delay 500 ps (to the DAC interface across the die, east edge)
   * - ``s_axil_*``
     - func, mbist
     - ``aclk``
     - input and output delay 900 ps
   * - ``tms``, ``tdi``
     - func, mbist
     - ``tck``
     - input delay 10 ns, half the period
   * - ``tdo``, ``tdo_oe``
     - func, mbist
     - ``tck``
     - output delay 10 ns from the falling edge, on which they change
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func, mbist
     - ``clk``
     - 5 ns, with ``scan_in`` and ``scan_out`` over ten cycles
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - func, mbist
     - none
     - at most 1 ns from the pin to every register, no hold check
   * - every port
     - shift, capture
     - ``scan_clk``
     - input and output delay 5 ns, ``tdo`` and ``tdo_oe`` from the falling
       edge

The minimum delay of every budget is 0.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
every domain that it reaches. The Kestrel-PNI interface manual gives the
full behaviour under Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum low
     - note
   * - ``rst_n``
     - 32 ns
     - Core. Let E be the first ``clk`` edge that samples it high. The first
       beat taken is the one at E+5, and the register interface takes
       accesses within 12 ``aclk`` cycles of E.
   * - ``aresetn``
     - 32 ns
     - Register interface. Let A be the first ``aclk`` edge that samples it
       high. Accesses are taken from edge A+3 on, if the core is out of
       reset.
   * - ``trst_n``
     - 32 ns
     - TAP. Release it while ``tck`` is stopped or ``tms`` is high.

The three may be asserted together and released in any order. A shorter
pulse is not supported. ``clk`` and ``aclk`` must run while ``rst_n`` and
``aresetn`` are low, because the registers behind the synchronizers take a
synchronous reset and the 32 ns cover their stages.

Channel alignment
-----------------

The stream latency is 12 ``clk`` cycles on every beat of both blocks, so a
beat sampled at edge t is sampled by the receiver at edge t+12. Each block
counts beats and frames from its own edge E, and two blocks that leave reset
on the same edge E number their beats alike. Beat b is the one sampled at
E+5+b, and frame m holds beats 64m to 64m+63, so the first beat of frame m
reaches the DAC interface at edge E+17+64m in both. An update armed through
APPLY for the same frame in both blocks then takes effect on the same beat.

The block's constraints bound ``rst_n`` only as an asynchronous input (at
most 1 ns to every register, with no hold check), so they do not fix the edge
on which the release is seen. To align the channels, the chip must time the
release of ``rst_n`` at both blocks as a synchronous input of ``clk``, with
recovery and removal met at both flops of the core reset synchronizer
(``u_core_reset.stage1_reg`` and ``u_core_reset.stage2_reg``). Otherwise the
two blocks can leave reset one cycle apart, and their frames then differ by
one beat.

Software start-up
-----------------

1. Release the resets. Wait until ``s_axil_awready`` is seen (the core and
   every partition have left reset).
2. Load the tone tables while the engines are stopped: for every tone, AMP
   (mantissa, shift, enable), FREQ and PHASE. The broadcast window writes
   one word into all eight partitions.
3. Write the lane registers through the broadcast window, NCO_FREQ, and
   CONTROL.RUN = 1 (all shadow copies).
4. Read FRAME and write APPLY with FRAME + 3 or later. From that frame the
   engines run and the new lane values and NCO word apply.

A running tone can be retuned at any time (the write waits for the tone's
slot). To change its phase and frequency in the same frame, write
PHASE_STAGED and then FREQ. For two aligned channels, write the same APPLY
target to both blocks.

Production test
---------------

Scan uses 36 chains from ``scan_in[35:0]`` to ``scan_out[35:0]``, with
``test_mode`` high, ``scan_en`` high to shift and one 100 MHz clock on all
three clock ports. MBIST runs through the TAP. The Kestrel-PNI test note gives
the chains, the protocols and the results on the final netlists. March C-
and scan both leave the tone tables changed, so software loads them again
after any production test.

Hand-off
--------

``make handoff`` writes each level's set into ``build/handoff/pni_top`` and
``build/handoff/pni_part`` from the final databases: the netlist, SPEF, DEF,
GDS, LEF abstract, Liberty timing models at SS, TT and FF (``_slow``,
``_typical`` and ``_fast``), the SDC of each mode with the common file that
they read, and ``SHA256SUMS``, which lists the SHA-256 of every file in the
folder. The top's GDS holds the partitions' layout. The SDC files read their
common file by its path in the repository and use the sign-off command's
clock-arrival procedures, so they are read from the repository's root where
that command is installed.
