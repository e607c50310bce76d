Kestrel-PNI design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the fix
that the design carries and the test or run that covers it. R1 to R9 come
from the first review of the plan; C1 to C4 from a second one; L1 to L5 from
reading the layout of run top-final-12 against the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The TAP flops took a synchronous reset. At power-up ``trst_n`` is low
       and TCK still, so the TAP keeps a random state; one start in eight
       holds MBIST_START, which runs March C- over the tables when
       ``rst_n`` ends. ``tdo_oe`` can power up driving.
     - serious
     - Controller, instruction register and ``tdo_oe`` are cleared by
       ``trst_n`` asynchronously, scanned through a multiplexer in front of
       the kit's asynchronous-reset flop.
     - bench run ``reset_tap`` (``trst_n`` with TCK stopped from random TAP
       states, no test started, ``tdo_oe`` low); gate simulation from random
       starts (open)
   * - R2
     - With ``rst_n`` low and ``aresetn`` high the interface accepted a
       table write; a core reset cleared one side of a toggle handshake so
       the last write ran again; the TAP accepted MBIST_START during core
       reset and status then read done = 0 for good.
     - serious
     - Level handshakes cleared on both sides when either domain resets;
       readies low until the partitions leave reset; MBIST_START refused in
       core reset; minimum reset length covering every synchronizer and the
       reset pipeline.
     - bench runs ``reset_core``, ``reset_axi``, ``reset_all`` and
       ``mbist`` (start refused during core reset)
   * - R3
     - I = 32767, Q = −32768 rotated by 45 degrees gives 46339, which a
       16-bit bus wraps to −19197.
     - serious
     - Rotation result carried at 17 bits into a 17x16 imbalance multiply,
       one saturation at the end.
     - bench run ``corners`` (half gain, so a wrapped 17-bit value shows)
   * - R4
     - Partition chains ended on a falling-edge lockup latch straight to
       ``scan_out``; with half the 10 ns period as output delay the slack
       was −0.1 to −0.4 ns. TDO had no time left against 10 ns.
     - serious
     - One rising-edge scan flop per partition chain in the top's south
       strip; TDO and ``tdo_oe`` timed from the falling edge of ``tck``.
     - sign-off timing in ``shift``; scan shift simulation (open)
   * - R5
     - One feed point per bump centre gives 2.7% of drop at 1.6 W/mm2
       against the top's 2.0% share.
     - serious
     - Feed points on the M9 straps under each bump's 20 um pad; 2.0% top
       and 0.4% partition; strap pitch from the first placed partition.
     - sign-off ir at both levels (open)
   * - R6
     - A 90 um partition left out the macros and the scan swap, so it was
       57% before scan and up to 65% after growth.
     - serious
     - Outline from post-scan cell area plus 10% plus macros at 52%,
       measured on the final database.
     - floorplan check in CI on the placed partition; run table
   * - R7
     - A frequency write while running replaced the write-back, so the
       tone lost one frame of phase advance; phase and frequency written
       separately ran one frame mixed.
     - minor
     - Writes merged into the write-back word; PHASE_STAGED lets phase and
       frequency change in one slot.
     - bench run ``retune``
   * - R8
     - The top's input register left reset before the partitions, so a
       beat in the first cycle after reset came out with valid low.
     - minor
     - Input valid released from the matching tap of the reset pipeline;
       the first beat taken is at E+5.
     - bench run ``reset_core`` (beat at E+4 dropped, E+5 taken)
   * - R9
     - The kit's ``fakeram7_64x21`` model ORs each write into the old word,
       so March C- fails on every single-port macro.
     - minor
     - Own models of both macros with a plain write.
     - bench run ``mbist``
   * - C1
     - With TCK stopped, a TCK-side MBIST request register with a
       synchronous reset keeps a random 1; after ``rst_n`` and ``trst_n``
       pulses the core starts March C- while software loads the tables.
       A toggle left at 1 does the same on a ``trst_n`` pulse alone.
     - serious
     - The request is a level, cleared asynchronously by ``trst_n`` and by
       the core reset (through a reset synchronizer on ``tck``); the core
       side is cleared by both as well.
     - bench run ``reset_tap`` (from Shift-IR holding MBIST_START)
   * - C2
     - A core reset during an accepted read made its response vanish, so
       the master waited for RVALID until ``aresetn``. A W sent before its
       AW could be lost with the crossing.
     - serious
     - An access in flight when the core leaves ready completes with
       SLVERR from state only ``aresetn`` clears; WREADY low with the other
       readies; an early W is kept.
     - bench run ``reset_core``
   * - C3
     - After an ``aresetn`` during a held table write, the old write's
       response from the partition answered the next access.
     - serious
     - The core register block is not reset by ``aresetn``: it finishes the
       old request, and the crossing drops its answer; it takes no new
       request before that.
     - bench run ``reset_axi``
   * - C4
     - A foreign reset asserted asynchronously into synchronous-reset
       registers of a running domain: some registers meet setup and others
       not, so a held write can go to tone 0.
     - serious
     - A reset entering another running domain passes an
       asynchronous-assert synchronizer and two further ordinary flops of
       that domain before use.
     - bench run ``reset_all``; sign-off crossings (open)
   * - L1
     - The top register read ran from the address decode in the south
       strip to the read multiplexer beside its sources in the middle
       channel and back in one core cycle; its return net extracted at
       43.6 fF with 494 ps of slew, and it was the worst setup path.
     - serious
     - The selected word is registered before it returns, so each
       direction takes a cycle; the answer leaves two cycles after the
       request, as before (commit 9a831c3).
     - bench (every register read against the model); run top-final-13
   * - L2
     - Repair before routing saw light loads: the top's nets of 100 to
       150 um extracted at 1.20 times the placement estimate at the
       median and 1.45 at the 90th percentile, so three ECO rounds were
       needed.
     - serious
     - Wire resistance and capacitance fitted per layer to each level's
       extraction replace the kit's figures in every stage; ECO sessions
       estimate their new nets at 1.3 times them.
     - run wire-rc-1; run table (global route against extracted setup)
   * - L3
     - The top's clk tree spread 92.7 ps at SS: one tree over the whole
       south strip reached its registers through 156 to 406 um of wire,
       and a clock gate in the middle channel clocked 59 registers in the
       south strip, whose branch moved 29 ps between SS and FF.
     - serious
     - One region a column in the south, middle and north strips, and a
       copy of a clock gate for each further region its registers lie in.
     - ``make clock-branches``; run top-final-13
   * - L4
     - The global route and the ECO's first round repaired slew with
       ``scan_en`` and ``test_mode`` held by case analysis, so their nets
       (30 pins at up to 535 ps after the tree) reached routing unrepaired.
     - serious
     - The slew repair lifts the mode's case analysis on both ports from
       global route on.
     - run top-final-13 (flow report of global route)
   * - L5
     - The top's global route gave no M7 over the partitions, where the
       plan routes the north-south links, so they ran in the 10 um column
       channels on M3 and M5 (net14255: 115 um of M3, 494 ps of slew).
     - serious
     - The global router also closes the layer above each obstruction of a
       block master. The top reads the abstract without its M6 cover and
       draws that cover as its own obstruction over each copy, so M6 stays
       closed and M7 open (commit 4601ac6).
     - global route of top-final-9's 4_3_capture (M7 resource 851,457 to
       2,559,901); run top-final-13
