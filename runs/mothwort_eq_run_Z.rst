Both levels built again for release 1.1.1 (run Z)
=================================================

Run Z builds the tile and the top again on an empty build folder, since run
Y's databases are no longer on the build machine (15 cores, 47 GB). The
design, constraints and flow up to the top's closing stages are those of
run Y, so the run repeats run Y through detailed routing. Two closing stages
differ, from commits e5650a6 and the one after it; they follow detailed
routing and have not run yet:

- The port and clock ECO lays again the repeaters of any input port path to
  a tile that keeps less than the setup ECO's tile pin margin (70 ps) on the
  views, not 10 ps; on run Y this takes ``scan_in[7]`` to ``u_tile_14``,
  which flat timing read at -13.8 ps of setup at SS.
- A last stage, the flat timing ECO (``make -f flow/mothwort_eq.mk
  eco-flat``), times the design flat and swaps threshold voltages of the
  top's cells for hold at FF and setup at SS; on run Y the views kept
  +0.5 ps of hold at ``u_tile_3/coef_data[64]`` where flat timing read
  -6.1 ps at FF.

Commands, from the files of commit e5650a6 on:

::

    make views                                  # 14:21 to 15:11, Dec 30
    make -k -j 2 top-final signoff-tile JOBS=4  # from 15:53

Tile
----

The tile took 50 minutes to its GDS and views (detailed routing 36 min
32 s, 23.6 GB). ``signoff run signoff/eq_tile.toml --out
build/signoff/eq_tile -j 4`` (``make signoff-tile``) read SIGNOFF PASS, 28
checks, its record check passing 14 of 14 items against run Y's tile:
23,938 synthesized cells, setup +40.6 ps, power 11.048 mW, die 5,738.7 um2,
wire 112,380 um.

Top through detailed routing
----------------------------

Each figure that run Y's record gives was read again with the same value:
45,437 synthesized cells; after the tree -71.8 ps of setup before repair,
76 setup buffers and 1,135 hold buffers, then +5.5 ps of setup and +4.9 ps
of hold; after global routing 942 slew buffers on 681 nets, a setup repair
of 320 buffers and 2,778 resized cells, and -45.7 ps of setup.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run Y
     - Run Z
   * - Synthesis
     - 3 min 58 s
     - 2 min 16 s
   * - Floorplan and grid
     - 2 min 12 s
     - 59 s
   * - Placement
     - 13 min 31 s
     - 6 min 48 s
   * - Clock tree and repair
     - 54 min 29 s
     - 26 min 22 s
   * - Global routing and repair
     - 2 h 18 min
     - 1 h 15 min 14 s

Run Z ran alone on the machine but for the continuous integration run
(16:10 to 16:33) and the tile's sign-off; run Y's stages ran beside other
work.

Detailed routing and the first closing stage
--------------------------------------------

Detailed routing took 1 h 7 min 22 s on 12 threads (peak 30.3 GB) with run
Y's violation counts in every pass (21,683, 2,507, 1,716, 39, 1, 1, 0).
The final report read +8.4 ps of setup and -3.7 ps of hold, and the first
setup ECO swapped 204 cells on 35 endpoints to +20.1 ps, as in run Y.

Port and clock ECO, with the port path repeaters
------------------------------------------------

On the first setup ECO's database the views give ``scan_in[7]`` to
``u_tile_14/scan_in`` +52.2 ps of setup (8 buffers), under the 70 ps
margin, so the stage lays its repeaters again; no other port path is under
it. The trunk balance chose run Y's two delay stages and 14 SLVT swaps
(spread 69.9 to 23.7 ps at SS).

- First start (19:05): the stage stopped on ``remove_buffers`` with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the
  pin position``, taking the old buffers out inside the incremental global
  routing. The procedure had run before only as a trial on the global
  routing database, where no incremental routing is open. A session on the
  stage's saved inputs then took the old buffers out with the routing closed
  and laid the 8 new ones inside it, and global routing ended without error.
  The old buffers and their nets' wires are now taken out before the
  incremental routing opens (``port_paths_take_out``).
- Second start (19:20): the hold search, run between taking the old
  buffers out and laying the new ones, read ``u_tile_14/scan_in`` as a
  bare wire from the port at -38.5 ps and gave it 4 hold buffers. The
  stage was stopped in its routing. The pins of relaid port paths are now
  left out of the tile pins' hold search.
- Third start (19:25): 8 repeaters over 606 um from (21.0, 3.0) um, 2 hold
  buffers before ``u_tile_8/scan_in`` (2.8 ps), 33 register pins delayed,
  54 new cells, 1,281 nets to route (1,181 beside new cells). Its detailed
  routing was cut off when the machine stopped, and the build folder
  was not kept; the later closing stages, the flat timing ECO included,
  never ran on run Z. Run AA (mothwort_eq_run_AA.rst) builds both levels
  again.
