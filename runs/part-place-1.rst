part-place-1 and part-place-2: the partition's first placements
===============================================================

The first placement of ``pni_part`` (two engines, RTL 9bf6790, the flow
scripts before their first commit) missed the period by 86 ps after
``repair_timing``. The twenty worst paths all ended in the first stage of
the lane's multipliers or in the sums after them::

  Startpoint: u_lane.sine[9]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_lane.u_mul_q_sin.high_product[23]_reg
                               -86.2   slack (VIOLATED)
  Startpoint: u_lane.q_m12[9]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_lane.out_i[20]_reg (rising edge-triggered flip-flop clocked by clk)
                               -49.4   slack (VIOLATED)
  Startpoint: u_lane.u_cosine.fraction_a[1]_reg
  Endpoint: u_lane.u_cosine.magnitude_b[14]_reg
                               -39.8   slack (VIOLATED)

The first multiplier stage formed a 16 x 9 signed product (the second
operand cut in halves) including its carry-propagate adder, which is deeper
than one cycle at the slow corner. The imbalance sum was a chain of
four-operand carry-propagate adds, and the sine interpolation multiplied
and added in one stage.

The fix kept every stage count, so the latency and the interface did not
change (commit a7760b9):

* ``pni_mul_pipe`` cuts the second operand into four pieces, so the first
  stage forms four 16 x 5 products, and the second stage sums them
  carry-save with one carry-propagate add;
* the rotation and imbalance sums are carry-save, with the rounding
  constant folded into the offset operand, which needs no adder because the
  offset lies above the rounded-off bits;
* the interpolation add moves into the sign stage of ``pni_sine``.

200,000 random products of the new multiplier, and its corner operands,
matched the exact product in a unit simulation.

The same commit set ``ENGINES`` to 1 from the first cell counts (see the
specification, Structure), so the second run also has one engine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - part-place-1
     - part-place-2
   * - WNS
     - −86.2 ps
     - −4.5 ps
   * - TNS
     - −1133.8 ps
     - −33.6 ps
   * - cells after placement
     - 35,540
     - 33,385
   * - utilization
     - 50.7%
     - 48.2%

After the fix the twenty worst paths are still the first multiplier stage
(−4.5 ps to about −2 ps), now within 5% of the period. Hold was not
repaired in either run, since the clocks are ideal before the tree.
