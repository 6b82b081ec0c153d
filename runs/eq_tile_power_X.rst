Tile power ECO (run X)
======================

Run X is release 1.2's ECO on a copy of the released tile
(``make -f flow/eq_tile.mk eco-power``, ``eco/power_tile.tcl``). Its
attempts 1 to 5 used the files of commit b30e88b with the routing procedure
(``eco/route_changed.tcl``) of each attempt as the table below gives it, and
attempt 6 the files of commit ccd14d1, attempt 7 those of commit 92cb9b6 and
attempt 8 those of the commit that adds this paragraph. The power breakdown of release 1.1 (the run record
"Power breakdown of the full-load workload (run W)") puts 181.0 mW of the
212.7 mW full load in the tiles, 34.1 mW of it in the multipliers' XNOR2x2
cells, while the tile's logic keeps up to 40.6 ps of setup slack at SS.

Selection
---------

The selection session (``eco/power_select.tcl``) extracted the routed tile
and read 40.6 ps of setup slack at SS, the figure of the tile's sign-off, so
its estimate is the sign-off's own timing before the change. Of the tile's
24,236 cells, 2,439 lie on port paths and 4,312 are kept in all (port paths,
clock network, registers). 9,835 cells had a smaller variant and 15 ps or
more of slack, and 8,686 of them took one in 204 s (11,061 trials). Read
afresh, the worst setup slack after the change is 15.0 ps.

.. list-table:: Cells resized in the tile (the selection's log)
   :header-rows: 1

   * - From
     - To
     - Cells
   * - XNOR2x2
     - XNOR2xp5
     - 3,549
   * - NAND2x1
     - NAND2xp33, NAND2xp5
     - 1,112, 175
   * - INVx1
     - INVxp33, INVxp67
     - 1,093, 135
   * - NOR2x1
     - NOR2xp33, NOR2xp67
     - 880, 151
   * - OAI21x1, OAI22x1
     - xp33 and xp5 variants
     - 477
   * - others (AOI, NAND3, NOR3, XOR2, buffers)
     - smaller variants
     - 1,114

On release 1.1's activity (the workload run's SAIF) and wires (its SPEF),
with only the masters changed in the tile netlist, OpenSTA gives the full
load as 192.59 mW against 212.72 mW, and the tiles 160.87 mW against
181.01 mW. The same estimate for the top's cells, with every top buffer and
inverter that keeps 20 ps shrunk as well (3,689 cells of 4,280 candidates,
1,580 s of selection on the 1.1 database), gives 192.36 mW, and with the
buffers alone (610 cells) 192.45 mW. The top's cells are therefore left as
they are (``eco/power_top.tcl``). The tile's XOR2 and XNOR2 cells of the
list alone (3,553 cells) give 203.36 mW, short of the 202.0 mW target, so a
smaller change that routes fewer nets does not serve.

Routing attempts
----------------

Every attempt routed the 16,797 nets on the resized cells' pins with every
other wire held.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing procedure
     - Result
   * - 1
     - as in release 1.1, no clock keep-out
     - first round clean after a second routing (4 violations against held
       nets, then 0); the checker found 199 markers between new and held
       wires, and the second round ended on a short between ``_17784_`` and
       a VSS via on M3 that names no held signal net, so the procedure
       stopped (41 min 47 s)
   * - 2
     - one free track beside clock wires on M2 to M7
     - stopped at once: the routing session passed the routing layers as
       options that the router no longer takes (DRT-0509)
   * - 3
     - as 2, layers set by ``set_routing_layers``; held nets whose pins all
       lie near a violation that names no held net become movable
     - the first round needed four routings, each of the last three ending
       on one violation; the second round then freed a net that the routing
       session's kept area did not hold, and that session stopped
   * - 4
     - as 3, movable nets only where every pin lies within 2 um of the
       violation
     - the first round's routings ended on one end-of-line violation on M3
       between ``_15389_`` and the keep-out's obstructions, which exist only
       in the routing session, and after four routings the procedure stopped
   * - 5
     - as 4, violations against obstructions alone left to the checker,
       which reads the copied wires against the real layout; for the third
       round the checker keeps only markers that it finds with squares of
       17, 21.3 and 13.1 um alike, as sign-off's routing check does
     - the first round passed after two routings (5 violations, then one
       against obstructions alone); the checker in 20 um parts found 206
       markers between new and held wires, the second round left 82, and
       in the third round a net freed by the checker, ``_00146_``, was
       routed outside the area that the routing session keeps, at (70, 1)
       um, so that session stopped (1 h 0 min)
   * - 6
     - as 5, the kept area grown over the freed nets' guides too, and every
       round's checker with sign-off's three square sizes
     - the first round passed after two routings (5 violations, then one
       against obstructions alone); the checker found 136 markers, all
       between new and held wires and most of them corner spacing on M2
       (46 of the first nine parts' 56), the second round left 42 and the
       third 5, and the procedure stopped after its three rounds
       (1 h 23 min on 12 threads)
   * - 7
     - as 6, up to six rounds
     - the rounds went as in attempt 6 (136, 42 and 5 markers) and on to 8
       and then none after the fifth; the check of the new wires beside
       clock wires then stopped the procedure on 44 nets over its limit of
       0.5 um, the longest 1.386 um beside ``clknet_4_2_0__23458_``
       (1 h 19 min)
   * - 8
     - as 7, each net's run beside a clock net counted once where shapes
       overlap, a limit of 2 um, and the routed database saved before
       that check
     - the same routing as attempt 7 (the rounds left 136, 42, 5, 8 and 0
       markers), then 769 new nets beside clock wires, none for more than
       1.368 um; 78 held nets laid again, 31,037 fill cells, and the final
       report (1 h 18 min on 12 threads, the final report 3 min more)

The routing session of attempt 3 peaked at 21.2 GB and, in its second
round, 26.1 GB, against 7.4 GB without the keep-out in attempt 1. Each
routing of the first round took 17 to 20 minutes on 8 threads, and 13 to
15 minutes on 12 threads in attempt 5.

Most markers between new and held wires that the checker reads at the
flow's 3.99 um squares lie by the squares' edges: on the released 1.0 tile,
over one 24 um box, squares of 17 um read two markers, squares of 13.1 um
four and squares of 21.3 um none, and none of them is found with all three.
The run record of release 1.1's ECO (run W) traces the same effect on its 30
markers on single nets. In attempts 1 to 5 the second and third rounds
routed again the nets that such markers named at the flow's squares.

In attempt 6 the checker in parts peaked at 4.8 GB and took 7 to 11
minutes a round with three square sizes, and no marker on a single net was
left by the three sizes. The markers that remain lie between new and held
wires, mostly corner spacing on M2: the routing session reads the held
wires as special wires and does not hold new wires to that rule against
them, so each round's routing leaves a few new ones while it clears the
named ones (136, 42, 5). The tile's ECO now allows six rounds
(``ECO_ROUTE_ROUNDS`` in ``flow/eq_tile.mk``).

Clock wires and the new wires
-----------------------------

The keep-out leaves one track free beside clock wires on M2 to M7 and opens
over the resized cells' pins on the pin's layer and the two above it, 5,697
openings in the first round. The check after the last round sums, for each
new net and clock net, the length that the new net's wires run on the next
track of that clock net's wires. Its limit of 0.5 um had been set before any
attempt routed to the end; attempt 7 found 44 nets over it, the longest
1.386 um, all in openings over pins, and its sum counted overlapping shapes
of one wire more than once. From attempt 8 each run counts once and the
limit is 2 um, about 0.2 fF of coupling at run W's extracted 3.98 fF for
42 um beside a trunk net. What the clock nets carry in all (attempt 8, the
five largest):

::

   route_changed_nets: 6.240 um of new wires beside clknet_4_15__leaf__23462_
   route_changed_nets: 5.367 um of new wires beside clknet_leaf_28__23461_
   route_changed_nets: 4.848 um of new wires beside clknet_1_1__leaf_clk_regs
   route_changed_nets: 4.503 um of new wires beside clknet_leaf_10__23461_
   route_changed_nets: 4.305 um of new wires beside clknet_leaf_55__23457_
   route_changed_nets: 769 new wires beside clock wires, for 1.368 um at most

The clock's own effect is judged on the tile's views and in flat timing
(the release note, Clock arrivals).

Setup after routing
-------------------

The first final report of attempt 8 read -8.77 ps of setup at SS (total
-9.78 ps), where the selection had kept 15.0 ps on the released wires. The
new wires are longer: the extraction of the routed tile holds 20,053 fF of
net capacitance against 19,611 fF on the released tile (+2.3%), and the
resized cells, weaker by design, feel it. The worst path, from
``window_valid`` to ``u_filter_x.g_component[0].g_level[0].g_adder[5].b[10]``,
runs through a fan-out buffer net that gained 1.15 fF and through eight
resized cells of its seventeen.

A last stage (``eco/power_setup.tcl``) now swaps, on the routed tile and
the final report's SPEF, the two slowest free cells of each path under
13 ps to their SLVT twins, round by round. Registers, the clock network and
the port paths (4,312 cells) keep their masters. It found 13 endpoints
under 13 ps and swapped 17 cells (buffers, OR4, OR5, AND3, AND4, MAJ, XOR2,
AOI21 and NOR2) in one round:

::

   power_setup: before the swaps
   worst slack max -8.77
   worst slack min 9.41
   power_setup: round 1, 13 endpoints under 13 ps (0 without a free cell), 17 cells swapped to SLVT
   power_setup: worst setup slack 14.42 ps (goal 10), worst hold slack 9.41 ps (goal 6)

The final report and GDS were then made again; the report reads 14.42 ps
of setup at SS.

Attempt 8 through sign-off and views
------------------------------------

With the setup stage, attempt 8's tile passed ``signoff run
signoff/eq_tile_power.toml --record`` (SIGNOFF PASS, 28 checks): power
9.820 mW against 11.047 mW, setup +14.4 ps, hold +9.4 ps, and the frozen
comparison kept logic, pins, pin order, outline, clock tree and placement,
with 8,694 cells resized and 16,378 nets routed again. Its rows were not
kept in runs/signoff.csv, since its views then failed the comparison with
the released ones (``scripts/compare_views.py``, 1 ps):

::

   arc or table                 worst change  where
   hold_rising                       -10.407  coef_data[131] from clk (rise_constraint)  over
   max_clock_tree_path                -2.516  clk from - (cell_rise)  over
   min_clock_tree_path                -1.235  clk from - (cell_rise)  over
   rising_edge                        -8.337  soft_data[28] from clk (cell_fall)  over
   setup_rising                       10.656  coef_data[127] from clk (rise_constraint)  over

Two causes show in the extraction. The port paths' cells had kept their
masters, but a port path net that also reaches a resized cell was routed
again as a whole. And the clock nets lost 44.8 fF of capacitance in all
(up to 2.6 fF on ``clknet_1_0__leaf_clk_regs``, 14.8 to 12.2 fF): 16,797
nets, 69% of the tile's, were routed again, and the keep-out holds their
new wires off the tracks beside the clock wires where many of the old
ones ran, so the coupling went with them and the clock got faster.

Attempt 9 (the files of the commit that adds this section) keeps both
kinds of net as routed. The selection keeps every cell with a pin on a
port path net, and every cell with a pin on a net that has a wire on the
track next to a clock wire on M2 to M7. On the released tile that keeps
3,287 nets (1,938 of them beside clock wires) and 8,561 more cells, and
leaves 6,851 candidates, of which 6,208 take a smaller drive (2,598 of them
XNOR2x2 to XNOR2xp5) with 16.7 ps of setup left; 12,850 nets are routed
again.

Attempt 9
---------

Attempt 9 (the files of commit 2f9b47d, with the pipe of the top's view
comparison as described below) ran 1 h 24 min on 12 threads. The first
routing of the 12,850 nets peaked at 29.3 GB, the later ones at 9 to 21 GB,
and the checker in parts at 4.8 GB. The checker's markers went from 157 to
23, 11, 7, 4 and 0 in the six rounds, and 90 held nets were laid again. 120
new nets run beside a clock net, none for more than 0.792 um. Fill placed
29,829 cells.

The first final report read +7.65 ps of setup at SS, and the setup stage
swapped 6 cells (two BUFx3, OR5x1, AND3x1, NOR2xp67, INVxp33) on the 4
endpoints under 13 ps, for +17.53 ps, with hold at +9.20 ps.

.. list-table:: Attempts 8 and 9 against the released tile
   :header-rows: 1

   * - Figure
     - Released (1.0)
     - Attempt 8
     - Attempt 9
   * - Cells resized by the selection
     -
     - 8,686
     - 6,208
   * - Cells swapped to SLVT after routing
     -
     - 17
     - 6
   * - Nets routed again
     -
     - 16,797
     - 12,850
   * - Net capacitance, all nets (fF)
     - 19,611
     - 20,053
     - 20,013
   * - Clock nets' capacitance, change in all (fF)
     -
     - -44.8
     - -0.4
   * - Sign-off power (mW)
     - 11.047
     - 9.820
     - 10.177
   * - Setup at SS, sign-off (ps)
     - +40.6
     - +14.4
     - +17.5
   * - Hold, sign-off (ps)
     - +9.8
     - +9.4
     - +9.2
   * - Clock tree path at SS, view (ps change)
     -
     - -2.5
     - -0.1
   * - Worst port arc at SS, view (ps change)
     -
     - +10.7 (``coef_data[127]`` setup)
     - +4.2 (``win_data[108]`` setup)

The capacitances come from the selection's extraction of the released tile
and the final report's SPEF of each attempt, the sign-off figures from
``signoff run signoff/eq_tile_power.toml --record``, the view changes from
``scripts/compare_views.py``. Attempt 9's tile passes that sign-off
(SIGNOFF PASS, 28 checks), whose rows in runs/signoff.csv are its figures.

Its views keep the clock within 0.11 ps but still fail the comparison on
the port arcs:

::

   compare_views: /work/main/build/views/eq_tile_slow.lib against /work/main/build/views_power/eq_tile_slow.lib
   arc or table                 worst change  where
   capacitance                         0.143  coef_data[258] from - (capacitance)
   hold_rising                        -3.786  win_data[9] from clk (rise_constraint)  over
   max_clock_tree_path                -0.111  clk from - (cell_rise)
   min_clock_tree_path                 0.066  clk from - (cell_rise)
   rising_edge                         2.570  err_sign[1] from clk (cell_fall)  over
   setup_rising                        4.228  win_data[108] from clk (rise_constraint)  over
   compare_views: FAIL

The port nets' own capacitance moved by 0.143 fF at most (``coef_data[258]``,
2.263 to 2.406 fF), so the change lies on the port paths inside the tile.
The selection keeps their cells and nets, but the routing procedure may
still lay a held net again when the checker names it beside a changed net
(90 nets here), and new wires may take the tracks next to a port path net,
which adds coupling, as they did beside the clock before the keep-out. Not
yet traced net by net. The top's view comparison in
``flow/mothwort_eq.mk`` passed its output through a pipe that dropped the
comparison's failure, so the 1.2 top was built on these views; the recipe
now keeps the status.

Workload power with attempt 9's tile
------------------------------------

``scripts/power_workloads.sh`` (the script of ``make power``, unchanged
since run W) on attempt 9's tile netlist and database and the 1.2 top,
whose cells and wires are those of run W, with 3 threads (27 min):

::

   run          cycles   total_mW   tiles_mW     top_mW   clock_mW  saif_pins
   workload       4146    198.775    167.061     31.714     31.976     99.86%
   partial        4146     56.264     44.076     12.188     11.552     99.86%
   idle           2000      9.177      3.509      5.668      4.737     99.86%

   idle     / workload    4.62%  (limit 15%)  PASS
   partial  / workload   28.31%  (limit 40%)  PASS

.. list-table:: Full load at TT, release 1.1 (run W) and attempt 9
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - Attempt 9 (mW)
     - Change
   * - Total
     - 212.716
     - 198.775
     - -6.55%
   * - 16 tiles
     - 181.005
     - 167.061
     - -7.70%
   * - Top's own cells
     - 31.711
     - 31.714
     - 0.0%
   * - Clock network
     - 31.977
     - 31.976
     - 0.0%

The full load is 3.2 mW under the 202.0 mW target, and the top and the
clock draw what they drew.

Flat timing and clock arrivals with attempt 9's tile
----------------------------------------------------

``scripts/flat_timing.sh`` on attempt 9's tile and the 1.2 top, and
``scripts/clock_compare.py`` against run W's flat timing (``build/flat_1.1``),
as ``make flat-timing clock-compare`` run them:

::

   flat.SS.summary:pass  setup  SS  clk            WNS     13.5 ps  TNS       0.0 ps  violating      0  worst at u_correlator.sum_q[6][4]$_DFFE_PP_/D
   flat.SS.summary:pass  setup  SS  reg_clk        WNS   5800.3 ps  TNS       0.0 ps  violating      0  worst at reg_rdata[29]
   flat.SS.summary:pass  setup  SS  path delay     WNS    193.3 ps  TNS       0.0 ps  violating      0  worst at _52485_/A1
   flat.SS.summary:pass  hold   SS  clk            WNS     10.9 ps  TNS       0.0 ps  violating      0  worst at u_regbank.packets[18]$_SDFFCE_PN0P_/SI
   flat.SS.summary:pass  hold   SS  reg_clk        WNS     21.7 ps  TNS       0.0 ps  violating      0  worst at u_regport.acc_wdata[1]$_DFFE_PP_/SI
   flat.SS.summary:pass  port skew SS clk: 1284 port registers, worst -22.0 ps at u_tile_10/soft_data[20]$_SDFFCE_PN0P_/CLK (665.1 ps against the mean 687.1 ps of 29680 registers), at most 50 ps
   flat.FF.summary:pass  hold   FF  clk            WNS      3.0 ps  TNS       0.0 ps  violating      0  worst at u_inverter.w22[11]$_DFFE_PP_/SI
   flat.FF.summary:pass  hold   FF  reg_clk        WNS      4.1 ps  TNS       0.0 ps  violating      0  worst at u_regport.port_wdata[7]$_DFF_P_/D

   largest change +0.00 fF, sum of changes 0.00 fF
   largest change -0.20 fF, sum of changes 3.56 fF
   level      registers  before ps   after ps  mean change  largest
   top              845      633.0      633.0         +0.0     +0.0
   u_tile_0          34      688.5      688.5         +0.0     -0.1
   u_tile_1          32      682.5      682.6         +0.0     +0.1
   u_tile_2          32      684.1      684.2         +0.0     +0.1
   u_tile_3          32      687.0      687.1         +0.0     +0.1
   u_tile_4          32      689.8      689.8         +0.0     +0.1
   u_tile_5          32      698.8      698.9         +0.0     +0.1
   u_tile_6          32      673.4      673.4         +0.0     +0.1
   u_tile_7          32      669.9      669.9         +0.0     +0.1
   u_tile_8          32      680.8      680.9         +0.0     +0.1
   u_tile_9          32      675.6      675.6         +0.0     +0.1
   u_tile_10         32      665.6      665.6         +0.0     +0.1
   u_tile_11         32      674.9      675.0         +0.0     +0.1
   u_tile_12         32      677.2      677.3         +0.0     +0.1
   u_tile_13         32      685.9      685.9         +0.0     +0.1
   u_tile_14         32      672.2      672.2         +0.0     +0.1
   u_tile_15         32      682.7      682.8         +0.0     +0.1
   clock_compare: largest arrival change 0.1 ps against 2.0 ps
   clock_compare: PASS

No clock net of the top changed, the tile's clock nets moved by 0.20 fF at
most (the two "largest change" lines are the top's 854 clock nets and the
tile's 214), and no tile's port registers see the clock more than 0.1 ps
later or earlier than in release 1.1, against the 2 ps allowed. Flat setup
and hold are those of run W, and the port skew reads -22.0 ps against
-22.1 ps.

Top sign-off with attempt 9's tile
----------------------------------

``signoff run signoff/mothwort_eq_power.toml --record`` (53 min at
``-j 6``, beside other work) on the 1.2 top, which holds attempt 9's views
and GDS:

::

   figures: ... power_mw=194.36 ... setup_slack_ns=0.013506 hold_slack_ns=0.002968 ...
   SIGNOFF FAIL mothwort_eq_power (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

The frozen check stops with "frozen.start is the final layout itself": the
top's ECO resizes no top cell (``ECO_POWER_TOP_FAMILIES`` empty), so its
final database equals the 1.1 database byte for byte (``cmp``), and only
the merged GDS and the tile's views differ. The goals on cells added and
moved then have no figure. The goals on power (194.36 mW against at most
197.885 mW), setup and hold pass, and so do levels, DRC on the sampled
windows, LVS and routing with the 1.2 tile. The run's rows were not kept in
runs/signoff.csv.

Port arcs
---------

On attempt 9's tile, OpenSTA at SS on the released and the new extraction
(the same netlist and constraints, ``report_checks -from win_data[9]``)
shows where the port arc moved. The net from the input buffer to the
window register, a held net whose cells kept their masters, gained 1.0 fF
and 1.7 ps of wire delay:

::

   released   15.82  106.63   51.19  705.35 ^ input414/Y (BUFx2_ASAP7_75t_L)
                     120.97   21.38  726.73 ^ window_q[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   attempt 9  16.82  113.25   52.81  707.08 ^ input414/Y (BUFx2_ASAP7_75t_L)
                     129.00   23.07  730.15 ^ window_q[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

New wires beside a port path net add coupling to it, and old ones routed
away take it off, as with the clock. Keeping the port paths within 1 ps
therefore needs what the clock has: a free track beside the port path nets
for the new wires, and the nets beside them kept as routed. The selection
with those nets kept as well was tried on the released tile: 3,650 nets lie
beside port path nets, 17,993 cells are then kept, and only 3,963 cells are
candidates, against 6,851 in attempt 9. At the saving per resized cell of
attempt 9 by sign-off's power figure (0.87 mW a tile for 6,208 cells), that
would recover about 8 mW for the 16 tiles, against the 10.7 mW that the
202.0 mW target needs below release 1.1; not built.

The first half of that, which costs no candidate, is written for attempt
10: the selection writes the 1,349 port path nets to a list
(``6_0_power_list.guard``) and the routing procedure treats them as it
treats clock nets (``ROUTE_CHANGED_GUARD_FILE``), with a free track beside
them and never laid again. The cell list stays that of attempt 9. Not yet
routed.

Open
----

The selection's 15 ps did not cover the longer wires. A selection that
reads the routed result, or that keeps more margin on cells with long
nets, would need fewer swaps after routing; not tried. The figures of this
record come from the logs under ``build/eco_power_tile/logs`` and
``objects/.../route_changed`` of each attempt, and from the power estimate
made with ``scripts/power/power.tcl`` on edited netlists, which is not the
release's ``make power``. The sign-off, views and power of the 1.2 tile
are in the release note of version 1.2.
