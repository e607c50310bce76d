top-route-1: the top stops at global route
===========================================

The top was taken from a new floorplan, on the views of the routed
partition part-final-3, through scan stitching, the clock trees and hold
repair in shift and capture mode, to global route, where it stopped::

  Error: top_global_route.tcl, 58 global routing leaves 100 overflows;
  see build/pni_top/reports/5_1_congestion.rpt

The overflow lies in the middle channel between the two rows of
partitions (M4 88, M6 12), in the gcells where the configuration
broadcast's buffer trees (``cfg_req_wdata`` among them) run along the
channel past the partitions' pins. The channel is 11.88 um tall, against
the specification's 12 um at most, and is the only horizontal path for the
broadcast to the eight partitions and for their partial phases into the
sum. Ten rounds of global routing took the overflow from about 18,000 (the
kit's 25% track reserve) through 8,300 (15%) to 100 with no reserve and
without the clock trees' double spacing. No detailed
routing was started, as the flow requires a route without overflow.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - SS
     - FF
   * - setup after the tree, placement estimate
     - −1.5 ps
     - +134.8 ps
   * - hold after the tree, placement estimate
     - +5.5 ps
     - +5.0 ps
   * - setup at global route, func, before repair
     - −256.3 ps
     - +35.0 ps
   * - hold at global route, all modes, before repair
     - −78.8 ps
     - −105.7 ps
   * - clk insertion, mean and skew
     - 524.4 ps, 163.2 ps
     - 312.7 ps, 131.6 ps
   * - partition registers against the clk mean
     - −6.0 ps
     - −0.8 ps
   * - clk port registers, farthest from the mean
     - 55.1 ps (limit 50)
     - 41.6 ps

Once routed, the clock stages slowed from 30 to 50 ps to 100 to 200 ps
against the placement estimate, which is where most of the misses at
global route come from. Keeping the clocks on M4 to M7 took hold at SS
from −159 to −79 ps. The top's four chains hold 1,238 to 1,239 flops
(0.08% apart) and the 32 partition chains pass one exit flop each; the
project's chain check passes all 36 on the stitched database. The top
has 27,633 cells of its own, 4,434 of them hold buffers and 709 clock
buffers.

What follows: the wiring along the middle channel must shrink. Summing
the partial phases from neighbour to neighbour, so that the channel
carries one running sum instead of eight partial phases, is one way; it
changes the architecture and needs the plan's review first. The clk skew and the port registers' distance from the
mean come next. Detailed routing, finish, GDS and the top's views have
not run on a routed top, and the top's full sign-off run has not been
made.
