Both levels from a clean checkout (run Q)
=========================================

``make signoff`` on a fresh clone of commit 40f5a42 with an empty build
folder, on this machine (15 cores, 47 GB):

::

    git clone <repository> main && cd main
    make -k -j 2 signoff JOBS=8

``-j 2`` lets the tile's sign-off run beside the top's flow, and the design's
own checks beside the top's sign-off. Thread counts are the Makefile's: the
tile on 6 threads, the top on 8 to global routing and on 12 from detailed
routing on, sign-off and the own checks on 8. Commit 40f5a42 is the first
whose tile views carry their extracted wires (run record "Tile timing views
without their wires"), so the top was built against the corrected views from
synthesis on; top runs L to P were built against views without wires.

Tile
----

The tile's final DEF and netlist are byte for byte those of tile run E (as
in the earlier clean rebuild of the tile), and so are its three timing views
and its abstract as the fixed view script writes them on run E's database;
the GDS and the database differ only in their time stamps.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - Synthesis
     - 1 min 19 s
     - 2 min 21 s
   * - Floorplan and grid
     - 49 s
     - 1 min 7 s
   * - Placement
     - 2 min 56 s
     - 7 min 27 s
   * - Clock tree and repair
     - 1 min 3 s
     - 38 min 4 s
   * - Global routing and repair
     - 2 min 19 s
     - 48 min 39 s
   * - Detailed routing
     - 31 min 12 s (22.5 GB)
     - 55 min 52 s (29.3 GB)
   * - Fill, final report
     - 1 min 26 s
     - 6 min 5 s

The top's tree and its repair took 38 minutes against run O's 21 (a fourth round
of the port ECO on run P used 8 threads beside it): the repair
after the tree found 758 setup misses (worst -68.6 ps) and took 29 minutes
for them, then put in 1,263 hold buffers (run O: 1,435).

Top through routing
-------------------

::

  After the tree (placement parasitics):   setup +19.7 ps, hold +3.0 ps
  After global routing and its repair:     setup -17.6 ps, hold +5.0 ps, no overflow
  Detailed routing:                        22,033 violations after the first pass, 0 after the last
  Final report (extracted):                setup +13.5 ps, hold -2.5 ps

Closing stages
--------------

The setup ECO swapped 375 cells on 68 endpoints. The port and clock ECO
found the upper-left tiles early again, as in run O:

::

  Clock ECO: mean register arrival by group, before the ECO
    u_tile_0   late 652.6 ps at SS, early 364.4 ps at FF
    u_tile_8   late 735.4 ps at SS, early 423.0 ps at FF
    u_tile_12  late 715.1 ps at SS, early 406.0 ps at FF
    top        late 711.2 ps at SS, early 397.3 ps at FF
    spread 82.7 ps late at SS, 58.6 ps early at FF; cost 26544 ps2
  Clock ECO: 3 delay stages in front of clk_trunk_upper_left36264
  Clock ECO: 11 trunk buffers to SLVT
  Clock ECO: mean register arrival by group, after the ECO
    spread 10.4 ps late at SS, 25.6 ps early at FF; cost 1746 ps2
  Register clock pins over 50 um from their clock buffer: 1
  Ports driven by logic: 9; under 3 ps of hold: 0 output buffers, 18 register pins; tile pins under 15 ps: 5
  New cells: 36
  Nets to route again: 70

The closing message printed "1 port buffers": the tile pins' chain count
overwrote the port count in the script (fixed in a later commit; the 9
``scan_out`` ports were buffered, and sign-off's electrical check finds no
unbuffered port). Detailed routing of the 70 nets went through the whole die
and reached 0 violations (775 after its first pass). The setup ECO after it
swapped 93 cells on 16 endpoints; the hold ECO found nothing to mend:

::

  After the port and clock ECO and the setup ECO:   setup +13.5 ps, hold +3.0 ps

Sign-off and the design's own checks
------------------------------------

Both levels read SIGNOFF PASS (lines in mothwort_eq_signoff_Q.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q
     - Run P (views without wires)
   * - Tile sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Top sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (against the corrected views: hold and
       slew fail)
   * - Setup, SS
     - +13.5 ps
     - +11.4 ps
   * - Hold, FF
     - +3.0 ps
     - +0.9 ps
   * - Port skew
     - 23.5 ps
     - 24.6 ps
   * - Clock slew
     - 38.3 ps
     - 27.6 ps
   * - Static drop, worst rail
     - 1.85%
     - 1.95%
   * - Sign-off power, TT
     - 207.9 mW
     - 207.7 mW
   * - Flat timing
     - PASS: setup +11.6 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF),
       port skew -20.6 ps, hold inside the tiles +10.3 ps (FF)
     - FAIL: hold -6.2 ps (FF) on the scan link into ``u_tile_8``
   * - Workload power, TT
     - 212.3 mW; idle 4.35%, partial 28.10%: PASS
     - 212.2 mW; 4.34%, 28.09%: PASS
   * - Scan shift, four-state
     - PASS (tile, top's 9 chains; RTL and netlists)
     - PASS
   * - SLVT share, placed cells
     - 1.28%; 448,013 (16 x 24,236 + 60,237)
     - 1.43%; 447,689

Run Q meets every figure that the README gave for run P, and closes the
flat hold miss that run P kept: with the corrected views the flow's own hold
repair saw the tile pins' real hold times, and the port ECO delayed the five
tile pins under 15 ps.

Not run on run Q: ``make handoff`` (the views for chip integration and their
read-back), ``signoff run --release``, and the layout picture.
