Top from the mended LMS step (run Y)
====================================

Run Y builds the top again from the RTL of commit b9c1973, in which the LMS
engine's step is odd in the gradient (the specification, LMS engine). The
tile's RTL is unchanged, and the tile was rebuilt first with the
Makefile's thread count on an empty build folder on this machine (15 cores,
47 GB):

::

    make views                      # tile to GDS and its views
    make -k -j 2 top-final signoff-tile JOBS=4
    make eco-drive

The tile's sign-off (``signoff run signoff/eq_tile.toml -j 4``) read SIGNOFF
PASS, 28 checks, with every recorded figure within the record: setup
+40.6 ps, hold +9.81 ps, power 11.048 mW, 23,938 synthesized cells. Its
detailed routing took 1 h 10 min beside the continuous integration run
(run U: 40 min). The tile's scan shift and the four-state run on the RTL
pass on it (``make scan-shift-tile four-state-rtl``).

Synthesis
---------

The mended step needs the magnitude of each gradient sum before the shift,
and the engine's synthesized top grows by 353 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run U (release 1.0 RTL)
     - Run Y
   * - Synthesized top, flat
     - 45,084
     - 45,437

Stage times
-----------

The top started at 18:25 on Dec 28. Times are read from the flow's logs;
detailed routing and the closing stages are given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run Q
     - Run Y
   * - Synthesis
     - 2 min 21 s
     - 3 min 58 s
   * - Floorplan and grid
     - 1 min 7 s
     - 2 min 12 s
   * - Placement
     - 7 min 27 s
     - 13 min 31 s
   * - Clock tree and repair
     - 38 min 4 s
     - 54 min 29 s
   * - Global routing and repair
     - 48 min 39 s
     - 2 h 18 min to the end of its repair

Slack through global routing
----------------------------

::

  After the tree, before repair (placement parasitics):  setup -71.8 ps
  After the tree and its repair:                         setup +5.5 ps, hold +4.9 ps
  After global routing and its repair:                   setup -45.7 ps, no overflow

The tree's setup repair met 746 endpoints in 38 minutes (2,477 cells
resized, 76 buffers) and its hold repair put in 1,135 buffers for 986
endpoints (run Q: 758 misses, 1,263 hold buffers). After global routing the
slew repair put 942 buffers on 681 nets, and the setup repair took 95
minutes on 610 endpoints (320 buffers, 2,778 cells resized) without
moving the worst endpoint, ``u_tile_14/scan_in`` at -47.8 ps, the input of
chain 7 from ``scan_in[7]``, which the flow times with ``scan_en`` free.
Run Q read -17.6 ps at this point and +13.5 ps after extraction and its
closing stages. Global routing had no overflow (22.2% of the resources
used, 1,278,364 um of wire).

The tree's database timed in the functional mode as sign-off reads it
(``make -f flow/mothwort_eq.mk report-stage TOP_REPORT_SOURCE=4_cts``,
placement parasitics, ``scan_en`` held at 0) gives +5.5 ps of setup at SS
and +4.9 ps of hold at FF. The worst setup paths run from the LMS engine's
registered error signs (``u_lms.beat_sign[2]``, 22 to 25 levels) to its
accumulators, and from ``u_regbank.take`` to the correlator's sums. The
scan input of chain 7 is not among the 20 worst there.

::

    SS setup wns 5.5 tns 0.0 hold wns 12.8
    FF setup wns 174.7 tns 0.0 hold wns 4.9
    max   5.5   21  u_regbank.take$_SDFF_PN0_/QN      u_correlator.sum_q[1][5]$_DFFE_PP_/D
    max   5.7   25  u_lms.beat_sign[2]$_DFFE_PP_/QN   u_lms.accum[436]$_SDFFCE_PP0P_/D

Detailed routing
----------------

The first start of detailed routing was cut off with the machine's session
at 70% of its first pass. ``make top-final`` started again on the same
build folder went on from the global routing database; the same pass gave
the same violation counts as the first start at each tenth. On 12 threads
the router took 2 h 26 min (run U: 1 h 32 min) and peaked at 30.4 GB (the
process at 31.2 GB):

::

    pass          0       1       2       3     4    5    6
    violations    21,683  2,507   1,716   39    1    1    0
    minutes       49.9    59.8    21.3    11.4  1.4  0.0  2.4

Final report and closing stages
-------------------------------

On the extracted wires of the final report the flow read +8.4 ps of setup
and -3.7 ps of hold (its own view of the functional mode, as the closing
stages read it). The setup input of scan chain 7, -45.7 ps on the global
routes, is no longer the worst endpoint there. The closing stages:

- Setup ECO: 35 endpoints under 10 ps (tile pins 70 ps), 204 cells swapped
  to SLVT; setup +20.1 ps, hold -3.7 ps. 7 min 18 s.
- Port and clock ECO: the trunk's mean register arrivals spread over
  69.9 ps at SS before it (the upper-left quarter earliest). Two delay
  stages in front of ``clk_trunk_upper_left35572`` and 14 trunk buffers
  swapped to SLVT brought the spread to 23.7 ps at SS and 29.0 ps at FF,
  and hold to -1.1 ps. The stage added 46 cells: buffers on the 9 output
  ports that logic drives, delays on 33 register pins under 3 ps of hold
  and 2 buffers before ``u_tile_8/scan_in`` (2.8 ps, under the tiles'
  15 ps), and routed 90 nets again. No port path to a tile was under
  10 ps, so the port path repeaters (below) changed nothing. Its detailed
  routing read 674 violations after the first pass and 379 after the
  second (run U's whole stage: about 64 minutes), and stopped 2 minutes
  into the third pass, 1 h 20 min after the stage began, on a pin without
  an access point (``DRT-1231``, ``u_regbank.stage_y\[6\]$_SDFFCE_PN0P_/SI``,
  net ``_02762_``, a register that the stage had not touched). The make
  that followed (``make eco-drive``) started the stage again from its
  saved inputs, unchanged, and was stopped.

The router computes access again only for the pins of the nets that it
routes anew. Since commit 921f990 the stage also takes the wires off the
nets of every cell within 1 um of a new cell (up to 8 pins, no
non-default rule) and off the net of that pin, so that they are routed
anew with the new nets: 1,171 and 1 nets, 1,262 in all. Should the router
still stop on a pin without access, the stage reads the pin from its log,
takes that net's wires off and routes again, at most twice. The stage
started again with these changes; the same 46 cells were added, and the
router's passes over the 1,262 nets read:

::

    first routing    pass 0  1,748   pass 1  415   pass 2 stopped at 30% (DRT-1231)
    second routing   pass 0  2,173   pass 1  831   pass 2  778   pass 3  413
                     passes 4 to 64  409 each
    minutes          45.3, 46.1, 3.4; 47.5, 43.8, 6.8, 5.3, 0.7, then under 1 each

The first routing stopped on another pin without access,
``u_correlator.preamble_x\[96\]$_SDFFCE_PN0P_/SE`` (net ``net35005``, not
touched by the stage). The stage read the pin from its log, took that net's
wires off and routed again, as written; the second routing ran its 64
passes and ended with 409 of the router's markers. The stage took 3 h 38 min
from 05:17 (its final report included) and peaked at 34.5 GB.

The markers' sources, from the stage's marker report
(``6_0_eco_ports_drc.rpt``):

.. list-table::
   :header-rows: 1

   * - Between
     - Markers
   * - a gated clock net under the tree's non-default rule and a supply
       rail (M1, M2)
     - 302
   * - such a net and a clock gate's own obstruction (M1)
     - 16
   * - such a net and a signal net, or two such nets
     - 35
   * - a trunk net (non-default rule) and a signal net, a rail or none
     - 23
   * - other nets (signal nets, and the clock nets ``reg_clk``,
       ``clk_regs`` and ``reg_clk_regs``) alone, with one another or with
       a rail
     - 33

The markers of the first kind that were read lie by the output pins of
clock gates and of the root buffers of their subtrees (for example
``clkbuf_0__42872_``, whose output pin runs 25 nm from the VDD rail): more
than the LEF's M1 spacing (18 nm), less than the rule's double spacing.
The full routing of the same pins had ended with no marker; why the ECO's
routing did not clear these was not traced. Among the last
kind are 7 shorts; the first of them, between ``_18819_`` and ``net33879``
on M3 at (39.89, 50.64) um, has no M3 wire of ``net33879`` at that place in
the DEF that the stage wrote.

Sign-off's routing check was run on that database alone (the database after
the next setup ECO, which swaps cells only: ``signoff run --only routing``
on a copy of the configuration that names it, 12 min 38 s): PASS, 0
violations, 0 shorts, 0 of 61,239 signal nets open, with its note that nets
with a non-default rule are held to the LEF's spacing and not to that rule's.
The closing stages had already gone on from it, and were kept. The port and clock ECO does
not itself fail on markers that its router leaves; sign-off's routing and
DRC checks judge the result.

The later closing stages, each on the database of the one before (the hold
ECO was cut off in its final report when the machine stopped at 09:12,
and started again from its saved inputs; the same swaps were made):

- Setup ECO: 59 endpoints under 10 ps (tile pins 70 ps), 408 cells swapped
  to SLVT; setup +19.6 ps, hold -5.6 ps at ``u_tile_3/coef_data[64]`` (the
  new extraction). 7 min 47 s with its final report.
- Hold ECO: 3 clock buffers of the upper-left trunk swapped to SLVT
  (``clk_trunk_upper_left_branch_2``, ``_branch_1`` and the second delay
  stage); hold -5.6 to +0.5 ps, setup +19.6 ps.
- Output slew ECO: 5 drivers of ``soft_data`` pins to SLVT; the worst output
  transition at SS with the constraints' loads 327.4 to 308.4 ps (the
  stage's own mark is 280 ps; the output drive ECO buffers every output).
  Setup +19.6 ps and hold +0.5 ps on the flow's final report.

``make top-final`` ended at 15:19 on Dec 29 with the streamed GDS.

Port path repeaters
-------------------

The flow's repair on the global routes had left ``scan_in[7]`` to
``u_tile_14/scan_in`` at -45.7 ps: nine repeaters over about 660 um that
turned back twice, with segments of 130 and 94 um whose inputs slewed 174
and 143 ps. ``flow/scripts/top_port_paths.tcl`` (commit 8124d01), called by
the port and clock ECO, lays again the repeaters of any path from an input
port to a tile pin that is a string of single-load buffers and keeps less
than 10 ps of setup: one BUFx16f every about 80 um along a shortest way
through the rows around the tiles. Its trial on the global routing
database, on placement estimates (``make -f flow/mothwort_eq.mk
port-path-trial TOP_PORT_PATH_SPACING=80``, without routing):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before, SS setup
     - After, SS setup
     - After, FF hold
   * - ``u_tile_14/scan_in`` (606 um, 8 buffers)
     - -8.3 ps
     - +18.9 ps
     - +213.0 ps
   * - ``u_tile_12/scan_in`` (508 um, 6 buffers)
     - -16.0 ps
     - +86.3 ps
     - +172.5 ps

Spacings of 70 and 90 um gave +12.3 and +22.5 ps at ``u_tile_14``. On the
extracted routes of the final report the path kept more than the margin, so
the procedure has not yet run on a routed database.

Tile GDS
--------

The flow merges a GDS again on every call, since its merge depends on a
phony check. The restart of ``make top-final`` and ``make signoff-tile``
each streamed the tile again, with the same layout, and the tile's sign-off
ran again on the new GDS: SIGNOFF PASS, 28 checks. Since commit 5f06189 the
tile's ``finish`` merges only a GDS that is missing or older than the final
DEF.

A dry run of ``make signoff`` (``make -n``) before this run executed the
closing stages' loop of ``eco-all``, whose recipe calls make and so runs
under ``-n`` too. It created an empty ``closing`` folder in the top's
results, and the first start of ``make top-final`` then skipped the flow
and failed in the first closing stage for want of ``6_1_fill.odb``. The
folder was removed and the top started again.

Sign-off of the top
-------------------

``signoff run signoff/mothwort_eq.toml --record -j 4`` on run Y's final
database, with the files of commit 00faf5c, from 15:19 to 18:27 on Dec 29
(3 h 8 min, beside the output drive ECO's routing sessions, whose load
stretched the DRC deck to 1 h 45 min): SIGNOFF PASS, 29 checks with the
lock; not applicable: frozen, antenna, rebuilt, faults, and record (the
record run writes ``runs/signoff.csv`` and does not compare it). Its lines
are in the run record "Sign-off lines of run Y". The figures, from its
``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run T; output figures run U)
     - Run Y
   * - Setup, func, SS
     - +13.5 ps
     - +19.6 ps (``u_regbank.take`` to ``u_correlator.sum_q[7][5]``)
   * - Hold, func, FF (the worst corner)
     - +3.0 ps
     - +0.5 ps (``u_lms.coef_data[64]`` to ``u_tile_3/coef_data[64]``)
   * - Hold, func, SS and TT
     -
     - +13.4 ps and +8.8 ps
   * - Output setup and hold, SS
     - +124.9 ps and +94.9 ps
     - +129.8 ps and +114.6 ps
   * - Port skew (``clk``, SS)
     - 23.5 ps
     - 31.5 ps (limit 50 ps)
   * - Clock slew, TT
     - 38.3 ps
     - 34.0 ps (limit 60 ps)
   * - Static drop, VSS and VDD
     - 1.85% and 1.51%
     - 1.99% and 1.60% (limit 2.0%), the worst by
       ``clkbuf_leaf_25_clk_regs`` at (4.2, 73.4) um
   * - Power at TT, sign-off's workload
     - 207.9 mW
     - 207.5 mW
   * - Synthesized cells, as sign-off counts them
     - 45,084
     - 45,421
   * - Worst pin slew, SS
     -
     - 308 ps at ``u_tile_0/win_data[96]`` (limit 320 ps)
   * - DRC (258 rules), LVS, routing
     - clean
     - clean; router's checker 0 violations, 0 shorts

The hold slack at FF is the one that the hold ECO left (+0.5 ps in the
flow's own final report), on a coefficient bit into ``u_tile_3``; the
static drop at VSS is 0.01 points under its limit. Both pass, with little
margin.

Output drive ECO
----------------

``make eco-drive`` (``eco/drive_outputs.tcl`` with the files of commit
00faf5c) started at 15:19 on a copy of the final database. It placed a
buffer by each of the 556 output pins and routed the 1,185 changed nets
with every other net held and one track kept free on either side of the
clock wires (the keep-out that ``eco/route_changed.tcl`` has applied since
the release 1.2 work; run W ran without it). Its three rounds:

::

    round 1   pass 0 393, pass 1 199, then 25, 21, ... 19 markers    pass 1 took 50 min 22 s
    round 2   8 nets movable     ... 1 marker
    round 3   34 nets movable    ... 1 marker
    Error: route_changed_nets: 1 violations remain, against the held nets {}

The marker that stayed is a short on M2 at (65.66, 1.57) um, by the south
edge, between the new wire of the output ``reg_rdata[3]`` and the held leaf
clock net ``clknet_4_8__leaf__42876_``, which the procedure never makes
movable. The ECO stopped at 18:49 without a database.

To see whether the keep-out caused the markers, the same ECO was started
beside it at 16:38 in a folder of its own with the keep-out off
(``ROUTE_CHANGED_CLOCK_GAP=0`` and the clock run limit lifted, as run W
ran): its first round also ended with 19 markers, on mostly the same nets
(``_11425_``, ``_37542_``, ``net39092``, ``net38691``, ``net35478``,
``net35512``, ``net38937``, ``_09396_`` and ``net38904``). It was stopped
by hand in its second round at 18:14, to give the first the machine's
cores. The markers therefore come from run Y's database, not from the
keep-out.

The output drive ECO, its sign-off (``signoff/mothwort_eq_drive.toml``,
``--record`` and ``--release``), the own checks on its database (scan
shift, four-state, flat timing, figures, output drive, power, pictures) and
``make handoff`` on run Y have not been run.

Output drive ECO, second start
------------------------------

Since commit fc9b250, ``eco/drive_outputs.tcl`` moves a new cell whose
signal pin lies under a held clock wire on M2 before it routes: a placement
blockage over the clock wire's span in the cell's row, as wide again as the
cell on either side, stands for one legalization and is then removed. The
router reaches the M1 pins from M2, and clock nets are never laid again, so
such a pin can be left with no access point off the clock wire. On the
routing session's copy of the first start's database the step moved three
new cells and left no pin under a clock wire; ``pin_drive_3140045``
(``reg_rdata[3]``) went from (65.556, 1.350) to (65.124, 1.350) um.

``make -f flow/mothwort_eq.mk eco-drive NUM_CORES=8`` with the files of
commit c815d51 started at 21:53 on Dec 29 on a fresh copy of run Y's final
database, alone on the machine. It placed the same 556 pin buffers (363
BUFx2, 129 BUFx3, 9 BUFx4, 19 BUFx4f, 36 BUFx6f) and 73 BUFx4 repeaters,
and moved ``pin_drive_3340047`` and ``pin_drive_3140045`` off the leaf
clock nets ``clknet_4_2__leaf__42876_`` and ``clknet_4_8__leaf__42876_``
(the legalization moved ``pin_drive_3240046`` beside them as well). The
placement estimate then gave a worst pin transition of 72.3 ps with
10 fF, a worst new cell input of 137.9 ps, and output setup and hold
budgets of +144.5 and +70.8 ps. Its routing:

::

    round 1, attempt 1   1,185 nets                 18 violations       22:10 to 23:25
    round 1, attempt 2   7 held nets movable        0 violations        to 00:35
    checker, 113 parts   5 markers on 3 new nets beside 3 held nets     to 01:07
    round 2, attempt 1   3 nets, 10 movable         0 violations        to 01:12
    checker, 117 parts   0 markers                                      to 01:46

The routing took 13,093 s (3 h 38 min) in all: 1,185 nets routed, 0
violations, 8 other nets laid again (``_11425_``, ``_09396_``,
``net39092``, ``net38691``, ``net35478``, ``net38937``, ``_37542_``,
``net30732``), new wires beside clock wires for 0.207 um at most (limit
2 um), and the antenna check 0 violations. The short of the first start did
not come back: the router's first attempt left 18 violations where the first
start's had left 19, and the second attempt none.

The flow's report and GDS stages followed (01:47 to 01:59). The stock
final report of the flow (``6_report.json``) reads setup +19.59 ps and hold
-4.89 ps at FF on ``u_lms.coef_data[64]`` to ``u_tile_3/coef_data[64]``;
the same report on run Y's database before the ECO reads -4.94 ps on the
same path, where sign-off read +0.5 ps (the stock report's hold figures are
not sign-off's; see "Sign-off of the top").

Partial sign-off and own checks of the ECO's database
-----------------------------------------------------

``signoff run signoff/mothwort_eq_drive.toml --only frozen,timing --out
build/signoff/drive_partial -j 4``, files of commit c815d51, from 02:00 to
02:33 on Dec 30: SIGNOFF PARTIAL, all 9 checks that ran passed (frozen,
parasitics, electrical, slack, corners, exceptions, clocks, constrained,
sdc). It is not a sign-off: DRC, LVS, routing, antenna, power, drop,
equivalence, the RTL comparison and the rest were not run. Its figures:

::

    frozen        logic, pins, pin order, outline, clock tree, placement kept
                  cells added 629, removed 0, resized 0, moved 0; nets routed again 1,193
    setup         +19.6 ps  func SS   (TT +124.1, FF +177.3; shift SS +358.4)
    hold          +0.6 ps   func FF   u_lms.coef_data[64] to u_tile_3/coef_data[64]
                                      (SS +13.4, TT +8.8)
    output setup  +112.3 ps SS        u_tile_8/soft_data[21] to soft_data[277]
    output hold   +67.5 ps  FF        u_regport.reg_rdata[2] to reg_rdata[2]
    port skew     31.5 ps             clock slew 34.0 ps

The own checks (``make -k scan-shift-top four-state-gates flat-timing
figures output-drive pictures JOBS=3``) on the ECO's database, from 02:00:

- Scan shift of the top's 9 chains: PASS (29,676 flops on ``clk`` and 120
  on ``reg_clk`` shifted, 0 bits wrong).
- Four-state after reset on the gates: PASS.
- Flat timing (``scripts/flat_timing.sh``): FAIL. Setup at SS misses by
  13.8 ps on one path, from ``scan_in[7]`` (400 ps input budget) through
  the top's repeaters and the tile's hold buffer and ``scan_in_buffer`` to
  ``u_tile_14/coef_q[19]`` (SI); hold at FF misses by 6.1 ps on one path,
  ``u_lms.coef_data[64]`` to ``u_tile_3/coef_q[64]`` (D), where sign-off,
  which times the tile from its views, reads +0.6 ps at the tile's pin.
  Every other figure passes: hold +13.4 ps at SS, ``reg_clk`` setup and
  hold, the tiles' internal hold (+10.4 ps flat at FF against +10.6 ps
  alone), and port skew (-20.8 ps at SS at ``u_tile_12/soft_data[20]``).
  Neither path runs through an output net, so both come from run Y's top
  and not from the ECO; the flat check had not been run on run Y before
  it. Flat hold inside a tile reads a few picoseconds worse than the tile
  alone, and the top's hold ECO left +0.5 ps at the tile's pin, which
  leaves no room for it.
- Layout figures: PASS. SLVT share 1.59% (7,151 of 448,670 cells), 60,894
  placed top cells and 16 x 24,236 in the tiles, top rows 25.9% used.

- Output drive (``scripts/output_drive.sh``): PASS. With 10 fF the worst
  output transitions in 74.9 ps at SS (``soft_data[135]``), 55.9 ps at TT
  and 50.0 ps at FF, none over 100 ps; the worst drive stage pin is
  167.7 ps at SS (``pin_drive_4540059/A``, limit 224 ps); output setup and
  hold with the budgets +112.2 and +136.2 ps at SS, +302.4 and +67.5 ps at
  FF.
- The picture of the ECO's GDS (``scripts/layout_picture.py``, as ``make
  pictures`` draws it) is ``mothwort_eq_routed_Y.png``.

Workload power (``make power``) was started twice side by side in the same
folder; the first stopped when the second emptied it, and the second was
stopped while its bench was being built. ``make handoff`` was
not run.
