part-final-2 and part-final-3: strap pitch and the SLVT repair
==============================================================

Sign-off's full run on part-final-1 failed its drop check on both rails,
with the worst points at the two macros::

  FAIL  ir  drop/VDD  1.2183 % (at most 0.4), 8.53 mV at
        g_engine[0].u_engine.u_table_phase.u_macro (6.34, 85.248)
  FAIL  ir  drop/VSS  1.1084 % (at most 0.4), 7.76 mV at
        g_engine[0].u_engine.u_table_amp.u_macro (4.915, 65.52)

The segment currents in sign-off's report showed the cause. Each macro
brings its supply out on M4 bars across its full width, and at an M5 pitch
of 4.32 um only two M5 straps of each net crossed a macro. The largest
currents (1.9 mA) ran through the two-cut V5 arrays where those straps meet
the M6 straps, and along the 0.12 um M5 straps between them. The strap
pitch was halved on both layers (``PDN_STRAP_PITCH_UM`` from 8.64 to
4.32 um), which quarters the current of each V5 crossing and halves the M5
run between crossings. M5 carries little signal wiring in the partition
(2.8% of its capacity at global route), so the straps cost no routability.

The same commit took out registers that synthesis had merged or that
served no function (the rtl check of part-final-1 listed them). part-final-2
then placed with −33.8 ps and stopped at global route::

  Error: global_route.tcl, 100 setup at the slow corner is -88.0 ps after
  global routing, beyond 5% of the period

The worst path runs from ``u_lane.u_mul_i_cos.partial[2][1]`` through the
multiplier's carry-save sum and final adder to ``u_lane.i_cos[30]``. The
placer had put the register 32 um east of its adder, beside the rotation
sum that reads it (17 um in part-final-1), and the last gate drove 7.9 fF
at a slew of 102 ps. The LVT and RVT repair resized 863 cells and left
−83.4 ps.

The specification allows SLVT where a path needs it. It is now loaded from
the floorplan on, barred until the clock tree, and free for the repair
after it (``PART_REPAIR_VT``). part-final-3 placed exactly as part-final-2,
and then:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setup at SS, worst slack
     - part-final-2
     - part-final-3
   * - clock tree, before repair
     - −72.2 ps
     - −72.2 ps
   * - clock tree, after repair
     - −58.0 ps
     - −1.0 ps
   * - global route, before repair
     - −86.2 ps
     - −44.8 ps
   * - global route, after repair
     - −88.0 ps
     - −9.0 ps
   * - SLVT cells after the tree
     - 0
     - 400 of 37,001

The tree's repair swapped 362 cells to SLVT, and part-final-3 closed at
+12.6 ps setup (SS) and +10.9 ps hold (FF) after extraction.

Sign-off's full run on part-final-3 passed everything but the drop and the
record::

  FAIL  ir  drop/VDD  0.506 % (at most 0.4), 3.54 mV at
        g_engine[0].u_engine.u_table_phase.u_macro (6.34, 85.248)
  FAIL  ir  drop/VSS  0.46914 % (at most 0.4), 3.28 mV at the same macro

Sign-off feeds each macro's M4 supply bars at their middle, and the
segment currents put most of the drop in the bar itself and in the two V4
crossings where it met the straps on either side, 1 um away. Each macro
now gets M5 straps of its own at 1.08 um (part-final-4), which the same
placement and tree took through routing unchanged:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - drop, sign-off
     - part-final-1
     - part-final-3
     - part-final-4
   * - VDD
     - 1.218%
     - 0.506%
     - 0.361%
   * - VSS
     - 1.108%
     - 0.469%
     - 0.406%

The VSS figure of part-final-4 sits at ``clkbuf_macro_2``, a BUFx12 clock
buffer in the notch between the two macros. The core's M5 straps stop at
the macros' grid halo there, so its rail runs 3 um to the next strap. A
grid with the core straps running up to the macro edges is the next step;
it has not been run. part-final-4 passed the other 26 judged checks of
sign-off's full run, and its figures are recorded in ``runs/signoff.csv``.
