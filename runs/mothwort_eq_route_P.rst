Mothwort-EQ top, run P
======================

Run P is run O's routed and filled database (after its setup ECO) taken
through the closing stages that ``make -f flow/mothwort_eq.mk eco-all`` now
runs: two rounds of the port and clock ECO (``top_eco_ports.tcl`` with
``top_eco_clock.tcl``), each routed and extracted again and followed by the
setup ECO (``top_eco_setup.tcl``). Nothing before the filled database was
built again: synthesis, placement, the tree and routing are run O's. Detailed
routing and the reports ran on 12 threads.

Each change answers a miss of run O:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss of run O it answers
   * - Trunk balance on the final SPEF: delay stages of the trunk buffer in
       front of the earliest quarter, then SLVT twins of trunk buffers on the
       later branches, one at a time while the cost falls
     - upper-left tiles clocked about 60 ps early at SS after routing; output
       hold -2.9 ps at FF on ``soft_data`` of ``u_tile_0``; flat port skew
       -55.9 ps; flat hold -23.8 ps at FF
   * - A BUFx2 beside the pin of every output port that logic drives
     - electrical: 9 ``scan_out`` ports driven by their AND2 gates
   * - A clock buffer halfway along every register clock wire over 50 um
     - clocks: 106.2 ps of clock slew at TT at ``u_lms.beat_position[7][1]``
   * - Setup ECO holds paths into tile pins to 70 ps instead of 10 ps
     - flat setup -57.9 ps at SS on the broadcast into ``u_tile_15`` (the
       tile view gave +11.3 ps on the same path)
   * - A chain of BUFx2 in front of every tile input pin under 40 ps of hold
       (round two)
     - flat hold -23.8 ps at FF on the scan link into ``u_tile_8`` (the tile
       view gave +23.0 ps after round one's trunk balance)

Why the upper-left tiles were early
-----------------------------------

Arrival at every trunk buffer on run O's sign-off SPEF at SS (probe of the
routed database, no source latency) puts the difference in the quarter
branches: the upper-left quarter buffer's input was reached at 237.8 ps, the
lower-left at 285.7 ps and the lower-right at 281.7 ps, after six segments
each. A segment's wire took 5.5 to 9.9 ps in the upper-left branch and 9.4 to
13.2 ps in the lower-left, and the buffers driving them 29.7 to 34.7 ps
against 35.0 to 38.3 ps. The segments have like lengths and layers (65 to 75
um, mostly M4 with some M5, read from the DEF), and like ground capacitance
(2.8 to 6.1 fF against 5.3 to 7.6 fF), but the upper-left ones carry 0.1 to
5.7 fF of coupling against 4.2 to 4.9 fF in the lower-left:

::

  clk_trunk_upper_left_branch_3   tot 6.1 fF  ground 6.1  coupling 0.1  R 1355 ohm   M4 65.1 um
  clk_trunk_lower_left_branch_3   tot 10.7 fF ground 6.5  coupling 4.2  R 1578 ohm   M4 61.3 um, M5 6.1 um

Since most of the gap is in cell delay, which scales with the corner (at FF
the upper-left tiles led the top's mean by about 40 ps, against 67 ps at
SS), it is closed with cells: a delay stage of the trunk's own buffer moves
a branch by about the same share of its delay at every corner.

Round one
---------

::

  Clock ECO: mean register arrival by group, before the ECO
    u_tile_0   late 651.0 ps at SS, early 363.4 ps at FF        (upper-left: 651.0 to 661.7 / 363.4 to 372.6)
    u_tile_8   late 736.7 ps at SS, early 424.3 ps at FF        (lower-left: 721.0 to 736.7 / 410.1 to 424.3)
    u_tile_12  late 706.7 ps at SS, early 399.9 ps at FF        (lower-right: 706.7 to 719.2 / 399.9 to 409.7)
    top        late 717.9 ps at SS, early 404.4 ps at FF
    spread 85.7 ps late at SS, 60.9 ps early at FF; cost 33089 ps2
  Clock ECO: 1 delay stages, cost 25111 ps2, spread 75.3 / 58.9 ps
  Clock ECO: 2 delay stages, cost 9695 ps2, spread 52.1 / 46.4 ps
  Clock ECO: 3 delay stages, cost 2600 ps2, spread 30.0 / 34.0 ps
  Clock ECO: 4 delay stages, cost 3825 ps2, spread 35.0 / 24.4 ps
  Clock ECO: 3 delay stages in front of clk_trunk_upper_left34366
  Clock ECO: 8 trunk buffers to SLVT
    spread 8.2 ps late at SS, 26.8 ps early at FF; cost 992 ps2
  Register clock pins over 50 um from their clock buffer: 2
  Clock buffer for u_correlator.j_tag$_DFFE_PP_/CLK at (66.663, 69.93)
  Clock buffer for u_lms.beat_position[7][1]$_DFFE_PP_/CLK at (80.244, 62.91)
  Ports driven by logic: 9; under 3 ps of hold: 0 output buffers, 22 register pins
  New cells: 36 (largest move 1.3 um), nets to route again: 70
  [INFO DRT-0199]   Number of violations = 583.
  [INFO DRT-0199]   Number of violations = 311.
  [INFO DRT-0199]   Number of violations = 305.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:01:12, elapsed time = 00:39:23, memory = 32293.18 (MB), peak = 36103.75 (MB)

Detailed routing worked through the whole die again, as in the stopped
attempt on run O, but reached zero violations in five iterations and 39
minutes (run O's full routing: eight iterations, 52 minutes, 30.8 GB).

The script file was edited while this round ran, and OpenROAD reads a script
as it goes: the round wrote its database and then stopped on a line of the
edited file, so its own final report did not run and the setup ECO after it
read run O's SPEF for the 70 changed nets. It swapped 628 cells on 128
endpoints (tile pins held to 70 ps). The final report and the setup ECO were
then run again on the round's own extraction (14 more cells on 4 endpoints):

::

  worst slack max 11.4
  worst slack min -1.4    (u_lms.beat_valid[8]/SI, a scan input of the top, FF)

  Mean register arrival by group on the new extraction
    upper-left  late 717.3 to 723.2 ps at SS, early 400.6 to 408.1 ps at FF
    lower-left  late 702.1 to 707.7 ps at SS, early 405.3 to 416.2 ps at FF
    lower-right late 700.2 to 706.4 ps at SS, early 397.8 to 406.2 ps at FF
    top         late 706.0 ps at SS, early 401.5 ps at FF
    spread 23.0 ps late at SS, 18.5 ps early at FF; cost 1900 ps2

The delay stages came out about 14 ps later at SS than their trial showed:
a net that a trial stage is put on or taken off loses its parasitics in the
timer, so the trial timed the quarter's input net and the stages' own short
nets as ideal wires. The script now reads the SPEF again after the trials and
after the insertion (commit 3cc9d4e), and round two ran with it.

Flat timing of round one (``scripts/flat_timing.sh`` on the round's final
netlist, 8 threads, 6 min 22 s):

::

  pass  setup  SS  clk            WNS     10.4 ps  TNS       0.0 ps  violating      0  worst at u_tile_15/coef_q[133]$_SDFFCE_PN0P_/D
  pass  hold   SS  clk            WNS     12.1 ps  TNS       0.0 ps  violating      0  worst at u_lms.beat_window[6][87]$_DFFE_PP_/SI
  pass  port skew SS clk: 1284 port registers, worst -18.2 ps at u_tile_14/soft_data[20]$_SDFFCE_PN0P_/CLK (659.9 ps against the mean 678.1 ps of 29680 registers), at most 50 ps
  FAIL  hold   FF  clk            WNS     -5.6 ps  TNS      -6.9 ps  violating      2  worst at u_tile_8/coef_q[19]$_SDFFCE_PN0P_/SI

The two flat hold misses are the scan link into ``u_tile_8`` (-5.6 ps; the
view reads +23 ps there) and ``u_lms.beat_valid[8]`` (-1.4 ps, as in the
top's own timing).

Round two (stopped)
-------------------

The second round ran with the script of commit 3cc9d4e (parasitics read
again after the trials, tile pins under 40 ps of hold delayed). It chose no
delay stage, swapped three upper-left trunk buffers to SLVT (cost 1900 to
657 ps2, spread 10.1 / 18.8 ps), found no port and no far clock pin, and
placed 8 cells: BUFx2 in front of 6 register pins under 3 ps of hold and a
chain of two in front of ``u_tile_8/scan_in`` (23.4 ps through the view).
Detailed routing of the 15 changed nets again worked through the whole die
and then stopped at its end:

::

  [INFO DRT-0199]   Number of violations = 2.
  Error: clk 1 pin not visited #guides = 9
  Error: checkConnectivity break, net clk
  INSTTERM: (INST/CELL/TERM/NET) clk_trunk_root34396 BUFx12_ASAP7_75t_SL A clk
  [ERROR DRT-0206] checkConnectivity error.

The router had laid the ``clk`` net (port to the trunk's root buffer, which
no change of this round touched) anew and left its path off the root
buffer's pin; why that net was routed again was not found. The script ended
without writing its database, so run P keeps round one's.

A third round on a copy of run P's final database (commit 3539a50, with
``TOP_ECO_CLOCK_BALANCE=0``, so that the trunk is left as it is) found the
same 8 cells to place (two before ``u_tile_8/scan_in``, at 23.2 ps through
the view); the round took 38 minutes, its routing came down to 4
violations, and it stopped on the same net with the same path:

::

  Error: clk 1 pin not visited #guides = 9
  Error: checkConnectivity break, net clk
  frPathSeg: begin (204 75330 ) end ( 204 75420 ) layerNum 10
  frPathSeg: begin (1557 75411 ) end ( 1647 75411 ) layerNum 4
  [ERROR DRT-0206] checkConnectivity error.

So the second round's trunk swaps were not the cause. Run P's own ``clk``
route, which round one laid, runs from the port on M5 down to an M2 taper
and a via onto the root buffer's pin at (1.665, 75.555) um; sign-off's
routing and LVS checks pass on it. The rerouted path of the later rounds
ends on M2 at (1.647, 75.411) um instead. The port's pin lies off the
routing tracks (DRT-0422 on every run).

A fourth round (run S) on a copy of run P's filled database, with the scripts
of commit e569c01: the tile's views written again with their extracted wires
(run record "Tile timing views without their wires"), tile pins under 15 ps
of hold delayed, no change to the trunk, and the fill placed after detailed
routing instead of before it. It found the same 8 cells (two before
``u_tile_8/scan_in``, now at -2.8 ps through the corrected view; 6 register
pins under 3 ps). Detailed routing (8 threads) took the same course as the
third round, so the fill had no part in it: 143 violations a tenth of the
way through the first pass, 308 after it, then 277, 276, 7, 6, 4, 4, and the
same stop after 63 minutes:

::

  Error: clk 1 pin not visited #guides = 9
  Error: checkConnectivity break, net clk
  frPathSeg: begin (204 75330 ) end ( 204 75420 ) layerNum 10
  frPathSeg: begin (1557 75411 ) end ( 1557 75420 ) layerNum 6
  frPathSeg: begin (1557 75411 ) end ( 1647 75411 ) layerNum 4
  frPathSeg: begin (204 75420 ) end ( 1557 75420 ) layerNum 8
  [ERROR DRT-0206] checkConnectivity error.

The ``clk`` net is 1.6 um long: the port's pin is an M4 shape of 0.24 by
0.024 um at the die's west edge (0 to 0.24, 75.318 to 75.342 um), and the
root buffer ``clk_trunk_root34396`` stands at x = 1.62 um with its input pin
on M1; the net carries the tree's non-default rule. Every round after the
first re-laid it and ended it on M2 at (1.647, 75.411) um, where the first
round's wire reaches the pin through a via at (1.665, 75.555) um. Each round that routes
on run P's database starts from the first round's ``clk`` wire, and the
first round itself, on run O's wire, closed. ``TOP_ECO_REROUTE_NETS=clk``
(commit adbbebd) takes the named nets' wires and non-default rule off
before routing, so that the router lays them from their guides; it was not
run, since the clean build of the top held the machine's memory from then on.

Hold ECO without routing
------------------------

The remaining miss of the top's own timing, ``u_lms.beat_valid[8]/SI`` at
-1.4 ps (FF), is a scan path from ``u_lms.beat_tag[7]``, whose leaf net lost
the far register ``u_lms.beat_position[7][1]`` to round one's clock buffer
and came 2 to 3 ps earlier. ``flow/scripts/top_eco_hold.tcl``
(``make -f flow/mothwort_eq.mk eco-hold``) tries every capture-side clock
buffer that the launch clock does not pass, as its SLVT twin, and keeps the
one that raises the worst hold slack most while setup keeps 10 ps:

::

  Hold ECO: clkbuf_leaf_27_clk_regs to SLVT for u_lms.beat_valid[8]$_SDFF_PN0_/SI: hold 0.8, setup 11.4 ps
  Hold ECO: clkbuf_3_3__f_clk_regs to SLVT for u_lms.beat_valid[8]$_SDFF_PN0_/SI: hold 0.9, setup 11.4 ps
  Hold ECO: clkbuf_2_1_0_clk_regs to SLVT for u_lms.beat_valid[8]$_SDFF_PN0_/SI: hold 0.4, setup 11.3 ps
  Hold ECO: clkbuf_0_clk_regs to SLVT for u_lms.beat_valid[8]$_SDFF_PN0_/SI: hold -0.3, setup 16.0 ps
  Hold ECO: clkbuf_3_3__f_clk_regs to SLVT, worst hold -1.4 -> 0.9 ps
  worst slack max 11.4
  worst slack min 0.9

The final report and the GDS were made again after it. This is run P's
database.

Flat timing of run P
--------------------

``scripts/flat_timing.sh`` on run P's final netlist (4 threads):

::

  pass  setup  SS  clk            WNS     10.4 ps  TNS       0.0 ps  violating      0  worst at u_tile_15/coef_q[133]$_SDFFCE_PN0P_/D
  pass  hold   SS  clk            WNS     12.1 ps  TNS       0.0 ps  violating      0  worst at u_lms.beat_window[6][87]$_DFFE_PP_/SI
  pass  port skew SS clk: 1284 port registers, worst -18.2 ps at u_tile_14/soft_data[20]$_SDFFCE_PN0P_/CLK (659.9 ps against the mean 678.1 ps of 29680 registers), at most 50 ps
  FAIL  hold   FF  clk            WNS     -6.2 ps  TNS      -6.2 ps  violating      1  worst at u_tile_8/coef_q[19]$_SDFFCE_PN0P_/SI
  info  internal hold FF: tile alone worst 10.6 ps, flat worst 10.3 ps

One flat miss is left: the scan link from ``scan_in[4]`` into ``u_tile_8``,
-6.2 ps at FF, where the tile's view reads +23 ps. The round that would have
delayed it stopped in routing (above). A threshold-voltage swap cannot take
it: the data path's two buffers are LVT already (the flow loads no slower
library), and of the capture clock's buffers that the port's reference
register does not share, three of four are SLVT already after round one.

Sign-off
--------

``signoff run`` in full on run P with ``--record`` (files of commit 8be5761,
the pending rows of run O's three open checks removed), 41.6 minutes with
``-j 8``: SIGNOFF PASS, 29 checks (``mothwort_eq_signoff_P.txt``, figures in
``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run O
     - Run P
   * - slack, setup (func, SS)
     - +11.3 ps
     - +11.4 ps
   * - slack, hold (worst, FF)
     - -2.9 ps (output hold, ``soft_data`` of ``u_tile_0``)
     - +0.9 ps (``u_lms.beat_valid[8]/SI``); output hold +30.9 ps
   * - electrical, port buffers
     - 9 ``scan_out`` ports driven by logic
     - 0 ports
   * - clocks, slew (TT)
     - 106.2 ps at ``u_lms.beat_position[7][1]``
     - 27.6 ps at worst
   * - clocks, port skew (SS / TT / FF)
     - passed
     - 24.6 / 18.7 / 16.2 ps
   * - ir (VSS / VDD)
     - 1.95% / 1.53%
     - 1.95% / 1.53%
   * - power (sign-off)
     - 207.6 mW
     - 207.7 mW
   * - placed cells of the top
     - 59,877
     - 59,913

Not checked
-----------

Run P was not rebuilt from a clean checkout, and its port and clock ECO ran
with an earlier state of the committed script. Why the second round's router
laid the ``clk`` net anew was not found. The trunk balance's figures are
those of the stage's own timing on the final SPEF, with the tile's insertion
taken as its mean at SS and FF; flat timing measures the result
independently.
