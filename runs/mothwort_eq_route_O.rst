Mothwort-EQ top, run O
======================

Run O is the first top built stage by stage from synthesis with every flow
step inside the flow itself: the top's RTL of commit e4b7636 (unchanged),
synthesis with the arrays mapped first (b7e6c41), the routed tile of run E
and its views, and the changes below, each made for a miss of run N. The
floorplan, placement, tree and global routing ran with 8 threads, as
``make top-final`` pins them (``TOP_CORES``); detailed routing and the finish
ran with 12.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Miss of run N it answers
   * - Tile run E and its views; the trunk matched to its insertion (230.1,
       172.5 and 140.1 ps at SS, TT and FF, one corner a session)
     - 98f7566, 5078e18
     - flat hold inside the tiles (-2.4 ps at FF), the tile's 6 ps margin
   * - Every tile input pin carries the kit's 320 ps slew limit in the views
     - 400f8a5
     - coefficient bits at ``u_tile_14`` with 1.05 ns of slew at TT, seen by
       neither the repair nor the slew check; flat setup -87.0 ps
   * - M5 straps of the top every 5.4 um instead of 10.8 um
     - 014e2b6
     - static drop 2.47% (VSS) and 2.23% (VDD)
   * - Registers hung on a branch net of the top's tree moved to the nearest
       leaf buffer
     - da2984b
     - clock slew 65.7 ps at TT at ``u_lms.sum_exact[0]``
   * - Synthesis maps arrays before the memory passes
     - b7e6c41
     - 224 registers under other names (rtl, registers)
   * - Second repair after global routing inside the flow, with a 30% slew
       margin and no buffer removal
     - 2e8bc30, 17fd329, 6c900ed
     - slew over the limit after extraction on 234 pins

Synthesis took 1 min 40 s; placement ended at -7.4 ps of setup (placement
parasitics, ideal clocks; run N -3.3 ps). The resize step found 131 slew
misses and inserted 193 buffers (run N: 36 and 63); the tile pins' new
limit is taken to make the difference, which was not counted net by net.

Clock tree
----------

The clock leaf step moved one register one stage down; the step did not
log its name (it does now). The trunk took two matching stages in front of the tiles and left
0.8 ps at SS and 6.8 ps at FF between the mean arrivals of the top's
registers and the tiles' (the script's gap, the larger of the two, was
12.4 ps in run N and 6.6 ps here before legalization). Before
repair, setup was -73.7 ps and hold -102.1 ps; the sample inputs took 1,596
HB4 delay cells and the hold repair 1,435 buffers. After repair, setup was
+13.3 ps and hold +4.8 ps (run N: -0.6 and +4.8 ps). The tree step took
21 minutes.

Per corner at the tree (``make -f flow/mothwort_eq.mk report-stage
TOP_REPORT_SOURCE=4_cts CORNERS=<corner>``, placement parasitics):

::

  SS mean register arrival 677.6: top registers 644.6 to 705.5 (mean 672.7), tile registers at mean insertion 675.3 to 682.9
  SS rx_ port registers 674.4 to 696.9, 770 registers, worst +19.3 ps from the mean
  TT mean register arrival 515.7: top registers 491.4 to 536.4 (mean 512.2), tile registers at mean insertion 513.2 to 520.7
  TT rx_ port registers 512.9 to 530.4, 770 registers, worst +14.7 ps from the mean
  FF mean register arrival 422.9: top registers 403.1 to 440.1 (mean 419.5), tile registers at mean insertion 420.1 to 427.8
  FF rx_ port registers 420.0 to 435.2, 770 registers, worst +12.3 ps from the mean
  tile clock pins late 471.2 to 479.2, early 419.1 to 426.3, 16 pins (SS)

The sample registers lie within 19.3, 14.7 and 12.3 ps of the mean at SS, TT
and FF (run N: 24.8, 18.8 and 16.0 ps), and the tile pins within 8.0 ps.

Global routing
--------------

The first global routing ended on an error. The stock repair mended 784 slew
misses with 1,102 buffers, most of them on the broadcast into the far tiles
now that their pins carry a limit. Its setup repair then removed 44 buffers
and sized others, and left -72.2 ps of setup and coefficient pins of
``u_tile_14`` and ``u_tile_15`` at up to 1.11 ns of slew. In the second
repair, the setup step removed more buffers inside the incremental global
routing and stopped the step on GRT-0228 (``Horizontal edge usage exceeds
the maximum allowed. (43, 236) usage=65535``, an edge count taken below
zero). Both repairs now run without buffer removal (commit 6c900ed).

The second global routing ran from the same tree:

::

  Total          9127640       2014752           22.07%             0 /  0 /  0
  [INFO RSZ-0034] Found 784 slew violations.
  [INFO RSZ-0038] Inserted 1102 buffers in 782 nets.
      final |       0 |    2511 |      254 |     28 |   270 |    +0.0% |   -5.860 |    -1180.9 |      -41.7 |    105 | u_lms.accum\[355\]$_SDFFCE_PP0P_/D
  [INFO RSZ-0032] Inserted 366 hold buffers.
  After the second repair
  worst slack max -2.0
  worst slack min 5.0
  tns max -2.0

No overflow on any layer (M3 the fullest at 35.7%). The stock setup repair
took 28.8 minutes without buffer removal (12.9 with it) and ended at -5.9 ps
instead of -72.2 ps, with 1,896 of its 2,511 resizings swaps to a faster
threshold voltage. The second repair found five pins over the slew limit,
the worst ``u_tile_9/win_data[41]`` at 521 ps, and mended them with 28
buffers; one endpoint stayed at -2.0 ps (``u_tile_14/scan_in``, a scan link
between tiles), and no driver was left over the limit for the SLVT swap.
The step took 54.3 minutes in all.

Detailed routing
----------------

The router reached zero violations by itself in eight iterations, in 51.6
minutes on 12 threads with a peak of 30.8 GB (run N: seven iterations, 52.7
minutes on 11 threads, 28.2 GB).

::

  [INFO DRT-0199]   Number of violations = 21222.
  [INFO DRT-0199]   Number of violations = 2810.
  [INFO DRT-0199]   Number of violations = 1778.
  [INFO DRT-0199]   Number of violations = 63.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1144236 um.
  [INFO DRT-0267] cpu time = 09:20:04, elapsed time = 00:51:38, memory = 25690.76 (MB), peak = 30775.46 (MB)

Setup ECO
---------

The final report read -25.9 ps of setup at SS on 16 endpoints, all on the
coefficient broadcast to ``u_tile_15``. Its worst path passes six repeaters
after the register (BUFx5, BUFx6f, three BUFx5 and a BUFx2, all LVT), each
driving 14 to 59 fF with 106 to 162 ps of slew. On the global router's
estimates the same endpoints had met the cycle (the worst setup there was
-2.0 ps, on one scan link). The ECO stage
(``make -f flow/mothwort_eq.mk eco``, ``flow/scripts/top_eco_setup.tcl``)
reads the filled database with the final report's SPEF at SS and FF, swaps
every cell on a path under 10 ps to its SLVT twin (registers and clock cells
excepted), writes the filled database again and makes the final report and
the GDS once more. The twins have the same footprint and pins, so no wire
moves.

::

  Before the ECO
  worst slack max -25.9
  worst slack min -2.9
  tns max -53.6
  Setup ECO round 1: 16 endpoints under 10 ps, 118 cells swapped to SLVT
  Setup ECO round 2: 0 endpoints under 10 ps, 0 cells swapped to SLVT
  After the ECO: 118 cells swapped
  worst slack max 11.3
  worst slack min -2.9
  tns max 0.0

The ECO took one minute, the final report five and the GDS one.

The hold figure, -2.9 ps at FF, was there before the ECO and is not on any
swapped path. It lies on the output ports of ``u_tile_0``: 13 ``soft_data``
ports miss by 0.2 to 2.9 ps (46 endpoints under 3 ps), each a path from the
tile's soft output register through the top's output buffer to the port,
checked against the minimum output delay of 0 from the mean clock arrival.
The repair after global routing had left every hold path at +5.0 ps or more
on its estimates, so extraction took at least 7.9 ps from the worst of them. Slowing them needs a delay cell before each
output buffer, so routing, which was not done in this run; a threshold-voltage
swap cannot slow them, since the buffers are LVT already and the flow loads no
RVT library.

Port and clock ECO (stopped)
----------------------------

Sign-off found three misses on the database above (next section): 9
``scan_out`` ports driven straight by their gating AND2 cells, hold on 13
``soft_data`` ports of ``u_tile_0``, and one register clock pin 92 um from
its leaf buffer. ``flow/scripts/top_eco_ports.tcl`` (``make -f
flow/mothwort_eq.mk eco-ports``) was written for all three on a copy of the
filled database. It found 9 ports, 24 output buffers under 3 ps of hold and
placed 33 new cells (largest move 1.6 um), and global routing took the 66
changed nets. Detailed routing then worked through the whole die rather
than the changed nets: after 4.7 minutes it had finished 10% of its first
pass with 177 violations and 29.8 GB, so it was stopped, and the database
was left as it was. The clock part of the script was added after that
attempt and has not run.

Tile clock pins after extraction
--------------------------------

On the routed database (sign-off's extracted parasitics, SS, from the
``clk`` pin with no source latency) the tile clock pins fall in three groups
by quarter, where the placement estimate at the tree had them within 8 ps:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Tiles
     - Clock pin arrival at SS
     - Slew at the pin
   * - Upper-left
     - ``u_tile_0`` to ``u_tile_5``
     - 409.4 to 420.1 ps
     - 26.0 to 37.3 ps
   * - Lower-left
     - ``u_tile_6`` to ``u_tile_9``
     - 479.4 to 495.1 ps
     - 28.5 to 59.6 ps
   * - Lower-right
     - ``u_tile_10`` to ``u_tile_15``
     - 465.1 to 477.6 ps
     - 27.0 to 38.1 ps

The upper-left quarter's tiles are clocked about 60 ps before the others.
Global routing's estimate had already spread the pins over 45 ps (494.2 to
539.4 ps). In sign-off's SPEF at SS the five branch segments of the
upper-left quarter carry 6.1 to 8.5 fF each, against 10.2 to 12.2 fF in the
lower-left and 10.6 to 11.7 fF in the lower-right quarter, while the sums of
their resistances are alike (1,355 to 1,877 ohm against 1,416 to 2,076 ohm),
so the segments are about as long. The difference is taken to be coupling to
the bus wires that fill the lower arm's channels, which the tree's estimate
leaves out; the layers of each segment were not read. The next tree should
route the trunk with double spacing (a non-default rule), so that its
segments see little and similar coupling. The early upper-left tiles explain
the misses that follow: the soft output registers of ``u_tile_0``
are the earliest port registers in flat timing (55.9 ps before the mean)
and miss output hold, and the tiles clocked late (``u_tile_8`` at 495.1 ps)
take the worst flat hold misses at FF.

Sign-off
--------

``signoff run`` ran in full on the database after the setup ECO (files of
commit f69209c, still with run N's pending rows), again on the checks that
failed once run O's rows were written, and in full once more with those rows
and ``--record``, which read SIGNOFF OPEN (26 checks pass; slack, clocks and
electrical open; excerpts in ``mothwort_eq_signoff_O.txt``, figures in
``signoff.csv``). Routing, DRC (379 sampled windows), LVS,
crossings, equivalence, gate-level simulation, grid, power, sdc, constrained,
exceptions, mutants and coverage pass, as in run N, and so now do:

.. list-table::
   :header-rows: 1

   * - Check
     - Run N
     - Run O
   * - ir
     - VSS 2.47%, VDD 2.23%
     - VSS 1.95% at ``clkbuf_3_1__f_clk_regs`` (4.8, 62.6 um), VDD 1.53%
   * - electrical, slew and capacitance
     - 234 pins over 320 ps at SS, one over capacitance
     - none
   * - rtl, registers
     - 224 registers under other names
     - every register proved (7 of 23,057 compare points rest on random
       cycles)
   * - slack, setup
     - +7.1 ps
     - +11.3 ps at SS

Three checks stay open. ``slack`` misses output hold at FF on 13
``soft_data`` ports of ``u_tile_0`` (-2.9 ps), ``electrical`` finds the 9
``scan_out`` ports driven straight by their gating AND2 cells (run N's
netlist drove them from the same cells, while its electrical check stood
open under the slew row), and ``clocks`` reads
106.2 ps of clock slew at TT at ``u_lms.beat_position[7][1]``. The design's
own checks on run O: scan shift PASS (9 chains of the top and the tile's),
four-state PASS on the netlists, SLVT share 1.29%, flat timing FAIL
(``flat_timing.rst``), the hand-off read-back FAIL on the models' ``soft_data``
clock to output (up to 12.5 ps early at FF; 2 failures, the rest pass) and
the workload power run within its ratios but over its own limit on partly
annotated drivers (4,881 against 4,476).

Not checked
-----------

The top was not rebuilt with ``make`` from a clean checkout, and its detailed
routing ran on 12 threads, not the 8 that ``make`` pins. The coupling taken
to make the upper-left tiles early was not separated from ground capacitance
in the SPEF, nor were the layers of the trunk's segments read.
Shift mode and the typical corner are not timed flat.
