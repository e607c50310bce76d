top-place-1: the first top placement
====================================

The top was placed with the eight partitions from the abstract view of a
placed partition (101.52 x 101.52 um), channels of 10.03 um between columns
and 11.88 um between the rows, and strips of 9.98 um (west), 48.48 um
(east), 20.25 um (south) and 12.15 um (north). The die is 494.64 x
247.32 um, exactly 2:1, 122,334 um2. The port registers were guided into
their strips by netlist queries and held during global placement.

A first attempt fenced the phase logic (``u_phase``) into the middle
channel with soft blockages over the column channels. It missed badly,
since the phase logic needs more room than the 11.88 um channel gives and
was packed far from its partitions' return registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - channels blocked
     - channels free
   * - WNS
     - −104.8 ps
     - −9.6 ps
   * - TNS
     - −1,463.8 ps
     - −13.0 ps
   * - ``u_phase`` flops in the middle channel
     - 1,833 of 2,231
     - 1,338 of 2,231

With the blockages removed the phase logic spreads into the two central
column channels (the picture in ``images/pni_top_place.png``). The worst
path then runs from ``reset_pipe[2]`` to ``m_axis_iq_tdata[146]``: the
synchronous reset of the 256 output flops comes from one register in the
west half and crosses 436 um to the east strip::

  Startpoint: reset_pipe[2]_reg
  Endpoint: m_axis_iq_tdata[146]_reg
                               -9.6   slack (VIOLATED)

The next ones are ``partial[6]`` beside partition 0 into the frame-sum
adder (216 um of wire in front of a 32-bit adder, −3.4 ps) and, within
15 ps of zero, the 41-bit ramp adder of ``pni_phase``, the configuration
answer from partition 3 to the south strip (420 um) and the NCO multiples.

Capture mode missed by 688 ps in this run: the AXI4-Lite readies and
valids were ANDed with the register-interface reset, which test mode takes
straight from its port, so a half-period input budget met a half-period
output budget through two gates. The outputs now come from their
registers (commit 073a3e4).

Not checked in this run: routing congestion in the column channels that
hold the phase logic, hold (the clocks are ideal), and the power grid's
drop.
