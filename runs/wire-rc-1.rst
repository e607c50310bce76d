wire-rc-1: wire figures fitted to extraction
============================================

Placement, the clock tree and global routing estimate wires with the kit's
figures per micron, while sign-off extracts the routed layout with the
kit's extraction rules. On top-final-11's route the top's nets of 100 to
150 um extracted at 1.24 times their placement estimate, so the repairs
before routing saw light loads. This run fits each level's own figures to
its final database and extraction with ``make wire-rc`` at commit 0dde0f8,
reading part-final-5 (``pni_part``) and top-final-12 (``pni_top``) in
place. It wrote ``flow/rc_pni_part.tcl`` and ``flow/rc_pni_top.tcl``. The
partition's session took 96 s and 0.96 GB, the top's 89 s and 4.7 GB, each
at 3 threads.

Every routed signal and clock net takes part, 35,696 in the partition and
27,264 at the top. One partition net and six top nets have no routed wire
and are left out. The per-layer fit uses the 1,298 and 4,313 nets of at
least 20 um.

Fitted layers
-------------

Resistance is in ohm/um and capacitance in fF/um. The share is the
layer's part of the fitted nets' routed length.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - layer
     - partition share, R, C
     - top share, R, C
     - kit R, C
     - partition C over kit
     - top C over kit
   * - M2
     - 24.7%, 29.71, 0.1794
     - 23.4%, 29.71, 0.1628
     - 46.23, 0.1845
     - 0.972
     - 0.882
   * - M3
     - 44.4%, 31.28, 0.1553
     - 22.9%, 31.28, 0.1373
     - 36.33, 0.1540
     - 1.009
     - 0.892
   * - M4
     - 24.3%, 18.00, 0.1464
     - 33.7%, 18.02, 0.2162
     - 20.31, 0.1894
     - 0.773
     - 1.141
   * - M5
     - 6.6%, 18.97, 0.1191
     - 6.2%, 18.98, 0.1417
     - 19.30, 0.1716
     - 0.694
     - 0.826
   * - M6
     - under 1%, kit
     - 13.6%, 11.87, 0.2336
     - 11.86, 0.1761
     - 
     - 1.326

The cut layers V1 to V3 fit to 17.6 to 17.7 ohm at both levels, V4 to
12.1 ohm (partition) and 12.2 ohm (top), V5 to 12.3 ohm (top), against the
kit's 17.2 and 11.8 ohm. M1, M7 and the partition's M6 carry under 1% of
the length and keep the kit's figures.

Resistance is linear in the measured lengths and vias: its residual lies
within ±0.1% between the 10th and 90th percentile at both levels, which
also confirms the length and via counts read from the wires. Capacitance
is not, since it follows the neighbours of each wire. Its residual runs
from −15.5% to +10.1% in the partition (rms 11.8%) and from −32.8% to
+15.5% at the top (rms 23.7%). At the top, M4 and M6, the horizontal
layers of the trunks and channels, come out above the kit's figures.

Wire figures for placement and the tree
---------------------------------------

The estimator gives the clock figure only to tree nets that drive no
register's clock pin, and leaf nets take the signal figure. The run checks
this on its own estimates (the nets whose estimate changes with the clock
figure alone are exactly the tree nets of its table). Each figure is the
fitted wire of its nets of at least 20 um over their Steiner length from
placement, with the estimator's own via stack at each pin taken off the
resistance.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - kit
     - partition
     - top
   * - signal R (ohm/um), C (fF/um)
     - 32.32, 0.1733
     - 51.50, 0.1645
     - 30.84, 0.1942
   * - clock R, C
     - 19.30, 0.1716 (M5, as the tree stages set it)
     - 34.07, 0.1363
     - 23.71, 0.1896
   * - nets, signal and leaf, tree
     - 
     - 1,261, 37
     - 4,209, 104
   * - routed over Steiner length, signal and tree
     - 
     - 1.044, 1.011
     - 1.060, 1.015

The partition's signal resistance is high because its short nets change
layer often. Its signal nets of 20 um and over extract at 55.1 ohm per
routed micron, of which the wires give 27.1 and the vias the rest.

Before and after
----------------

Each cell gives the median and the 90th percentile of the extracted
capacitance over the estimate, per length class of routed length. The kit
columns estimate with the kit's file and the clock wire from M5, as the
flow does. The calibrated columns estimate with the generated file alone.

Top (top-final-12), signal nets:

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - class (um)
     - nets
     - placement, kit
     - placement, calibrated
     - global route, kit
     - global route, calibrated
   * - 10 to 25
     - 1,352
     - 0.984, 1.235
     - 0.878, 1.102
     - 0.844, 1.084
     - 0.931, 1.152
   * - 25 to 50
     - 985
     - 1.050, 1.375
     - 0.937, 1.227
     - 0.946, 1.237
     - 1.004, 1.192
   * - 50 to 100
     - 1,519
     - 1.089, 1.384
     - 0.972, 1.235
     - 1.033, 1.268
     - 1.032, 1.196
   * - 100 to 150
     - 1,063
     - 1.202, 1.450
     - 1.073, 1.295
     - 1.140, 1.386
     - 1.042, 1.195
   * - 150 to 300
     - 268
     - 1.319, 1.863
     - 1.177, 1.663
     - 1.046, 1.310
     - 0.991, 1.166
   * - 20 and over
     - 4,119
     - 1.109, 1.420
     - 0.990, 1.268
     - 1.030, 1.290
     - 1.022, 1.193

Partition (part-final-5), signal nets:

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - class (um)
     - nets
     - placement, kit
     - placement, calibrated
     - global route, kit
     - global route, calibrated
   * - 10 to 25
     - 1,875
     - 0.971, 1.123
     - 1.023, 1.183
     - 0.845, 0.997
     - 0.878, 1.047
   * - 25 to 50
     - 701
     - 0.979, 1.098
     - 1.032, 1.157
     - 0.869, 0.989
     - 0.904, 1.038
   * - 50 to 100
     - 130
     - 0.972, 1.056
     - 1.024, 1.112
     - 0.905, 0.987
     - 0.951, 1.044
   * - 100 to 150
     - 12
     - 0.937, 1.005
     - 0.988, 1.058
     - 0.899, 0.979
     - 0.980, 1.043
   * - 20 and over
     - 1,259
     - 0.975, 1.098
     - 1.028, 1.157
     - 0.868, 0.990
     - 0.913, 1.045

Clock nets of 20 um and over, and resistance of the same nets:

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - nets, quantity
     - nets
     - placement, kit
     - placement, calibrated
     - global route, kit
     - global route, calibrated
   * - top clock, C
     - 194
     - 0.990, 1.320
     - 0.889, 1.195
     - 0.866, 1.170
     - 0.943, 1.111
   * - partition clock, C
     - 39
     - 0.745, 0.814
     - 0.930, 1.024
     - 0.644, 0.721
     - 0.839, 0.944
   * - top signal, R
     - 4,119
     - 0.990, 1.430
     - 1.037, 1.490
     - 0.882, 1.403
     - 1.047, 1.571
   * - partition signal, R
     - 1,259
     - 1.552, 1.971
     - 1.029, 1.391
     - 0.930, 1.022
     - 1.098, 1.235
   * - top clock, R
     - 194
     - 1.099, 1.569
     - 1.203, 1.620
     - 0.857, 0.941
     - 0.975, 1.090
   * - partition clock, R
     - 39
     - 1.070, 1.126
     - 1.071, 1.182
     - 0.838, 0.892
     - 0.881, 0.948

At the top the calibrated placement estimate takes the nets of 100 to 150
um from 1.20 to 1.07 at the median and from 1.45 to 1.30 at the 90th
percentile, and the calibrated global-route estimate takes them from 1.14
to 1.04 and from 1.39 to 1.20. In the partition the kit's capacitance was
already close, and the gain is the placement estimate's resistance (1.55
to 1.03 at the median), together with the clock trees' capacitance (0.75
to 0.93).

Open and unchecked
------------------

* One figure per micron cannot follow the top's length dependence: the
  placement estimate still reads 1.07 at 100 to 150 um and 1.18 at 150 to
  300 um, while the nets of 10 to 25 um now read 0.88. The top's nets
  under 10 um (21,344) fall from 0.83 to 0.74.
* The global-route estimate counts fewer vias than the detailed route, and
  the kit's higher M2 and M3 resistance hid that. With the fitted figures
  its resistance reads 1.05 (top) and 1.10 (partition) at the median,
  against 0.88 and 0.93 before.
* Clock nets under 10 um lose the M5 via stack that the kit's clock
  setting gave each pin. At the top their median estimate falls from 152
  to 59 ohm against 133 ohm extracted, so the ratio goes from 0.89 to
  1.93.
* The top's leaf clock nets take the new signal figure and read 0.86 at
  the median (0.97 before).
* Five top nets (``_03638_``, ``_03669_``, ``_06151_``, ``net7619``,
  ``net8980``) have global-route guides that miss a pin (EST-0026), so
  their routing estimates lack those branches.
* Each level's figures come from one database, at the extraction rules'
  one corner. No flow stage sources the files yet, so their effect on
  slack and on the routed result is not known.
