Release 1.0 rebuilt for the output drive ECO (run U)
=====================================================

Run U rebuilds the 1.0 database, which the 1.1 ECO starts from, with the
files of the release commit c0c1691 in a checkout of its own and an empty
build folder, on this machine (15 cores, 47 GB):

::

    make -k -j 2 top-final signoff-tile JOBS=4

The thread counts are the Makefile's (tile 6, top 8 to global routing and
12 from detailed routing on). Every figure below that repeats one of run Q
is equal to it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - Synthesis
     - 1 min 24 s
     - 2 min 12 s
   * - Floorplan and grid
     - 45 s
     - 55 s
   * - Placement
     - 3 min 41 s
     - 7 min 19 s
   * - Clock tree and repair
     - 1 min 10 s
     - 36 min 3 s
   * - Global routing and repair
     - 2 min 52 s
     - 55 min 40 s
   * - Detailed routing
     - 40 min 7 s (23.1 GB)
     - 1 h 32 min 14 s (31.6 GB peak), second attempt
   * - Fill, final report
     - 1 min 14 s
     - about 6 min
   * - Closing stages: port and clock ECO
     -
     - about 64 min
   * - Closing stages: setup ECO
     -
     - about 7 min
   * - Closing stages: hold ECO
     -
     - about 7 min
   * - Closing stages: output slew ECO
     -
     - about 8 min
   * - Final report and GDS
     -
     - 6 min 37 s

The detailed routing time is the log's; the fill, first report and closing
stage times are read from the times at which their logs ended (detailed
routing 12:30, closing stages 13:40, 13:47, 13:54 and 14:02, final report
14:09 and GDS 14:09), since those stages run as ``make run`` scripts that
print no time of their own. The second detailed routing started at 10:58
and the top's GDS was written at 14:09: 3 h 11 min from detailed routing to
the 1.0 database.

The tile's sign-off ran beside the top's placement and read SIGNOFF PASS,
27 checks, in 9 min (drc 538 s). The first pass of the top's detailed
routing ended with 22,033 violations, as in run Q.

Two interruptions
-----------------

The top's first detailed routing was stopped by the kernel after 22 min
39 s, out of memory (``Out of memory: Killed process ... (openroad.bin)
anon-rss:27139780kB``), while two trial routing sessions of about 7 GB each
ran beside it. Detailed routing of the top needs about 28 GB, so nothing
else of that size may run beside it.

Starting ``make top-final`` again wrote the tile's timing views anew, since
the ``views`` target wrote them on every call. The top's synthesis reads
them, so the top started over from synthesis. The run was stopped in global
placement: the regenerated synthesis, floorplan and placement inputs had the
same database hashes as before (``1_2_yosys`` c42f3eef, ``2_4_floorplan_pdn``
and ``3_2_place_iop`` 5ac9edc0), so the earlier placement, tree and global
routing results were given new time stamps in their order and detailed
routing began again from run U's own global routing. Since then the
Makefile writes the views only when the routed tile is newer than them, each
closing stage saves its inputs and starts from them again after a cut, and
every check is stamped against the database that it judged, so that
``make signoff`` started again on the same build folder continues from its
last saved stage.

The tile's GDS after the recovery
---------------------------------

The restart also merged the tile's GDS again (10:47), two hours after the
tile's sign-off had judged the first one (08:27). A GDS carries its time of
writing, so the file's hash changed though its content did not. The 1.0
top's sign-off on run U, with the configuration of commit 606f449
(``signoff run signoff/mothwort_eq.toml -j 4``, 1 h 19 min beside the ECO),
then read SIGNOFF FAIL on two checks, every other check passing:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail eq_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 31.157, recorded as 207.93 (within 4.16)
    SIGNOFF FAIL mothwort_eq (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Without a tile sign-off of the same GDS, the top's power counts no tile
(31.2 mW for 207.9 mW). The tile's sign-off was run again on the merged GDS
(SIGNOFF PASS, 28 checks, every figure as before), and the Makefile now
stamps each sign-off against its GDS as well as its database, and a top's
sign-off against the tile's, so that ``make signoff`` runs them again in
such a case. On this build folder the flow's ``finish`` target of the tile
would still merge the GDS again (``make -n`` shows ``do-gds-merged``), since
the recovery gave its inputs newer time stamps; the own checks of run W
were therefore run by their scripts with the Makefile's settings, not
through ``make``.
