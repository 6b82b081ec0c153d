Both levels built a third time for release 1.1.1 (run AA)
==========================================================

Run AA builds the tile and the top again on an empty build folder, since
run Z's databases are no longer on the build machine (15 cores, 47 GB). The
design, constraints and flow through the top's first closing stage are
those of runs Y and Z. The port and clock ECO runs with the files of commit
d69d29a: as at commit 2b582ef (run Z's third start), with the net of
``u_correlator.preamble_x[96]/SE``, on whose pin run Y's routing of this
stage stopped (DRT-1231), routed anew from the start.

Commands, from the files of commit b459b01 on:

::

    make views                                  # 22:31 to 23:14, Dec 30
    make -k -j 2 top-final signoff-tile JOBS=4  # from 23:14

Stage times (``scripts/stage_times.py build``), the machine otherwise
quiet but for a routing trial on a copy of the tile (3 threads, 23:40 to
00:00) and the tile's sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run Z
     - Run AA
   * - Tile to GDS (detailed routing)
     - 50 min (36 min 32 s)
     - 42 min (31 min 26 s)
   * - Top synthesis
     - 2 min 16 s
     - 2 min 21 s
   * - Placement
     - 6 min 48 s
     - 7 min 48 s
   * - Clock tree and repair
     - 26 min 22 s
     - 28 min 0 s
   * - Global routing and repair
     - 1 h 15 min 14 s
     - 1 h 4 min 17 s
   * - Detailed routing (12 threads)
     - 1 h 7 min 22 s
     - 53 min 37 s

Tile
----

``make signoff-tile`` (``signoff run signoff/eq_tile.toml --out
build/signoff/eq_tile -j 4``, 9 min 49 s) read SIGNOFF PASS, 28 checks,
its record check passing 14 of 14 items against run Y's tile.

Top through the first closing stage
-----------------------------------

Each figure read again has run Y's and run Z's value: after the tree
-71.8 ps of setup before repair, 76 setup buffers and 1,135 hold buffers,
then +5.5 ps of setup and +4.9 ps of hold; after global routing -45.7 ps
of setup; detailed routing with the violation counts 21,683, 2,507, 1,716,
39, 1, 1, 0 (peak 29.8 GB). The first setup ECO swapped 204 cells on 35
endpoints to SLVT, to +20.1 ps.

Port and clock ECO
------------------

As run Z's third start: the trunk balance chose two delay stages in front
of ``clk_trunk_upper_left35572`` and 14 SLVT swaps (spread 23.7 ps at SS,
29.0 ps at FF); the 8 old buffers of ``scan_in[7]`` to
``u_tile_14/scan_in`` and the wires of their 9 nets were taken out, and 8
repeaters laid over 606 um from (21.0, 3.0) um; 2 hold buffers before
``u_tile_8/scan_in`` (2.8 ps), 33 register pins delayed, 54 new cells in
all, 1,282 nets routed again (1,181 of them beside new cells). The router's
passes over those nets, on 12 threads:

::

    pass          0       1       2     3    4
    violations    1,967   420     377   4    0
    minutes       16.6    16.7    about 2.5 each, then 0.2

The routing took 38 min 51 s (peak 34.5 GB) and ended with 0 violations
(run Y's routing of this stage: 3 h 38 min with one stop on DRT-1231, 409
of the router's markers left); the stage, its final report included, ran
from 02:06 to 02:57. On the extracted wires of its final report the flow
read +19.5 ps of setup and -5.5 ps of hold.

Later closing stages
--------------------

Each on the database of the one before, as in run Y:

- Setup ECO: 60 endpoints under 10 ps (tile pins 70 ps), 417 cells
  swapped to SLVT; setup +19.5 ps, hold -5.5 ps at
  ``u_tile_3/coef_data[64]``.
- Hold ECO: ``clk_trunk_upper_left_branch_235576``,
  ``clk_trunk_upper_left_branch_135577`` and the second delay stage
  ``clk_delay_clk_trunk_upper_left35572_039968`` to SLVT; hold -5.5 to
  +0.6 ps, setup +19.5 ps.
- Output slew ECO: 5 drivers of ``soft_data`` pins to SLVT; the worst
  output transition at SS with the constraints' loads 327.4 to 308.4 ps.
- Flat timing ECO (``top_eco_flat.sh``, its first run on a top; 03:13 to
  03:27 with its sessions on 12 threads, then the swaps and the final
  report). Linked flat, the design read -6.1 ps of hold at FF on
  ``u_lms.coef_data[64]`` to ``u_tile_3/coef_q[64]`` (D), as on run Y,
  and +19.5 ps of setup at SS: the relaid ``scan_in[7]`` path no longer
  binds (run Y: -13.8 ps). The hold step swapped five trunk buffers of the
  upper-left quarter that clock ``u_tile_3`` and not ``u_lms`` to SLVT
  (``clk_trunk_upper_left_branch_535573``, ``clk_trunk_upper_left_0_135567``,
  ``clk_trunk_upper_left35572``, ``clk_trunk_upper_left_branch_335575``,
  ``clk_trunk_upper_left_branch_435574``), -6.1 to +2.2 ps; the setup
  step found setup at SS over its 5 ps margin and swapped nothing. Its
  check sessions read setup +19.5 ps and hold +13.2 ps at SS, and hold
  +2.2 ps at FF.

``make top-final`` ended at 03:32 with the streamed GDS (``make -k -j 2
top-final signoff-tile``: rc 0).

Flat timing of the 1.0 database
-------------------------------

``FLAT_OUT=build/flat_1.0 scripts/flat_timing.sh`` (the project's flat
timing check, 4 threads, 9 min 47 s beside the output drive ECO) on the
1.0 database, before its output drive ECO: Flat timing PASS; setup
+19.5 ps at SS (``u_correlator.sum_q[7][5]``), hold +13.2 ps at SS and
+2.2 ps at FF (``u_tile_3/coef_q[64]``), port skew -25.9 ps at SS
(limit 50 ps), no tile endpoint losing more than 0.2 ps of its hold
flat. Summary in flat_timing_AA.txt. ``make flat-timing`` runs the same
check on the output drive database, which has not finished.

Output drive ECO
----------------

``make eco-drive`` (12 threads, files of commit 0172305 on) started at
03:32 on a copy of the 1.0 database. As in run Y it placed 556 pin
buffers and 73 repeaters; the placement estimate with 10 fF gave a worst
pin transition of 72.3 ps and a worst new cell input of 137.9 ps. Its first
routing attempt of the 1,185 changed nets took about 20 minutes (pass 0:
361 violations in 1 min 43 s) and left 18 violations, as run Y's (3 h 38 min
for the whole routing on 8 threads), and the second attempt, with 8 held
nets movable (``_11425_``, ``_09396_``, ``net39092``, ``net38691``,
``net35478``, ``net38937``, ``net38904``, ``_37542_``), ended with 0
violations at about 04:10. The router's checker over 113 parts of the die
was at its fifth part at 04:12; the ECO had not ended when this record was
written.

Not run on run AA: the output drive ECO's end, its sign-off
(``signoff/mothwort_eq_drive.toml``), ``make flat-timing`` and the other
own checks on its database, the sign-off of the 1.0 top, workload power and
``make handoff``.
