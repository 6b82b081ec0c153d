Mothwort-EQ top, run N routed
=============================

Run N is the RTL of commit e4b7636 (tile chains wired in the top, gated scan
outputs) through the flow of commit 2ebf7f0: the clock trunk, the sample
register strip with HB4 delay cells, and the second repair after global
routing (runs/mothwort_eq_trunk.rst). The tile is run D's routed tile and its
views. Detailed routing ran on 11 threads.

Detailed routing
----------------

The router reached zero violations by itself in seven iterations, in 52.7
minutes with a peak of 28.2 GB, where run L had 973 left after six iterations
and 77 minutes on 14 threads. Nothing crowds the west edge any more: the
sample inputs carry 1,536 HB4 cells and about 1,500 BUFx2 spread over the
110 um strip behind their pins, against run L's 3,243 buffers of which 2,337
stood in a box of 10 by 20 um.

::

  [INFO DRT-0199]   Number of violations = 20212.
  [INFO DRT-0199]   Number of violations = 2455.
  [INFO DRT-0199]   Number of violations = 1562.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1125161 um.
  [INFO DRT-0267] cpu time = 08:37:17, elapsed time = 00:52:44, memory = 22535.69 (MB), peak = 28243.20 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L
     - Run N
   * - Router violations at the end
     - 973 (stopped after iteration 6)
     - 0 (iteration 7)
   * - Wire
     - 1,196,784 um
     - 1,125,161 um
   * - Top cells (no fill or taps)
     - 65,294
     - 56,981
   * - Final report, setup and hold (tile views, both corners in one session)
     - not comparable (repair after global routing off)
     - +7.1 ps and -2.4 ps

Final database
--------------

The first final report of run N ran a slew ECO in its hook before it wrote
the final database. Extraction drops the router's patch wires from the
database in memory, so that database and its DEF lost every patch, and
sign-off's routing check read 581 to 3,748 corner-spacing markers on M2 to
M4 and LVS six shapes missing from the GDS. The ECO had also swapped nothing,
because the timer reads extracted wires only from a SPEF file. The hook was
taken out and the final report and the GDS were made again from the same
``6_1_fill.odb``.

Run on that database with the SPEF read, in a session of its own, the swap
of drivers over the slew limit to their SLVT twins took 210 drivers and left
62 of 234 pins over the 320 ps limit, with setup and hold unchanged. It was
not applied to run N.

Sign-off
--------

``signoff run`` ran in full on the second final database with the files of
commit 5f77e23 (``--record``, figures in ``signoff.csv``; excerpts in
``mothwort_eq_signoff_N.txt``). Routing, LVS, slack (both modes at SS, TT and
FF on the tile views), crossings, equivalence, gate-level simulation, grid,
placement, macros, power, sdc, constrained and exceptions pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Run L
     - Run N
   * - routing
     - 959 violations
     - pass
   * - lvs
     - 60 shorts
     - pass
   * - slack
     - setup -219.1 ps (SS), hold -48.1 ps (FF)
     - pass
   * - clocks
     - port skew 55.6 / 55.9 / 60.5 ps
     - port skew passes; one clock pin at 65.7 ps of slew at TT (limit 60)
   * - electrical
     - 507 pins over the slew limit at SS (worst 590 ps)
     - 234 at SS (worst 457 ps), 30 at TT, 35 at FF; one pin over
       capacitance
   * - ir
     - 3.13% (VSS), 2.63% (VDD)
     - 2.47% (VSS), 2.23% (VDD)
   * - equiv and rtl, macros
     - 16 tile ``scan_in`` pins
     - pass
   * - rtl, registers
     - 224 differ
     - 224 differ (synthesized before the fix)

The drop is worst at clock buffers in the sample register strip, which holds
the strip's registers, 1,536 HB4 cells and the repair's buffers over 110 um
of the west edge, fed by the top's M5 straps every 10.8 um. The slew misses
sit on window and broadcast nets to the upper arm that met the limit on the
router's estimates and not on extracted wires.
