Kestrel-PNI test note
=====================

Kestrel-PNI is tested in production by full scan and by memory BIST. The
scan flip-flops are stitched into 36 chains after placement, four in each of
the eight partitions and four in the top. A March C- sequencer in each
partition tests its two macros at the core clock, and the TAP starts all 16
macros at once and reads their results. There are no ATPG patterns yet.

Each figure below names the run of the database or netlist that it was taken
from. The figures were measured on runs part-final-11 and top-final-20, which
rebuilt the delivered databases of part-final-10 and top-final-19 from an
empty build directory and gave the same sign-off figures. The run table gives
each run's commit.

Scan
----

Chains
~~~~~~

Bit k of ``scan_in`` and ``scan_out`` belongs to chain k. Chains 0 to 3 are
the top's own. Chain 4 + 4p + c is chain c of partition p (instance
``g_part[p].u_part``), followed in the top by one rising-edge exit flop
(``scan_exit_N`` for chain N) that stands beside the partition's
``scan_out`` pin.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 16 22

   * - chains
     - flops per chain
     - spread
     - limit
     - run
   * - partition alone, 0 to 3
     - 687, 687, 687, 688
     - 0.15%
     - 2%
     - part-final-11
   * - top's own, 0 to 3
     - 1,094 on each
     - 0%
     - 2%
     - top-final-20
   * - partition chains at the ports, 4 to 35
     - 688 (c = 0 to 2), 689 (c = 3)
     - 0.15%
     - 2%
     - top-final-20

The lengths are traced on the final databases by ``make check-chains``, which
also finds every lockup latch and exit flop and reports no flop off the
chains. The shift length and the inversion of each chain at the ports are
traced from the final netlists by ``make check-scan-shift``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 14 18

   * - chain at the ports
     - flops
     - shift cycles
     - inverts
     - run
   * - 0
     - 1,094
     - 1,093
     - no
     - top-final-20
   * - 1 to 3
     - 1,094
     - 1,094
     - no
     - top-final-20
   * - 4 + 4p + c, c = 0 to 2
     - 688
     - 688
     - no
     - top-final-20
   * - 4 + 4p + 3
     - 689
     - 689
     - yes
     - top-final-20

Chain 0 shifts in one cycle fewer than it has flops, because ``tdo_reg`` and
``tdo_oe_reg`` are falling-edge flops and stand next to each other on it. The
kit's scan flip-flop (``SDFHx1``) has only an inverted output, so the
inversion of a chain depends on its length and on any inverter in its path.
Inside the partition, chains 0 to 2 invert and chain 3 does not (part-final-11),
and the exit flop in the top inverts once more. Patterns must be generated
from the traced inversion of each chain, not from the flop count.

Ports
~~~~~

Every scan port is on the south edge, on M5. From west to east the order is
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[35]`` and
``scan_out[0]`` to ``scan_out[35]``, each bus in ascending bit order
(``scan_in[0]`` at x = 259.79 um, ``scan_out[35]`` at x = 481.98 um in run
top-final-20).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - port
     - dir
     - use in test
   * - ``test_mode``
     - in
     - 1 for the whole scan test. It bypasses the reset synchronizers and
       holds ``trst_n`` inactive.
   * - ``scan_en``
     - in
     - 1 to shift and 0 to capture. It is also the test enable of every
       clock gate.
   * - ``scan_in[35:0]``
     - in
     - chain inputs
   * - ``scan_out[35:0]``
     - out
     - chain outputs, each driven by a rising-edge flop
   * - ``clk``, ``aclk``, ``tck``
     - in
     - driven together by the tester's scan clock
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - in
     - held high

Lockup latches
~~~~~~~~~~~~~~

A ``DLLx1`` lockup latch stands wherever a chain passes from one clock domain
to another and at the exit of every partition chain. Each latch is clocked by
the domain that launches into it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 32 10 12

   * - latch
     - chain
     - crossing
     - clock
     - count
   * - ``scan_lockup_top_0``
     - 0
     - ``clk`` to ``tck``
     - ``clk``
     - 1
   * - ``scan_lockup_top_1``
     - 0
     - ``tck`` to ``aclk``
     - ``tck``
     - 1
   * - ``scan_lockup_top_2``
     - 0
     - ``aclk`` to ``clk``
     - ``aclk``
     - 1
   * - ``scan_lockup_0`` to ``scan_lockup_3`` of each partition
     - 4 to 35
     - partition chain exit to the top's exit flop
     - ``clk``
     - 32

Chain 0 holds every scan flop of the top's ``tck`` domain (177) and ``aclk``
domain (172) between its latches, and 745 ``clk`` flops. Chains 1 to 3 and the
partition chains hold ``clk`` flops only. The counts are from the scan stitch
report of run top-final-20, and the latches from ``make check-chains`` on its
final database and, inside the partition, on part-final-11's.

Registers outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - registers
     - count
     - reason
   * - both flops of each of the top's five reset synchronizers
       (``u_core_reset``, ``u_axi_reset``, ``u_axi_reset_in_clk``,
       ``u_tap_reset_in_clk``, ``u_tap.u_core_reset_sync``)
     - 10
     - They take an asynchronous reset, which no scan flop of the kit has,
       and ``test_mode`` bypasses them.
   * - partition
     - 0
     - The partition has no reset synchronizer.
   * - the 16 macros
     - 
     - Memories, tested by MBIST.

The TAP's flops with an asynchronous reset (controller state, instruction,
``tdo``, ``tdo_oe`` and the MBIST request) are on chain 0. Each is the kit's
asynchronous-reset flop with an ``AO22`` multiplexer ahead of D that
``scan_en`` switches to the scan input.

Shift and capture
~~~~~~~~~~~~~~~~~

The tester drives ``clk``, ``aclk`` and ``tck`` with one 100 MHz waveform
(``scan_clk``, 10 ns). Every input and output is timed at half that period
in the shift and capture modes, and ``tdo`` and ``tdo_oe`` change on the
falling edge as in functional use. The edges given for ``scan_in`` and
``scan_out`` are those of the flush simulation.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - signal
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``, ``aclk``, ``tck``
     - one 100 MHz waveform on all three
     - one pulse of the same waveform
   * - ``rst_n``, ``aresetn``
     - high
     - high
   * - ``trst_n``
     - high
     - high
   * - ``scan_in``
     - changed 2.5 ns after each rising edge
     - held
   * - ``scan_out``
     - strobed 2.5 ns before each rising edge
     - not strobed

With ``test_mode`` high the resets reach their registers straight from the
ports, so the shift constraints hold ``rst_n`` and ``aresetn`` high, since a
low reset would clear flops on the chains. In capture they may be driven as
ordinary inputs of ``scan_clk``.

Every mode holds ``scan_en`` constant, so no timing report covers a change of
``scan_en``. Leave one scan period without a clock edge after each change of
``scan_en`` until that transition has been timed.

The macros are not held in the scan modes. Their enables and write enables
come from flops on the chains, so shift and capture can write them. Load the
tone tables again after a scan test, as after MBIST.

Flush on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-scan-shift`` simulates each final netlist without timing in
Verilator at 100 MHz, with the ports set as in the table above, and shifts a
128-bit pattern through every chain. ``make check-scan-shift-planted`` cuts a
partition chain, opens a scan clock and holds one flop's scan enable low, and
must see each fault reported.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - netlist
     - result
     - run
   * - partition
     - all 4 chains flush
     - part-final-11
   * - top with the eight partitions
     - all 36 chains flush
     - top-final-20
   * - partition, planted faults
     - each of the three reported
     - part-final-11

Memory BIST
-----------

March C- as built
~~~~~~~~~~~~~~~~~

Each partition's sequencer (``pni_mbist``) drives its two-port
``fakeregfile_64x64`` and single-port ``fakeram7_64x21`` in parallel, one
operation per ``clk`` cycle, on the same address sequence. The two-port macro
is read through its read port and written through its write port. The data
background is solid. A write of 0 or 1 sets every bit of the word (64 or 21
bits), and every read is compared with the expected value over the whole
word.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - element
     - address order
     - operations
     - cycles
   * - M0
     - 0 to 63
     - w0
     - 64
   * - M1
     - 0 to 63
     - r0, w1
     - 128
   * - M2
     - 0 to 63
     - r1, w0
     - 128
   * - M3
     - 63 to 0
     - r0, w1
     - 128
   * - M4
     - 63 to 0
     - r1, w0
     - 128
   * - M5
     - 0 to 63
     - r0
     - 64

The 640 operations and the three-stage read compare take 643 ``clk`` cycles
from the start, 643 ns at 1.0 GHz, for every macro at once. A mismatch on
any read sets the fail flag of that macro, which is reported with ``done`` at
the end. The test leaves every word zero.

In the gate-level simulation of the partition's final netlist (part-final-11)
``bist_done`` rises 646 cycles after the start pulse at the partition's pin,
which includes the partition's input and output registers on the BIST pins.

TAP
~~~

The TAP follows IEEE 1149.1 and has no boundary scan. The instruction register
is 4 bits, Capture-IR loads 0b0001, and every bit is shifted in and out least
significant first.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 52

   * - instruction
     - code
     - data register
     - action
   * - IDCODE
     - 0b0001
     - 32 bits
     - Capture-DR loads 0x15049001. Selected in Test-Logic-Reset.
   * - MBIST_START
     - 0b1000
     - bypass
     - Starts March C- on all 16 macros at the ``tck`` edge that leaves
       Update-IR. Refused while the core is in reset, ignored while a test
       runs.
   * - MBIST_STATUS
     - 0b1001
     - 32 bits
     - Capture-DR loads the done and fail bits of every macro.
   * - BYPASS
     - 0b1111
     - 1 bit
     - Capture-DR loads 0. Every unlisted code also selects bypass.

The manufacturer field of IDCODE (bits 11:1) is zero.

In MBIST_STATUS, bit 2i is done and bit 2i + 1 is fail of macro i, and bit 0
leaves first. Macro 2p is the two-port and macro 2p + 1 the single-port macro
of partition p. A passing test of all 16 macros reads 0x55555555.

Start and status sequence
~~~~~~~~~~~~~~~~~~~~~~~~~

``tms`` and ``tdi`` change on the falling edge of ``tck`` and are sampled on
the rising edge. ``tdo`` changes on the falling edge and is read at the next
rising edge. ``test_mode`` and ``scan_en`` are low.

1. Hold ``rst_n``, ``aresetn`` and ``trst_n`` low for at least 32 ns and
   release them.
2. Give five ``tck`` cycles with ``tms`` high (Test-Logic-Reset), then stay
   in Run-Test/Idle with ``tms`` low until the core has left reset. The
   simulation gives 10 cycles.
3. Load MBIST_START, starting in Run-Test/Idle:

   .. list-table::
      :header-rows: 1
      :widths: 12 10 10 68

      * - ``tck``
        - ``tms``
        - ``tdi``
        - state after the rising edge
      * - 1
        - 1
        - 
        - Select-DR-Scan
      * - 2
        - 1
        - 
        - Select-IR-Scan
      * - 3
        - 0
        - 
        - Capture-IR
      * - 4
        - 0
        - 
        - Shift-IR
      * - 5 to 7
        - 0
        - 0, 0, 0
        - Shift-IR, instruction bits 0 to 2
      * - 8
        - 1
        - 1
        - Exit1-IR, instruction bit 3
      * - 9
        - 1
        - 
        - Update-IR
      * - 10
        - 0
        - 
        - Run-Test/Idle. The test is requested at this edge.

   Each partition starts 5 to 7 ``clk`` edges after edge 10 and ends 643
   cycles later.
4. Load MBIST_STATUS with the same ten cycles and ``tdi`` 1, 0, 0, 1 on
   cycles 5 to 8, and stay in Run-Test/Idle.
5. Read the status: ``tms`` 1 (Select-DR-Scan), 0 (Capture-DR), 0 (Shift-DR,
   the status is taken at this edge), then 32 cycles that each read one bit
   of ``tdo`` at the rising edge, with ``tms`` 0 on the first 31 and 1 on the
   last (Exit1-DR), then ``tms`` 1 (Update-DR) and 0 (Run-Test/Idle). The
   Capture-DR edge must be at least the fourth rising edge of ``tck`` after
   the status reaches the TAP, which is 653 ``clk`` cycles plus 1 ns after
   edge 10 of MBIST_START (714 ns at a 50 MHz ``tck`` that runs
   throughout). With ``tck`` stopped, at least one rising edge in
   Run-Test/Idle must come after that time, before Select-DR-Scan. The 653
   cycles are the latest start (7), the test (643) and three ``clk``
   registers that carry the status to the TAP. The four edges are the two
   synchronizer stages, the cycle for which done must be high before its
   fail bit is taken, and the capture itself.

At a 50 MHz ``tck`` that runs throughout, the simulation of top-final-20's
netlist captures the status 720.0 ns after edge 10, which is 36 ``tck``
cycles. Done and fail read 0 while a test runs and after
a core reset. March C- leaves every table word zero, so the tables must be
loaded again before functional use.

Results on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-mbist-gates`` runs the sequence above in Icarus on the final top
netlist with the eight copies of the final partition netlist and the
project's macro models, without timing. ``make check-mbist-gates-planted``
runs it again with bit 8 of the read data of one macro stuck at 1 (the
single-port macro of partition 5, macro 11) and must see that macro fail and
no other.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - run
     - result
     - netlists
   * - check-mbist-gates
     - 16 of 16 macros done, none failed, status 0x55555555
     - top-final-20, part-final-11
   * - check-mbist-gates-planted
     - 16 of 16 done, macro 11 alone failed, status 0x55d55555
     - top-final-20, part-final-11

Not covered
-----------

* No ATPG patterns exist and no stuck-at or transition fault coverage is
  known, because the flow has no ATPG tool. The chains are shown to shift and
  no capture is simulated.
* The gate-level simulations of scan and MBIST carry no timing. At-speed
  MBIST rests on static timing of the ``mbist`` mode (setup +24.5 ps at SS
  in top-final-20, +8.6 ps in part-final-11, and +8.0 ps in flat timing
  across both levels), and shift and capture on that of their modes.
* No timing report covers a change of ``scan_en``.
* The macros have no scan bypass, so scan neither observes the logic that
  drives their inputs nor controls the data that they return. MBIST runs
  through the BIST side of the wrappers' multiplexers, so the functional
  paths into and out of the macros are not tested in production.
* MBIST is shown to find a read bit stuck at 1 in one single-port macro on
  the final netlist, and a stuck read bit in the RTL bench's ``mbist_fault``
  run. It is not shown to find coupling, address decoder or retention
  faults.
* The macros are the kit's abstract models with a typical timing view only.
  Every result above rests on the project's own simulation models of them.
* There is no boundary scan, so the block's I/O connections on the chip
  cannot be tested through the TAP.
