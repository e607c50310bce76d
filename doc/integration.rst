Kestrel-PNI integration notes
=============================

The chip carries two Kestrel-PNI blocks, one per RF channel. This note
gives what chip integration must provide and what software must do. Port
and register details are in the Kestrel-PNI interface manual.

Clocks and resets
-----------------

``clk`` is the DAC rate over eight (1.0 GHz). ``aclk`` (500 MHz) and
``tck`` (up to 50 MHz) are asynchronous to it. The clock tree of the block
is balanced inside; the block's ``clk`` port is its only core clock entry,
on the south edge.

Every reset must stay low for at least 32 ns. Resets may be asserted and
released in any order. To align the two channels, release ``rst_n`` of
both blocks on the same ``clk`` edge, with ``rst_n`` meeting recovery to
that edge at the block's pin. Both blocks then number beats and frames
alike, and an update armed for the same frame in both takes effect on the
same beat. The stream latency is fixed at 12 cycles in both.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - interface
     - budget
     - note
   * - ``s_axis_iq_*``
     - 400 ps input delay
     - from the adjacent playback block, west edge
   * - ``m_axis_iq_*``
     - 500 ps output delay
     - to the DAC interface across the die, east edge below the keep-out
   * - ``s_axil_*``
     - 900 ps
     - south edge
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_oe``
     - 10 ns (half of TCK)
     - ``tdo`` and ``tdo_oe`` are launched on the falling edge of ``tck``
   * - test ports in scan modes
     - 5 ns (half of the scan period)
     - south edge

Delays are counted from the mean clock arrival at the block's port
registers.

Floorplan interface
-------------------

The block is a 2:1 rectangle, wider than tall. A 40 x 40 um area in its
northeast corner holds no cells and no routing on M1 to M7; the process and
temperature monitor beside the DAC interface is placed there by the chip.
The block routes signals on M1 to M7. M8 and M9 carry its power mesh, fed
from VDD and VSS bumps in rows 50 um apart, the two rails alternating
every 25 um along a row and from row to row, each with a 20 um pad over
the M9 straps (``signoff/pni_top.power.toml`` holds the feed points).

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
PHASE_STAGED and then FREQ.

Production test
---------------

Scan: 36 chains, ``scan_in[35:0]`` to ``scan_out[35:0]``, with
``test_mode`` high and ``scan_en`` high to shift. All three clock ports
take the same 100 MHz scan clock. The chains invert.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - length (flops)
     - run
   * - 0 to 3, the top's own
     - 1,077 to 1,078
     - top-final-8
   * - 4 + 4p + c, chain c of partition p
     - 687 to 688 in the partition, plus one exit flop in the top
     - part-final-5, top-final-8

The lengths are traced on the final databases. The top's timing is not
closed yet (run top-final-8), so its chains can still change with its next
run.

MBIST: load MBIST_START into the TAP instruction register with the core
out of reset, wait at least 700 core cycles, then load MBIST_STATUS and
shift out 32 bits: done and fail for each of the 16 macros. March C-
leaves every table word zero, so the tables must be loaded again. In a
simulation of the final top netlist with the partitions' final netlists
(run top-final-5, ``make check-mbist-gates``), every macro reported done
without failure (status 0x55555555), and a pattern flushed through all 36
chains (``make check-scan-shift``).
