Kestrel-PNI verification
========================

The top-level testbench ``pni_tb`` holds one ``pni_top`` with its default
parameters and checks it against the reference model in package
``pni_model``. The model is written from *Kestrel-PNI interface* alone.
It holds the tone tables, the staging registers and every core register,
steps the engines one slot per ``clk`` edge and computes each output beat
when its input beat is sampled. The sine table is built from its definition
with ``$sin`` and rounding half away from zero.

Every run compares every output beat, valid or not, in every ``clk`` cycle
after reset, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Each run prints
``FIGURE latency_cycles N``, measured on every valid beat as the distance
from its input edge to its output edge, and fails unless all beats show the
same latency of 12 cycles.

Testbench
---------

The clocks are free running, with phases chosen so that no rising edge of
``aclk`` or ``tck`` ever meets one of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - clock
     - period
     - note
   * - ``clk``
     - ``+period_ns`` (1.0 ns)
     - First rising edge at 0.25 ns.
   * - ``aclk``
     - 2.001426 ns
     - Its phase to ``clk`` drifts by one ``clk`` period every 700 ``aclk`` cycles.
   * - ``tck``
     - 20.0074 ns
     - Stopped only in the ``trst_n`` test.

Inputs are driven on the falling edge of their own clock. Outputs are
sampled before the next rising edge, so a value sampled there is the value
the receiver takes at that edge. The register interface is driven by one
bus process, so that at most one access is on the bus, except where a test
presents channels together on purpose. A second process watches the
AXI4-Lite channels in every cycle, and a TAP model follows ``tms`` on every
rising edge of ``tck`` and checks ``tdo`` and ``tdo_oe`` after every falling
edge.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - signal
     - check
   * - ``m_axis_iq_tvalid``
     - Equal to the model in every cycle, and low for beats sampled before E+5.
   * - ``m_axis_iq_tdata``
     - Equal to the model on every valid beat, and zero whenever valid is low.
   * - BVALID, RVALID
     - Held with BRESP, RRESP and RDATA unchanged until their ready, and
       never raised without an access in progress.
   * - AWREADY, WREADY
     - Once high, high until their handshake, unless a core reset or a read
       handshake comes between.
   * - handshakes
     - No AW, W or AR handshake between the start of an access and the
       handshake of its response. No read is taken while both halves of a
       write are presented and not yet taken, unless the write is taken in
       the same cycle.
   * - responses
     - BRESP, RRESP and RDATA as the model gives them, including DECERR,
       SLVERR and the value of table reads at the slot of their tone. RDATA
       is 0 with every error response.
   * - table access timing
     - No response before the slot of the tone while the engines run, nor
       before the end of a running MBIST.
   * - readies in reset
     - AWREADY, WREADY and ARREADY low from the fourth ``aclk`` edge after
       ``rst_n`` falls while it stays low, and every ready and valid output
       low while ``aresetn`` is low.
   * - ``tdo_oe``
     - High exactly in Shift-IR and Shift-DR, and low while ``trst_n`` is low.
   * - ``tdo``
     - In Shift-IR and Shift-DR the bit the TAP model expects. Neither
       ``tdo`` nor ``tdo_oe`` changes on a rising edge of ``tck``.

Tolerances
----------

Where the specification allows a range, the bench accepts the whole range
and nothing more.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - accepted
   * - outputs after ``rst_n`` falls
     - Valid low and data zero from the second ``clk`` edge after the fall.
       Compared with the model again 24 edges after the fall, and low
       until E+16.
   * - readies after ``rst_n`` falls
     - Low from four ``aclk`` periods after the fall.
   * - AXI4-Lite outputs after ``aresetn`` falls
     - Low from the first ``aclk`` edge.
   * - table access while the engines run
     - Arrival 5 to 12 ``clk`` edges after the handshake. A read whose slot
       falls in that window may return the word of either frame.
   * - FRAME
     - Any frame number seen from the handshake to the response.
   * - STATUS and APPLY.pending
     - Any value held within 4 ``clk`` edges of the read.
   * - MBIST
     - Each partition starts 5 to 7 ``clk`` edges after the ``tck`` edge
       that leaves Update-IR and ends 643 cycles later. The TAP shows the
       status 64 ``clk`` edges after the end (three ``clk`` registers and
       three ``tck`` cycles). Frames that overlap the test are not
       compared.
   * - access after a reset
     - Accepted exactly at A+3 after ``aresetn``, and within 12 ``aclk``
       cycles of E after ``rst_n``.

Runs
----

The runs are listed in ``tb/runs.txt``, one set of plusargs a line. The
simulator adds ``+period_ns=1``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - asserts
   * - ``workload``
     - All 512 tones enabled with random phases, frequencies and
       amplitudes, loaded through the broadcast window and then changed
       in each partition, random lane registers per partition, the NCO on
       and full-scale random samples in every cycle. Over 4,096 cycles the
       output matches the model and carries 8.0 samples per cycle, printed
       as ``FIGURE samples_per_cycle``.
   * - ``corners``
     - Samples at +32767, -32767 and -32768 rotated through the whole circle
       by the NCO alone, at half gain so that a wrapped 17-bit rotation
       result shows at the output, then at unit gain and with cross terms.
   * - ``retune``
     - PHASE, FREQ, AMP, PHASE_STAGED with FREQ, and reads of each, while
       the engines run, issued where the slot of the tone lies outside the
       arrival window, then accesses whose slot lies just before or just
       after that window. The staging register is replaced by a second write,
       left alone by a FREQ write to another tone, merged by a FREQ write
       to its tone, and reads 0 after the merge, also through the broadcast
       window.
   * - ``regmap``
     - Reset value and read-back of every register and of the lane registers
       of every partition and the broadcast window, read-only registers and
       the read-only bit of APPLY, tables with the engines stopped, a staged
       word and then its complement merged through the broadcast window and
       read back as PHASE in every partition, DECERR for unmapped and
       misaligned addresses, SLVERR for every strobe other
       than 0xF, AW before W, W before AW, a read and a write waiting
       together, back-pressure on B and R with an access waiting behind it,
       and a passed APPLY target.
   * - ``reset_core``
     - ``rst_n`` alone while the engines run: a table read and a table write
       waiting for their slots end with SLVERR (RDATA 0), the response waits
       for its ready, registers return to their reset values, tables keep
       their words, the beat at E+4 is dropped and the one at E+5 taken, and
       an access presented during the reset is taken within 12 ``aclk``
       cycles of E.
   * - ``reset_axi``
     - ``aresetn`` alone: a table write that reached the core completes and
       its response is dropped, a W taken before its AW is cleared, a read
       waiting for its slot and a held write response are dropped, and the
       access in the first cycle after each reset is taken at A+3. Core
       registers and the stream carry on.
   * - ``reset_tap``
     - ``trst_n`` alone with ``tck`` stopped, from random TAP states, from
       Shift-IR holding MBIST_START and from the middle of an IDCODE scan,
       with stream and register traffic running: ``tdo_oe`` falls, IDCODE
       is selected on the first cycle after, and no test is started.
   * - ``reset_all``
     - All three resets at their minimum length from the first instant, then
       again with the assertion at every ``aclk`` cycle of a register access
       in flight, in random order: the old access gives no response, the next
       one is taken from A+3 and within 12 ``aclk`` cycles of E, registers
       hold their reset values and the first beat is the one at E+5.
   * - ``mbist``
     - IDCODE, BYPASS and two other codes as bypass, each scanned twice in
       a row with the first scan ending on a 1, so that the second shows
       the 0 loaded at Capture-DR, Test-Logic-Reset by five cycles of
       ``tms`` high, MBIST_START refused while ``rst_n`` is low, a
       test with the engines stopped during which a table read waits, a
       test with the engines running during which ``trst_n`` and a second
       start do not disturb it, MBIST_STATUS 0 while running and done
       without fail for every macro after, tables read zero, the engines
       go on with them, and a core reset clears the status.
   * - ``mbist_fault``
     - Every two-port macro and the single-port macro of partition 2 read
       back a stuck bit 7. ``+stuck_regfile``
       (two-port) or ``+stuck_ram`` (single-port) makes faulty each macro
       whose instance path contains its text, so ``u_table_phase`` names
       the two-port macro of every partition and ``g_part[P]`` one
       partition, and ``+stuck_bit`` and ``+stuck_value`` give the bit and
       its level. The memory models read these plusargs themselves, so the
       fault lands in the RTL and in the netlists alike. Two tests run
       through the TAP with the engines stopped, each followed by a core
       reset. After each test every macro shows done and exactly the faulty
       macros show fail (macro 2p of every partition p, and macro 5), and
       after each reset MBIST_STATUS reads 0.
   * - ``apply``
     - Updates at exactly three frames, a target replaced by an earlier and
       by a later one, a passed target that waits until replaced, a stop and
       a restart of the engines, offset and saturation limits in every
       direction, FRAME, STATUS and APPLY.pending, and valid gaps from none
       to all.
   * - ``soak``
     - A random mix of retunes, lane and NCO updates, register reads and
       changes of the valid rate while the engines run.

Reading of the specification
----------------------------

The bench takes these readings where the specification leaves a choice.

* A FREQ write with the engines stopped also merges a staged phase.
* A read and a write waiting in the same cycle may both be taken in that
  cycle, as long as the read returns the written value.
* A read of PHASE_STAGED while the register holds another tone is not
  checked.

Known weaknesses
----------------

* The frame counter is never taken through its wrap of 65,536 frames.
* Table writes whose slot falls inside the arrival window are not issued, so
  the choice between the two frames is not checked for writes.
* The slot of a tone is seen only through the arrival window, so a slot
  that moves by a cycle or two inside the slack of that window passes.
* The fault run sticks one read bit of one kind of macro, so MBIST is not
  shown to find coupling or address faults.
* After ``rst_n`` falls, the stream outputs are not judged at the first
  ``clk`` edge, and for the 24 edges after it they are checked for valid
  low and data zero only, not against the model.
* ``scan_en``, ``test_mode`` and ``scan_out`` are not exercised, because
  ``scan_out`` differs between the RTL and the netlist.
* Reset pulses shorter than the minimum are not applied.
* A mutant that changes only a partition's pins, and nothing at the top's
  ports, cannot fail the bench, since the partition has no bench of its own.
* The three clocks keep nearly fixed ratios, so crossings see the phases
  that the slow drift of ``aclk`` and ``tck`` reaches.

Surviving mutants
-----------------

Sign-off's mutant check passed at both levels on the RTL of commit
496c7ea (partition, run part-final-5), 2349d0a (top, runs top-final-2
and top-final-3), ccf5c3c (top, run top-final-5), 3996da0 (top, run
top-final-6) and 1444570 (top, run top-final-8), and those runs left the
six mutants below alive. The top's draw is made on the flattened design,
so a mutant of a partition module lies in ``g_part[0]`` alone, while the
partition's draw changes all eight copies. Each mutant was also planted in
a copy of the RTL of commit 1444570, and the twelve runs were repeated on
it with the bench before and after commits 3b154a4 and 1a37cb8.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - mutant
     - drawn in
     - outcome
   * - ``pni_engine`` ``s3_staged[8]`` stuck at 0
     - top-final-2, top-final-3
     - Killed by ``regmap`` since commit 3b154a4. On RTL 1444570 the
       earlier bench also fails on it, because two of its merges read back
       through the broadcast window happen to hold bit 8.
   * - ``pni_tap`` bypass capture state inverted
     - every top run
     - Killed by ``mbist`` since commit 1a37cb8. The inverted bit makes the
       compare match Capture-IR, so the bypass flop keeps the last bit
       shifted into it.
   * - ``pni_mbist_ctl`` status kept through a core reset
     - every top run
     - Equivalent at the ports.
   * - ``pni_engine`` read enable stuck on
     - every top run
     - Equivalent at the ports.
   * - ``pni_part`` ``last_pipe`` reset value 0x04
     - part-final-5
     - Equivalent at the top's ports.
   * - ``pni_part`` ``phase_strobe`` without its reset
     - part-final-5
     - Equivalent at the top's ports.

No test is written for the equivalent mutants, since no port or register
can show them in any run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port shows it
   * - ``pni_mbist_ctl`` status kept through a core reset
     - The status follows the done and fail registers beside the
       partitions, which the core reset clears at the first ``clk`` edge
       after ``rst_n`` falls, so the mutant clears the status one edge
       later than the design. The TAP's status synchronizer is held in
       reset by ``rst_n`` from the instant it falls until two ``tck`` edges
       after it rises, so no capture can see that cycle.
   * - ``pni_engine`` read enable stuck on
     - With the engines stopped the two-port macro then reads the held
       tone's word in every cycle. Each user of the read data is qualified
       by a flag that is set only after a cycle in which the design reads
       the macro as well: the term by the tone flag, the table answer by
       the take flag, the write-back by its write enable and the March C-
       compare by its own read flag, while the wrapper gives the macro to
       the BIST. Only the macro's pins and its power change.
   * - ``pni_part`` ``last_pipe`` reset value 0x04
     - A partition with the mutant strobes once a few edges after its
       reset ends, with the accumulator still at its reset value of 0. The
       phase path takes a frame value only when all eight strobes are high
       together. In the top's draw partition 0 strobes alone and is
       ignored. In the partition's draw all eight strobe together, and 0 is
       loaded into both frame registers, which the core reset has already
       cleared.
   * - ``pni_part`` ``phase_strobe`` without its reset
     - For one edge after the partition's reset falls the strobe still
       takes the accumulator's frame-end flag, which is held at 0 after
       that. The partition's reset is the core reset five edges later, so
       the top's strobe registers and the phase path are already held in
       reset by then.

On the copies with these four mutants, every output port of ``pni_top``
took the same values at the same instants as on the real RTL in all twelve
runs. The mutated signal itself differed in those runs, except for
``phase_strobe`` without its reset, since no run has a core reset reach the
partitions in the cycle before a strobe.

Sign-off's function checks were run at both levels on commit 7741206,
before the two tests, and on commit 1a37cb8, with the RTL of commit
1444570. Both levels drew the same mutants in both runs, and the bench,
coverage and mutants checks passed in all four.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - level
     - commit
     - mutants caught
     - control mutants caught
     - survivors
   * - top
     - 7741206
     - 27 of 30
     - 20 of 20
     - bypass capture, MBIST status, read enable
   * - top
     - 1a37cb8
     - 28 of 30
     - 20 of 20
     - MBIST status, read enable
   * - partition
     - 7741206
     - 29 of 30
     - 19 of 20
     - ``last_pipe`` reset value, ``phase_strobe`` reset
   * - partition
     - 1a37cb8
     - 29 of 30
     - 19 of 20
     - ``last_pipe`` reset value, ``phase_strobe`` reset

The top's draw also holds ``s3_staged[8]`` stuck at 0, which ``regmap``
catches in both runs, and the bypass capture mutant, which ``mbist``
catches on commit 1a37cb8.

One mutant outside both draws was planted in a copy of the RTL of commit
2b28b00: in ``pni_regs`` the read word's condition became
``to_top && top_known || !req_write``, so that every read outside the top's
window returns the top register that address bits 11:0 select, with
DECERR. Sign-off's bench check on that copy, with the bench of commit
5fbbd17, fails ``regmap`` at its reads of 0x5000 and 0x6000, whose RDATA
is the ID value. The other eleven runs pass.

Project checks
--------------

Sign-off does not trace scan chains, simulate MBIST on the final netlist,
time across the hierarchy or measure the floorplan targets, so the project
checks these itself. Each check prints a PASS or FAIL line per item, exits
non-zero on a miss, and has planted faults that it must report, run by the
same target with ``-fault`` appended (``-planted`` for the three
simulation targets). ``make signoff`` runs them beside the top's sign-off,
and the drop check, which reads both levels' sign-off reports, after it.
CI runs the four-state check, the MBIST status crossing, the floorplan
check on the placed partition and the wire fit's synthetic case.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - holds
     - planted fault
   * - ``xcheck`` (CI)
     - No control output is unknown after reset, in a four-state Icarus
       simulation of the RTL.
     - the core register block's state without its reset
   * - ``check-status-crossing`` (CI)
     - Every MBIST_STATUS capture shows each macro's done with the fail bit
       of the latest test that ended, fail 0 with done 0, and done 0 while
       the macro's test runs; every macro done with its fail bit five
       ``tck`` periods after the end. The bench holds the TAP and the MBIST
       controller with a partition model. Its synchronizer model takes each
       changed bit at that edge or the next at random. Trials run at 50 MHz
       with the capture swept from four ``tck`` cycles before the end to seven
       after, at ``tck`` periods of 21 to 400 ns, at periods longer than a
       test (so that ``tck`` may never see done fall), and with the
       partitions clearing their status late, across a capture.
     - the TAP capturing the synchronized word directly
   * - ``check-floorplan-final``
     - Partition utilization 49.7% to 52% as sign-off counts it, channels
       at most 12 um, the keep-out free of cells and of M1 to M7 shapes, pin
       sides of every partition copy, a 2:1 die, signal layers (M6 in the
       partition, M7 at the top) on the routed databases.
     - an M7 wire in the partition, a wire in the keep-out
   * - ``check-chains``
     - Every chain traced from ``scan_in`` to ``scan_out``, lengths within
       2% at each level, a ``DLLx1`` lockup latch at every change of clock
       domain and partition boundary, and the rising-edge exit flop after
       each partition chain, within 20 um of the partition's pin.
     - a skipped lockup latch, a flop of a foreign clock, a missing latch
       at the top, exit flops in the south strip
   * - ``check-scan-shift``
     - A 128-bit pattern flushes through every chain of both final netlists
       at 100 MHz, with the length and inversion traced from the netlist.
     - an open scan input, an open clock, a held scan enable
   * - ``check-mbist-gates``
     - March C- through the TAP at the core period on the final top netlist
       with the partitions' netlists: every macro done, none failed.
     - a stuck bit in one macro, which alone must fail
   * - ``mbist-power``
     - Each level's logic power during MBIST from that run, for the drop at
       load.
     - a pin left without activity
   * - ``check-ir-load``
     - Both levels' measured drops, scaled to 1.25 times the heavier of the
       workload and MBIST with every macro at 1.2 or 0.6 mW, added, within
       3% per rail. A static drop is linear in load, which is why the
       measured drops may be scaled.
     - a heavier MBIST load, a missing power file
   * - ``check-flat-timing``
     - Setup and hold per mode at SS and FF, with the top's netlist and the
       partition's in its eight instances, each with its own SPEF, one
       corner a session; every net annotated, every instance linked, every
       register clocked.
     - a setup miss, a net without parasitics, a missing file, an unlinked
       cell, a gated clock
   * - ``check-clocks``
     - Insertion and skew of each clock at both levels, and the slew at
       every clock-tree pin within the SDC's or the kit's limit.
     - a clock-path slew limit below the tree's
   * - ``clock-branches``
     - The skew at SS over every ``clk`` register of the top and every
       partition's registers at most ``CLOCK_BRANCH_SKEW_LIMIT_PS`` (50 ps),
       with tables by branch at SS, TT and FF on the top's final database,
       one corner a session. It is not run by ``make signoff``.
     - three more buffers ahead of a small top's west strip, a strip's root
       net left unrouted, a missing SPEF
   * - ``check-vt``
     - SLVT at most 35% of the top's own cells and eight partitions.
     - a netlist over the cap
   * - ``wire-rc-test`` (CI)
     - The wire fit of ``make wire-rc`` gives back the layer, via and wire
       figures planted in 300 synthetic nets, each within 0.01%.
     - an unparsed line in the extracted SPEF, a routed net missing from it

Clock branches
~~~~~~~~~~~~~~

The report divides the ``clk`` tree into fourteen branches. These are the
registers of the west strip, the east strip, the north trunk, the middle
channel, the south trunk and the south strip, and the ``clk`` pin of each
partition. A register belongs to the strip whose root net
(``clknet_region_*``) lies on its clock path, or to the strip where it
stands if no such net does. The tree stage builds one tree for the whole
south strip, so the registers of that tree within the halo and the
placement band below the south row (3.24 um) form the south trunk.

Each sink is taken at the arrival of its active edge, midway between the
early and the late arrival, as the tree stage measures it. A partition's
registers are taken at its ``clk`` pin plus the latest insertion of its
timing view, which is what the tree stage balances. For every branch the
report gives the arrival at its sinks (min, mean, max and skew), the cells
on the path from the ``clk`` port with their masters, and the routed wire
on that path, measured along each net's own route from the driver's pin to
the load's. It compares each branch's mean with the overall mean at SS and
at FF and names the branch and the clock gate that move furthest between
the two. A session also fails where a tree net has no parasitics or no
routed path to its load, where a tree cell has no timing view, or where a
partition pin takes no clock. On run top-final-12 the report fails with
92.7 ps at SS.
