Runs
====

Every run that decided something, with its stage and figures. Slack is at SS
with 5% derates and 30 ps of setup uncertainty; placement figures use
placement parasitics and ideal clocks, sign-off figures extracted parasitics
and the built tree. Hold is not judged before the clock tree. Cell counts
leave out taps unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - Tile, 3 taps
     - b2f2341
     - placed
     - +43.3
     - 0
     - not judged
     - not run
     - not run
     - 69.12 x 51.84 um, 15,094 cells with taps
     - eq_tile_place.txt
   * - Tile, 5 taps
     - edb017e
     - placed
     - +70.0
     - 0
     - not judged
     - 0 (probe)
     - not run
     - 88.56 x 64.80 um, 24,396 cells with taps
     - eq_tile_place.txt
   * - Tile, 5 taps, first route
     - edb017e
     - routed, sign-off run
     - +24.5
     - 0
     - func +5.3, shift -23.9
     - 0
     - 0 (router), deck clean
     - 5,738.7 um2 die, 24,000 cells, 59.0%
     - eq_tile_cts.txt, eq_tile_grt.txt
   * - Tile, 5 taps, 9e8dc3d flow
     - edb017e
     - routed, sign-off run
     - +35.1
     - 0
     - +3.9 (FF), shift +8.3
     - 0
     - 0 (router), deck clean
     - 5,738.7 um2 die, 24,020 cells, 59.1%
     - eq_tile_signoff.rst
   * - Tile run E, clock entry buffer
     - edb017e
     - routed from run D's placement, sign-off run
     - +40.6
     - 0
     - +9.8 (TT), +10.6 (FF), flat +9.9 (FF)
     - 0
     - 0 (router), deck clean
     - 5,738.7 um2 die, 24,236 cells, 59.4%
     - eq_tile_clock_entry.rst, flat_timing_E.txt
   * - Top A
     - 3 taps
     - placed
     - -149.7
     - -19.9
     - not judged
     - not run
     - not run
     - not counted
     - mothwort_eq_place.rst
   * - Top B
     - 5 taps, stand-in tile
     - placed
     - -68.9
     - -25.3
     - not judged
     - 34
     - not run
     - 56,860 top cells
     - mothwort_eq_place.rst
   * - Top C
     - 5 taps
     - placed
     - -69.4
     - -17.8
     - not judged
     - 0
     - not run
     - 52,320 top cells
     - mothwort_eq_place.rst
   * - Top D
     - 5 taps, shifted LMS steps
     - placed, setup repaired
     - -3.8
     - -0.009
     - not judged
     - 0
     - not run
     - 602.64 x 301.32 um L, 136,190 um2, 52,230 top cells
     - mothwort_eq_place.rst

   * - Top E
     - 953874d
     - clock tree, before repair
     - -194.1
     - -116.0
     - -110.8
     - not run
     - not run
     - 52,146 cells legalized
     - mothwort_eq_cts.rst
   * - Top F
     - 18f25c0
     - clock tree, repaired
     - +7.5
     - 0
     - -84.8 (FF)
     - not run
     - not run
     - 99,166 um2 of cells and tiles, 55%
     - mothwort_eq_cts.rst
   * - Top I
     - 18f25c0
     - global routing, repaired
     - -96.9
     - -0.4
     - -32.3
     - 0
     - not run
     - as F, with 558 hold buffers
     - mothwort_eq_cts.rst
   * - Top L
     - 18f25c0
     - routed (stopped after iteration 6), sign-off run
     - -219.1
     - -15.27
     - -48.1 (FF)
     - 0
     - 973 (router), 88 (deck)
     - 602.64 x 301.32 um L, 65,294 top cells, 55.7% with tiles
     - mothwort_eq_route.rst, mothwort_eq_signoff.txt
   * - Top, tile chains in the RTL
     - d94139b
     - placed, logic and scan checks
     - -2.8
     - -0.055
     - not judged
     - not run
     - not run
     - 602.64 x 301.32 um L, 62,661 top cells
     - mothwort_eq_scan_ports.rst
   * - Top, b7e6c41 synthesis
     - 18f25c0
     - synthesized, rtl check
     - not run
     - not run
     - not judged
     - not run
     - not run
     - 45,693 top cells, 5,735.0 um2 of cells
     - synthesis_register_names.rst
   * - Top, run M
     - 18f25c0
     - global routing, failed
     - +12.2 (tree)
     - 0 (tree)
     - +4.9 (tree, FF)
     - 29 (GRT-0116)
     - not run
     - 602.64 x 301.32 um L, 60,156 top cells
     - mothwort_eq_trunk.rst, mothwort_eq_trunk_M.txt
   * - Top, run N
     - e4b7636
     - routed, sign-off run
     - +7.1 (final report), -87.0 (flat)
     - 0 (final report)
     - -2.4 (final report), -9.9 (flat, FF)
     - 0
     - 0 (router, 7 iterations)
     - 602.64 x 301.32 um L, 56,981 top cells, 55.4% with tiles
     - mothwort_eq_trunk.rst, mothwort_eq_trunk_N.txt, mothwort_eq_route_N.rst
   * - Tile from a clean checkout (``make views``, ``make signoff-tile``)
     - edb017e
     - routed, sign-off run
     - +40.6
     - 0
     - +9.8 (TT)
     - 0
     - 0 (router), deck clean
     - equal to tile run E byte for byte
     - eq_tile_clean.txt
   * - Top, run O
     - e4b7636
     - routed, setup ECO
     - +11.3 (sign-off, after the ECO), -57.9 (flat)
     - 0 (sign-off)
     - -2.9 (sign-off, FF, 13 ``soft_data`` ports), -23.8 (flat, FF)
     - 0
     - 0 (router, 8 iterations)
     - 602.64 x 301.32 um L, 59,877 top cells
     - mothwort_eq_route_O.rst, mothwort_eq_signoff_O.txt, flat_timing_O.txt
   * - Top, run P
     - e4b7636
     - run O's filled database through the closing ECO stages
     - +11.4 (sign-off), +10.4 (flat)
     - 0 (sign-off)
     - +0.9 (sign-off), -6.2 (flat, FF, one scan link into ``u_tile_8``)
     - 0
     - 0 (router, 5 iterations of the ECO routing)
     - 602.64 x 301.32 um L, 59,913 top cells
     - mothwort_eq_route_P.rst, mothwort_eq_signoff_P.txt, flat_timing_P.txt
   * - Top, run P against the corrected tile views
     - e4b7636
     - run P's database, ``signoff run --only timing`` with the tile views
       written with their extracted wires
     - +11.4 (sign-off)
     - 0 (sign-off)
     - -2.9 (sign-off, FF, the scan link into ``u_tile_8``); slew 324.8 ps
       at ``u_tile_5/win_data[45]`` against 320
     - not run
     - not run
     - as run P
     - tile_views_wires.rst
   * - Top, run Q, ``make signoff`` from a clean checkout
     - e4b7636
     - both levels rebuilt from a fresh clone of 40f5a42 (tile views with
       their wires), sign-off and own checks
     - +13.5 (sign-off), +11.6 (flat)
     - 0 (sign-off)
     - +3.0 (sign-off, FF), +3.0 (flat, FF)
     - 0
     - 0 (router), DRC clean
     - 602.64 x 301.32 um L, 60,237 top cells
     - mothwort_eq_clean_Q.rst, mothwort_eq_signoff_Q.txt
   * - Top, run T, output slew ECO on run Q
     - e4b7636
     - a copy of run Q's results through the output slew ECO (13
       ``soft_data`` drivers to SLVT, no wire moved), sign-off, own checks
       and ``make handoff``
     - +13.5 (sign-off), +11.6 (flat)
     - 0 (sign-off)
     - +3.0 (sign-off, FF), +3.0 (flat, FF)
     - 0
     - 0 (router, run Q's wires), DRC clean
     - 602.64 x 301.32 um L, 60,237 top cells
     - mothwort_eq_outputs_T.rst, mothwort_eq_signoff_T.txt, handoff_T.rst
   * - Top, run U, 1.0 rebuilt for the output drive ECO
     - e4b7636
     - commit c0c1691 rebuilt in a checkout of its own; tile sign-off PASS;
       the top's detailed routing stopped once out of memory and run again;
       own output drive check and the ECO's placement tried on its results
     - +13.5 (before the closing stages, on the final SPEF)
     - not judged
     - -2.8 (FF, the same reading)
     - 0
     - 22,033 after the first pass, as run Q
     - 602.64 x 301.32 um L
     - mothwort_eq_rebuild_U.rst, mothwort_eq_drive_trial_U.rst
   * - Top, run V, output drive ECO without repeaters
     - e4b7636
     - ECO of commit dcb5f0e on a copy of run U's final 1.0 database: 556
       pin buffers, no repeater; own output drive check; sign-off frozen
       and routing only
     - +102.5 (output setup, own check, SS)
     - not judged
     - +55.5 (output hold, own check, FF)
     - 0
     - 0 (router); sign-off routing: 8 end-of-line markers
     - 556 cells added, none moved
     - mothwort_eq_drive_V.rst
   * - Top, run W, release 1.1
     - e4b7636
     - ECO of commit 606f449 on a copy of run U's final 1.0 database: 556
       pin buffers and 147 repeaters, 1,259 nets routed with every other
       wire held; sign-off with ``--record`` and ``--release``, own checks
       and ``make handoff``
     - +13.5 (sign-off), +13.5 (flat)
     - 0 (sign-off)
     - +3.0 (sign-off, FF), +3.0 (flat, FF)
     - 0
     - 0 (router and checker between nets), DRC clean
     - 703 cells added, none moved or resized; 60,940 top cells
     - mothwort_eq_drive_W.rst, mothwort_eq_signoff_W.txt, handoff_W.rst
   * - Top, run Y, release 1.1.1 (not released)
     - b9c1973
     - the top built again from the mended LMS step on the rebuilt tile,
       through its closing stages; sign-off of the top with ``--record``;
       the output drive ECO stopped on one short after three rounds, and
       ended at its second start (c815d51: 629 cells added, 0 violations);
       partial sign-off of that database (frozen and timing pass: +19.6 ps,
       +0.6 ps); flat timing fails (-13.8 ps setup, -6.1 ps hold)
     - +19.6 (sign-off)
     - 0 (sign-off)
     - +0.5 (sign-off, FF)
     - 0
     - 0 after detailed routing; 409 of the router's own markers after the
       port and clock ECO, 0 in sign-off's routing check; DRC clean
     - 602.64 x 301.32 um L
     - mothwort_eq_run_Y.rst, mothwort_eq_signoff_Y.txt
   * - Both levels, run Z, release 1.1.1 (not finished)
     - b9c1973
     - both levels built again on an empty build folder with the closing
       stages of commit e5650a6 (port path repeaters under 70 ps, flat
       timing ECO); the tile signed off (SIGNOFF PASS, 28 checks, as run
       Y's); the top repeats run Y through detailed routing and the first
       setup ECO; the port and clock ECO stopped twice (GRT-0703 in the
       port path repeaters; a bare pin's hold), its third start was cut
       off in its routing and the build folder was lost
     - +20.1 (flow, after the first setup ECO, as run Y)
     - 0
     - -3.7 (flow, as run Y)
     - 0
     - 0 after detailed routing
     - 602.64 x 301.32 um L
     - mothwort_eq_run_Z.rst
   * - Both levels, run AA, release 1.1.1 (not finished)
     - b9c1973
     - both levels built a third time on an empty build folder (files of
       commit d69d29a on); the tile signed off (SIGNOFF PASS, 28 checks, as
       run Y's); the top repeats run Y through detailed routing and the
       first setup ECO; the port and clock ECO relaid ``scan_in[7]`` to
       ``u_tile_14`` and routed 1,282 nets to 0 violations in 51 min; the
       flat timing ECO swapped 5 trunk buffers; flat timing of the 1.0
       database PASS; the output drive ECO not finished
     - +19.5 (flat, SS)
     - 0
     - +2.2 (flat, FF)
     - 0
     - 0 after detailed routing and after the port and clock ECO
     - 602.64 x 301.32 um L
     - mothwort_eq_run_AA.rst, flat_timing_AA.txt
   * - Top, run S (stopped)
     - e4b7636
     - run P's filled database, a fourth port ECO round (corrected views,
       fill after routing)
     - not reached
     - not reached
     - not reached
     - not run
     - 4 (router), then DRT-0206 on ``clk``
     - as run P
     - mothwort_eq_route_P.rst

The top's clock trunk and runs M and N through the tree and global routing
are in mothwort_eq_trunk.rst (with mothwort_eq_trunk_M.txt and
mothwort_eq_trunk_N.txt), run N's routing and sign-off in
mothwort_eq_route_N.rst and mothwort_eq_signoff_N.txt, run O from synthesis
to its ECO and sign-off in mothwort_eq_route_O.rst and
mothwort_eq_signoff_O.txt, run P (run O through the closing ECO stages) in
mothwort_eq_route_P.rst and mothwort_eq_signoff_P.txt, the release runs
in eq_tile_release.txt and mothwort_eq_release.txt, the tile rebuilt from a clean checkout in
eq_tile_clean.txt, both levels from a clean checkout in
mothwort_eq_clean_Q.rst and mothwort_eq_signoff_Q.txt, the output slew ECO
and the sign-off of run T in mothwort_eq_outputs_T.rst and
mothwort_eq_signoff_T.txt, and the read-back of the hand-off views in
handoff_check.txt (run L) and handoff_T.rst (runs Q and T); release 1.1's
output drive ECO in mothwort_eq_drive_trial_U.rst (trials),
mothwort_eq_drive_V.rst (run V) and mothwort_eq_drive_W.rst (run W), its
sign-off in mothwort_eq_signoff_W.txt and its views in handoff_W.rst;
release 1.1.1's top in mothwort_eq_run_Y.rst (run Y) and its sign-off
in mothwort_eq_signoff_Y.txt, and both levels built again in
mothwort_eq_run_Z.rst (run Z) and a third time in
mothwort_eq_run_AA.rst (run AA);
release 1.2's power breakdown of run W in power_breakdown_W.rst and the
tile's power ECO in eq_tile_power_X.rst, and the routing procedure's check
in parts and clock keep-out in route_check_parts.rst.

Records: trial synthesis and the choice of ``TAPS``
(synthesis_taps.rst), the tile's synthesis, floorplan and placement
(eq_tile_*.txt), the top's floorplan and placement (mothwort_eq_*.rst), and
the CI checks seen failing on damaged inputs (ci_checks.txt).

Pictures: the placed top (mothwort_eq_placed.png), the routed top of run W
(release 1.1) with its tiles drawn as boxes (mothwort_eq_routed.png, ``make
pictures``; the pin buffers stand along the vertical notch edge), that of run
T (release 1.0, mothwort_eq_routed_T.png; run Q's draws the same, since run
T moved no wire),
the routed tops of runs P, O, N and L (mothwort_eq_routed_P.png,
mothwort_eq_routed_O.png, mothwort_eq_routed_N.png,
mothwort_eq_routed_L.png), the tile's
cells (eq_tile_placed.png) and the routed tile (eq_tile_routed.png).

Other records of the routed top: flat timing (flat_timing.rst,
flat_timing_L.txt), workload power (power_workloads.rst,
power_workloads_L.txt), scan shift and four-state runs (scan_shift.rst), and
the proof of the inverter's surviving mutant (inverter_shift.rst). The tile
chains in the top's RTL and the gated scan outputs have a record of their own
(mothwort_eq_scan_ports.rst). The
synthesis record (synthesis_register_names.rst) explains why the logic check
failed on the correlator's arrays in run L.
