Output drive ECO with repeaters and a routing check (run W)
===========================================================

Run W is ``make -f flow/mothwort_eq.mk eco-drive NUM_CORES=8`` on run U's
final 1.0 database, after the two faults of run V (run record "Output drive
ECO on run U's 1.0 database (run V)") were mended:

- Repeaters. Every timing decision of the ECO is now made in a session of its
  own (``eco/drive_estimate.tcl``) on a copy of the ECO's database: the
  sizing of the pin buffers, the input transition of each new cell, and the
  output budgets. In the ECO's own session, with the incremental global
  routing open, the placement estimate gave each driver's wire to its pin
  buffer no load (28.5 ps at every buffer input in run V), and insert_buffer
  stopped with EST-0104 once an estimate had been made there (the first
  attempt at this run, 15:42, stopped so at its first repeater).
- End-of-line markers. Once the new wires are copied back, the router's
  checker (``drt::check_drc``) runs in a session of its own on the whole
  database, over the box of the changed nets' guides. A held net that a
  marker names beside a changed net becomes movable, and the changed nets
  named are routed again, in up to three rounds.

The repeater threshold
----------------------

The ECO puts a repeater where a new cell's input is over
``ECO_DRIVE_INPUT_SLEW`` on the placement estimate. A session of its own on
run V's final database, whose extracted slews ``make output-drive`` had
measured, gave this estimate at every pin buffer input (35 s): 45 inputs
over 180 ps, at most 278.2 ps. Against the extraction, the estimate read up
to 95 ps low on wires that detour (165 ps estimated, 260 ps extracted).
For each threshold, the repeaters that it would place on run V and the
worst extracted input among the buffers that it would leave without one:

.. list-table::
   :header-rows: 1

   * - Threshold on the estimate (ps)
     - Buffers over it
     - Worst extracted input left (ps)
     - Left inputs over 200 ps
   * - 120
     - 136
     - 145.0
     - 0
   * - 140
     - 121
     - 185.5
     - 0
   * - 150
     - 111
     - 207.0
     - 2
   * - 160
     - 93
     - 209.7
     - 3
   * - 180
     - 45
     - 260.4
     - 9

The threshold is now 140 ps (it was 180 ps), 84 ps under the flow's 224 ps.

The routing check, seen failing
-------------------------------

The check was first run on run V's final database by a test script that
calls the ECO's own procedure (``route_changed_check``) with the two new
nets that sign-off had named: it found the 8 markers of sign-off's routing
check (Lef58EolKeepOut and Lef58SpacingEndOfLine on M4 and M5 between
``net31833`` and ``pin_drive_net_19341161`` and between ``net39350`` and
``pin_drive_net_13641104``), out of 73 in the box. The checker alone over a
box of 140 by 70 um around them (36 s, 7.0 GB) also named one more pair,
``net33059`` and ``pin_drive_net_10841076`` (Lef58EolKeepOut on M3, a box of
no height), which sign-off's check had not listed. In that box 67 of the 79
markers name one 1.0 net alone (Lef58EolKeepOut, Metal Spacing,
Lef58SpacingEndOfLine), on nets that sign-off passes in release 1.0, and 3
name two 1.0 nets.

First attempt (W1)
------------------

The first complete attempt (15:48 to 16:26) sized the pin buffers as run V
did (364 BUFx2, 128 BUFx3, 10 BUFx4, 21 BUFx4f, 33 BUFx6f) and placed 147
repeaters in one round:

::

    Pin buffers: 556
    Estimate with 10 fF: worst pin transition 70.3 ps, worst new cell input 139.6 ps
    Estimate with the budgets: output setup 117.3 ps, output hold 55.2 ps
    route_changed_nets: 1259 nets to route
    route_changed_nets: 0 violations after detailed routing
    route_changed_nets: the checker found 784 markers in the box, 36 of them on changed or laid nets
    route_changed_nets: round 1 leaves 36 markers on the nets {... 13 nets ...}, beside the held nets {net1381 net30744}
    route_changed_nets: the checker found 760 markers in the box, 12 of them on changed or laid nets
    route_changed_nets: round 2 leaves 12 markers on the nets {pin_drive_net_42541393 pin_drive_net_5941027 pin_drive_net_13141099 pin_drive_net_42341391}, beside the held nets {net30510}
    route_changed_nets: the checker found 757 markers in the box, 9 of them on changed or laid nets
    route_changed_nets: round 3 leaves 9 markers on the nets {pin_drive_net_42541393 pin_drive_net_5941027 pin_drive_net_42341391}, beside the held nets {}
    Error: drive_outputs.tcl, 210 route_changed_nets: 9 markers remain after three rounds

The first routing of the 1,259 nets took 26 min; each check took about
2 min, each later round about 1 min. Every marker between a new net and a
held one was gone after the second round. The 9 that stayed each name one
new net alone (Metal Spacing and Lef58EolKeepOut on M2 and M3, Min Width on
M3, boxes up to 18 nm), of the kinds that the checker also reads on the
1.0 nets; routing those nets twice more left them where they were. The
procedure now lists such markers in its log and acts only on markers that
name a new or laid net and another net; sign-off's routing and DRC checks
judge the rest.

Run W
-----

The second complete attempt, with the files of commit 606f449, is run W:
37 min 35 s from 16:27:41 (``/usr/bin/time``; the largest single process
reached 31.1 GB of resident memory). That process is the router's checker
over the changed nets' box, nearly the whole die here: the same check run
alone on run W's final database (``drt::check_drc`` over the same box, 8
threads) was stopped by the kernel, out of memory beside two sign-off runs,
after 1 min 17 s at 31.3 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
   * - Pin buffers, legalization, sizing session
     - 16:28:28
     - 47 s
   * - Repeaters (one round of 147) and the target session
     - 16:29:55
     - 1 min 27 s
   * - Budget session
     - 16:30:30
     - 35 s
   * - Routing of the 1,259 changed nets, two rounds with two checks
     - 17:00:38
     - 30 min 8 s (first routing session 26 min, 15.6 GB)
   * - Final report
     - 17:05:04
     - 4 min 26 s
   * - GDS
     - 17:05:15
     - 11 s

::

    Pin buffers: 556
    Estimate with 10 fF: worst pin transition 70.3 ps, worst new cell input 139.6 ps
    Estimate with the budgets: output setup 117.3 ps, output hold 55.2 ps
    route_changed_nets: 1259 nets to route
    route_changed_nets: 0 violations after detailed routing
    route_changed_nets: the checker found 784 markers in the box, 5 of them between a changed or laid net and another net, 31 on one changed or laid net alone (...)
    route_changed_nets: round 1 leaves 5 markers on the nets {pin_drive_net_53141499 pin_repeater_net_13341657 pin_drive_net_37841346 pin_drive_net_38741355}, beside the held nets {net1381 net30744}
    route_changed_nets: 0 violations after detailed routing
    route_changed_nets: the checker found 778 markers in the box, 0 of them between a changed or laid net and another net, 30 on one changed or laid net alone (pin_drive_net_13141099 pin_drive_net_41941387 pin_drive_net_42341391 pin_drive_net_42541393 pin_drive_net_42941397 pin_drive_net_5941027 pin_repeater_net_9341617 {soft_data[38]} {soft_data[460]})
    route_changed_nets: 1259 nets routed, 0 violations, 0 other nets laid again (), 1807 s
    After the ECO: 556 pin buffers, 147 repeaters

The pin buffers are sized as in run V (364 BUFx2, 128 BUFx3, 10 BUFx4, 21
BUFx4f, 33 BUFx6f); 147 BUFx4 repeaters went in, one round sufficing. The
first routing read as in the first attempt (784 markers in the box, the
same held nets named; the wires were not compared). The second round routed the
four new nets named beside ``net1381`` and ``net30744`` again with those two
movable, and their wires came back unchanged. The 30 markers on one new net
alone stay; sign-off's routing and DRC checks judge them.

Output drive check
------------------

``scripts/output_drive.sh`` on run W's extracted database (3 sessions side
by side, 1 min 14 s), summary lines:

::

    pass  transition SS.target: worst 75.9 ps at soft_data[158], 0 of 556 outputs over 100 ps
    pass  drive stage slew SS.target: worst 209.2 ps at pin_repeater_1541540/A (to soft_data[47]), 0 outputs with a pin over 224 ps
    pass  output setup SS.budget: worst 104.1 ps at soft_data[275], 0 negative, 0 outputs untimed besides the constant ones
    pass  output hold SS.budget: worst 113.4 ps at reg_rdata[3], 0 negative, 0 outputs untimed besides the constant ones
    pass  transition TT.target: worst 61.4 ps at soft_data[149], 0 of 556 outputs over 100 ps
    pass  drive stage slew TT.target: worst 171.8 ps at pin_repeater_1541540/A (to soft_data[47]), 0 outputs with a pin over 224 ps
    pass  output setup TT.budget: worst 218.5 ps at soft_data[275], 0 negative, 0 outputs untimed besides the constant ones
    pass  output hold TT.budget: worst 76.5 ps at reg_rdata[3], 0 negative, 0 outputs untimed besides the constant ones
    pass  transition FF.target: worst 56.8 ps at soft_data[149], 0 of 556 outputs over 100 ps
    pass  drive stage slew FF.target: worst 154.8 ps at pin_repeater_1541540/A (to soft_data[47]), 0 outputs with a pin over 224 ps
    pass  output setup FF.budget: worst 281.4 ps at soft_data[275], 0 negative, 0 outputs untimed besides the constant ones
    pass  output hold FF.budget: worst 55.5 ps at reg_rdata[3], 0 negative, 0 outputs untimed besides the constant ones
    info  whole paths SS.target: worst slew 291.6 ps at place35488/A (to soft_data[117]), not judged
    Output drive PASS

On the 1.0 database the drive stages (the port buffers) reach 279.1 ps at
SS with 10 fF (``output973/Y``, 23 outputs over 224 ps) and 245.9 ps with
the budget loads. The worst slew on the whole output paths, which the check
reports and does not judge, is inside the 1.0 logic ahead of the drivers:
288.8 ps on release 1.0 and 291.6 ps on run W at ``place35488/A``, under the
kit's 320 ps. No cell or wire of that path changed; the 2.8 ps between
them are taken to come from the new wires' coupling, which was not traced.

Own checks on run W
-------------------

Each ran by its script with the settings that the Makefile gives it for the
1.1 database (``FLAT_TOP_ODB``/``FLAT_TOP_NETLIST``, ``SCAN_TOP_NETLIST``,
``FOUR_STATE_TOP_NETLIST``, ``POWER_TOP_ODB``/``POWER_TOP_NETLIST``,
``FIGURES_TOP_ODB``), side by side with the 1.1 sign-off and hand-off. The
Makefile's ``figures`` target passed the 1.1 database with the 1.0 netlist
to its port skew session, whose first run failed (``FAIL  parasitics: 0
drivers unannotated, 1112 partially``); commit 166a1a0 passes the 1.1
netlist too, and the second run passed.

Flat timing (``scripts/flat_timing.sh``, 5 min 51 s at 4 threads):

::

    Flat timing of mothwort_eq with 16 eq_tile instances
    pass  setup  SS  clk            WNS     13.5 ps  TNS       0.0 ps  violating      0  worst at u_correlator.sum_q[6][4]$_DFFE_PP_/D
    pass  setup  SS  reg_clk        WNS   5800.3 ps  TNS       0.0 ps  violating      0  worst at reg_rdata[29]
    pass  setup  SS  path delay     WNS    192.8 ps  TNS       0.0 ps  violating      0  worst at _52485_/A1
    pass  hold   SS  clk            WNS     10.9 ps  TNS       0.0 ps  violating      0  worst at u_regbank.packets[18]$_SDFFCE_PN0P_/SI
    pass  hold   SS  reg_clk        WNS     21.7 ps  TNS       0.0 ps  violating      0  worst at u_regport.acc_wdata[1]$_DFFE_PP_/SI
    pass  internal hold SS: endpoints of the tile alone found flat
    pass  port skew SS clk: 1284 port registers, worst -22.1 ps at u_tile_10/soft_data[20]$_SDFFCE_PN0P_/CLK (665.1 ps against the mean 687.1 ps of 29680 registers), at most 50 ps
    pass  port skew SS reg_clk: 75 port registers, worst -1.6 ps at u_regport.reg_rdata[3]$_SDFFCE_PN0P_/CLK (133.7 ps against the mean 135.3 ps of 124 registers), at most 50 ps
    pass  hold   FF  clk            WNS      3.0 ps  TNS       0.0 ps  violating      0  worst at u_inverter.w22[11]$_DFFE_PP_/SI
    pass  hold   FF  reg_clk        WNS      4.1 ps  TNS       0.0 ps  violating      0  worst at u_regport.port_wdata[7]$_DFF_P_/D
    pass  internal hold FF: endpoints of the tile alone found flat
    Flat timing PASS

Scan shift (``scripts/scan_shift.sh top``) and four-state (``scripts/four_state.sh gates``):

::

    chain 1  clk      PASS  length 3710 (netlist 3710), true (netlist true), 0 of 1088 bits wrong
    chain 2  clk      PASS  length 3709 (netlist 3709), inverted (netlist inverted), 0 of 1089 bits wrong
    chain 3  clk      PASS  length 3710 (netlist 3710), true (netlist true), 0 of 1088 bits wrong
    chain 4  clk      PASS  length 3709 (netlist 3709), inverted (netlist inverted), 0 of 1089 bits wrong
    chain 5  clk      PASS  length 3710 (netlist 3710), true (netlist true), 0 of 1088 bits wrong
    chain 6  clk      PASS  length 3709 (netlist 3709), inverted (netlist inverted), 0 of 1089 bits wrong
    chain 7  clk      PASS  length 3710 (netlist 3710), true (netlist true), 0 of 1088 bits wrong
    clk     chains  PASS  29676 flops shifted, 29676 scan flops on clk in the netlist
    chain 8  reg_clk  PASS  length 120 (netlist 120), true (netlist true), 0 of 4678 bits wrong
    reg_clk chains  PASS  120 flops shifted, 120 scan flops on reg_clk in the netlist
    Scan shift PASS
    Scan shift PASS: the top, chains passed: 9
    reg_ack          control  reg_clk  1 (E-2)                  PASS
    soft_valid       control  clk      2 (E-19)                 PASS
    soft_start       control  clk      2 (E-19)                 PASS
    scan_out[0]      control  clk      1 (E-20)                 PASS
    scan_out[1]      control  clk      1 (E-20)                 PASS
    scan_out[2]      control  clk      1 (E-20)                 PASS
    scan_out[3]      control  clk      1 (E-20)                 PASS
    scan_out[4]      control  clk      1 (E-20)                 PASS
    scan_out[5]      control  clk      1 (E-20)                 PASS
    scan_out[6]      control  clk      1 (E-20)                 PASS
    scan_out[7]      control  clk      1 (E-20)                 PASS
    scan_out[8]      control  reg_clk  0 (E-3)                  PASS
    scan_out not 0 with scan_mode at 0 at 0 of 785 clk edges: PASS
    Four-state PASS
    Four-state PASS: the gates

Figures (``scripts/design_figures.sh``):

::

    Design figures of mothwort_eq with 16 eq_tile instances
    pass  eq_tile: 24236 placed cells, 0 unplaced
    pass  mothwort_eq: 60940 placed cells, 0 unplaced
    pass  mothwort_eq: 16 block instances of eq_tile, expected 16 of eq_tile
    pass  SLVT share 1.29%: 5768 of 448716 cells (16 x 110 of 24236 in eq_tile, 4008 of 60940 in mothwort_eq), at most 32%
    pass  mothwort_eq utilization 25.7% of its rows: 8165.4 um2 of cells and taps in 31823.5 um2 of rows, no plan figure in the specification
    pass  linked: 16 tile instances of 16, cells in each: 24236
    pass  parasitics: 0 drivers unannotated, 0 partially, 2751 without a load left out, at most 10
    pass  port skew SS clk: 1284 port registers, worst -22.1 ps at u_tile_10/soft_data[20]$_SDFFCE_PN0P_/CLK (665.1 ps against the mean 687.1 ps of 29680 registers), at most 50 ps
    pass  port skew SS reg_clk: 75 port registers, worst -1.6 ps at u_regport.reg_rdata[3]$_SDFFCE_PN0P_/CLK (133.7 ps against the mean 135.3 ps of 124 registers), at most 50 ps
    Design figures PASS

Workload power at TT (``scripts/power_workloads.sh``, 19 min 58 s at 6 threads):

::

    run          cycles   total_mW   tiles_mW     top_mW   clock_mW  saif_pins
    workload       4146    212.716    181.005     31.711     31.977     99.86%
    partial        4146     59.763     47.577     12.186     11.553     99.86%
    idle           2000      9.247      3.579      5.669      4.737     99.86%
    
    idle     / workload    4.35%  (limit 15%)  PASS
    partial  / workload   28.10%  (limit 40%)  PASS
    PASS

Flat timing of run U's 1.0 database with the same script and settings
(``FLAT_OUT=build/flat_U``), for the comparison:

::

    Flat timing of mothwort_eq with 16 eq_tile instances
    pass  setup  SS  clk            WNS     11.6 ps  TNS       0.0 ps  violating      0  worst at u_tile_14/coef_q[19]$_SDFFCE_PN0P_/SI
    pass  setup  SS  reg_clk        WNS   5819.3 ps  TNS       0.0 ps  violating      0  worst at reg_rdata[29]
    pass  setup  SS  path delay     WNS    196.1 ps  TNS       0.0 ps  violating      0  worst at _52485_/A1
    pass  hold   SS  clk            WNS     10.9 ps  TNS       0.0 ps  violating      0  worst at u_regbank.packets[18]$_SDFFCE_PN0P_/SI
    pass  hold   SS  reg_clk        WNS     21.7 ps  TNS       0.0 ps  violating      0  worst at u_regport.acc_wdata[1]$_DFFE_PP_/SI
    pass  port skew SS clk: 1284 port registers, worst -20.6 ps at u_tile_10/soft_data[20]$_SDFFCE_PN0P_/CLK (663.8 ps against the mean 684.4 ps of 29680 registers), at most 50 ps
    info  port skew SS clk: 770 port registers in the top from 671.2 to 693.3 ps
    info  port skew SS clk: 514 port registers in tiles from 663.8 to 700.9 ps
    info  port skew SS clk: the top's own 5152 registers average 669.8 ps, the tiles' 24528 registers 687.4 ps
    pass  hold   FF  clk            WNS      3.0 ps  TNS       0.0 ps  violating      0  worst at u_inverter.w22[11]$_DFFE_PP_/SI
    pass  hold   FF  reg_clk        WNS      4.1 ps  TNS       0.0 ps  violating      0  worst at u_regport.port_wdata[7]$_DFF_P_/D
    Flat timing PASS

Setup at SS is +11.6 ps on run U (at ``u_tile_14/coef_q[19]``, a tile's scan
input, as in run Q) and +13.5 ps on run W. The top's own
registers keep a mean clock arrival of 669.8 ps at SS in both, while the
tiles' registers arrive at 687.4 ps on average in run U and 690.8 ps in run
W; port skew goes from -20.6 to -22.1 ps. No clock cell or wire changed
(sign-off's frozen check). By tile, the mean clock arrival of the port
registers at SS moves by +11.9 ps (``u_tile_12``), +11.8 (13), +10.3 (15),
+8.3 (5), +6.5 (14), +4.3 (0), +1.3 (10 and 11), and by under 1 ps at the
other eight tiles. In the flat timing's extraction (``build/flat``), the last
clock nets of the trunk to ``u_tile_15`` (``clk_match_tiles_0_4_net36298``)
and to ``u_tile_5`` (``clk_match_tiles_0_0_net36294``) grow from 9.06 to
14.09 fF and from 8.81 to 13.66 fF, through coupling to new wires that run
beside them: ``pin_drive_net_12641094`` (3.98 fF), ``pin_drive_net_10841076``
(3.58 fF) and ``pin_repeater_net_10441628`` (1.36 fF) on the first, two
repeater nets (2.81 and 2.80 fF) and two pin buffer nets (1.94 and 1.31 fF)
on the second. The static timing counts coupling as capacitance to ground.
The clock net of ``u_tile_12`` and ``u_tile_13`` keeps its capacitance
(10.84 fF), so their shift comes from an earlier stage of the trunk, which
was not traced. The ECO's routing keeps no distance from clock wires; every
sign-off and flat timing check still passes with these arrivals.

Clock arrival at the tiles, traced
----------------------------------

The later clock at the tiles comes from new wires that the ECO laid on the
track next to nine nets of the clock trunk. The trunk is routed with the rule
``CTS_NDR_0``, whose spacing is twice the least (36 nm on M3, 48 nm on M4 and
M5), so it keeps the next track free. The ECO's routing session copies every
held net as special wiring, which carries no nondefault rule, and the router
then kept only the technology LEF's spacing to the trunk. On run U no 1.0 wire
runs on the next track beside any of the 157 nets that have a nondefault rule
for more than 1 um (40 short pieces, 1.4 um in all). On run W new wires run
there for 317.8 um, 314.4 um of it in 20 runs of over 1 um beside nine trunk
nets, 18 nm from the clock wire's edge on M3 and 24 nm on M5. No clock cell or
wire changed. The 54 top-level nets on the traced paths hold the same 1,556
shapes in both final databases.

Every register of a tile moves by the same amount, within 0.1 ps, so each
shift is made at or before the tile's clock pin. Inside the tile every net
and cell has the same load, slew and delay in both runs, except the tile's
first clock buffer (``clkbuf_pin``, BUFx12f) and, by up to 0.15 ps, the
buffer after it, whose delays follow the slew at the pin. The pin's own load
(that buffer's input) is the same.

For ``u_tile_12`` and ``u_tile_13`` the arrival parts at the lower-right
quarter net and the two column nets after it, two to four stages ahead of
their last trunk net, which keeps its capacitance. The new coupling sits on
the branch of the quarter net toward ``clk_trunk_lower_right_1_136273``, so
the wire delay to that buffer grows by 2.7 ps while its two other branches
gain 0.1 and 0.35 ps. The larger load of ``clk_trunk_lower_right_1_1_net36272``
then raises the slew at the column buffer's input from 23.5 to 32.4 ps, which
with the buffer's own 1.0 fF of extra load adds 3.2 ps to its delay. The slew is restored within the next two
buffers, so both tiles see the same slew at their pins and the whole shift
passes into them as an offset. The table gives the late path at SS with the
5% derate, which moves 12.4 ps at the pin, and the flat timing's port skew
reads the mean of early and late, 11.9 ps. Stages from the ``clk`` port to
``clk_trunk_lower_right_branch_436278`` are equal in both runs.

.. list-table:: Clock path to ``u_tile_12`` and ``u_tile_13`` at SS, late, run U then run W
   :header-rows: 1

   * - Driver
     - Net it drives
     - Extracted C (fF)
     - Driver input slew (ps)
     - Driver delay (ps)
     - Wire delay to the next pin (ps)
     - Arrival change at the next pin (ps)
   * - ``clk_trunk_lower_right_branch_536277`` (BUFx12)
     - ``clk_trunk_lower_right_branch_5_net36276``
     - 11.83, 11.87
     - 42.3, 42.3
     - 36.72, 36.73
     - 11.98, 12.02
     - +0.04
   * - ``clk_trunk_lower_right36276`` (BUFx12, SLVT)
     - ``clk_trunk_lower_right_net36275``
     - 24.32, 26.66
     - 43.0, 43.2
     - 36.48, 36.88
     - 9.21, 11.89
     - +3.13
   * - ``clk_trunk_lower_right_1_136273`` (BUFx12)
     - ``clk_trunk_lower_right_1_1_net36272``
     - 5.89, 9.42
     - 44.6, 51.4
     - 35.91, 38.28
     - 5.33, 7.72
     - +7.90
   * - ``clk_trunk_lower_right_1_column36272`` (BUFx12)
     - ``clk_trunk_lower_right_1_column_net36271``
     - 2.87, 3.85
     - 23.5, 32.4
     - 28.88, 32.11
     - 1.70, 2.10
     - +11.52
   * - ``clk_match_tiles_1_336306`` (BUFx12)
     - ``clk_match_tiles_1_3_net36305``
     - 1.65, 1.90
     - 14.3, 16.0
     - 25.31, 26.01
     - 1.16, 1.24
     - +12.30
   * - ``clk_match_tiles_0_336298`` (BUFx12)
     - ``clk_match_tiles_0_3_net36297``
     - 10.84, 10.85
     - 12.4, 12.7
     - 29.27, 29.37
     - 6.02, 6.03 (``u_tile_12``); 12.58, 12.58 (``u_tile_13``)
     - +12.41
   * - ``u_tile_12/clkbuf_pin`` (BUFx12f)
     - ``u_tile_12/clk_pin``, inside the tile
     - same
     - 32.0, 32.0
     - 24.89, 24.89
     - 7.21, 7.21
     - +12.42

The other tiles confirm the run record. The last trunk nets to ``u_tile_15``
and ``u_tile_14`` and to ``u_tile_5`` and ``u_tile_0`` gain 5.0 and 4.9 fF,
and the match and column nets before them 0.6 to 0.7 fF each. There the slew
at the tile's pin rises as well (to 54.2 ps at ``u_tile_15`` and 54.5 ps at
``u_tile_5``), which slows the tile's first buffer by 1.6 to 2.2 ps, so the
registers move more than the pin. ``u_tile_10`` and ``u_tile_11`` share only
the lower-right quarter net. Its extra 2.3 fF raises the slew at their next
buffer from 45.8 to 48.4 ps and moves them by 1.4 ps, with no wire of their
own branch changed. Two upper-left trunk nets lose 0.2 fF with no changed wire
within two tracks or crossing them on the next layer. That cause, worth 0.4
to 0.7 ps at tiles 1 to 4, was not traced further.

.. list-table:: Clock shift by tile at SS, run U to run W
   :header-rows: 1

   * - Tiles
     - Port registers, flat mean (ps)
     - Tile clock pin, late (ps)
     - Slew at the pin (ps)
     - Trunk nets that changed, extracted C (fF)
   * - ``u_tile_12``, ``u_tile_13``
     - +11.9, +11.8
     - +12.4
     - 32.0 and 45.4, unchanged
     - ``clk_trunk_lower_right_net36275`` 24.32 to 26.66,
       ``clk_trunk_lower_right_1_1_net36272`` 5.89 to 9.42,
       ``clk_trunk_lower_right_1_column_net36271`` 2.87 to 3.85,
       ``clk_match_tiles_1_3_net36305`` 1.65 to 1.90
   * - ``u_tile_15``, ``u_tile_14``
     - +10.3, +6.5
     - +8.3, +4.9
     - 39.0 to 54.2, 29.1 to 36.9
     - ``clk_trunk_lower_right_net36275`` as above,
       ``clk_trunk_lower_right_2_column_net36273`` 2.54 to 3.12,
       ``clk_match_tiles_1_4_net36306`` 1.38 to 1.94,
       ``clk_match_tiles_0_4_net36298`` 9.06 to 14.09
   * - ``u_tile_5``, ``u_tile_0``
     - +8.3, +4.3
     - +6.2, +2.8
     - 39.5 to 54.5, 28.6 to 35.8
     - ``clk_match_tiles_1_0_net36302`` 1.24 to 1.92,
       ``clk_match_tiles_0_0_net36294`` 8.81 to 13.66
   * - ``u_tile_10``, ``u_tile_11``
     - +1.3
     - +1.4
     - unchanged
     - ``clk_trunk_lower_right_net36275`` only, through the slew
   * - ``u_tile_1`` to ``u_tile_4``
     - -0.4 to -0.7
     - -0.4 to -0.7
     - unchanged
     - ``clk_trunk_upper_left_branch_3_net36266`` 5.94 to 5.75,
       ``clk_trunk_upper_left_0_1_net36258`` 6.43 to 6.23
   * - ``u_tile_6`` to ``u_tile_9``
     - 0.0
     - 0.0
     - unchanged
     - none

The new nets beside the trunk, on the same layer and parallel to it, are
these. Each runs on the next track unless the table says otherwise. The new
wires also screen part of the coupling to older neighbours, so a net grows by
less than its new coupling (``clk_match_tiles_0_0_net36294`` gains 8.9 fF of
new coupling and grows by 4.9 fF).

.. list-table:: New wires beside the trunk in run W
   :header-rows: 1

   * - Trunk net
     - New net
     - Layer
     - Run beside (um)
     - Coupling (fF)
   * - ``clk_trunk_lower_right_net36275``
     - ``pin_repeater_net_7941603``;
       ``pin_drive_net_23641204``;
       ``pin_drive_net_18941157``;
       ``pin_drive_net_18041148``, two tracks away
     - M5; M5; M4; M5
     - 24.1; 6.7; 3.5; 42.0
     - 2.64; 0.73; 0.35; 0.70
   * - ``clk_trunk_lower_right_1_1_net36272``
     - ``pin_drive_net_18041148``;
       ``pin_drive_net_23641204``, two tracks away
     - M5
     - 42.5; 42.0
     - 4.65; 1.75
   * - ``clk_trunk_lower_right_1_column_net36271``
     - ``pin_drive_net_23641204``
     - M5
     - 14.4
     - 1.55
   * - ``clk_match_tiles_1_3_net36305``
     - ``pin_drive_net_23641204``
     - M5
     - 3.7
     - 0.41
   * - ``clk_trunk_lower_right_2_column_net36273``
     - ``pin_repeater_net_8041604``; ``pin_repeater_net_8641610``
     - M5
     - 6.1; 2.6
     - 0.66; 0.28
   * - ``clk_match_tiles_1_4_net36306``
     - ``pin_repeater_net_8141605``; ``pin_repeater_net_8641610``
     - M5
     - 6.3; 2.2
     - 0.68; 0.24
   * - ``clk_match_tiles_0_4_net36298``
     - ``pin_drive_net_12641094``; ``pin_drive_net_10841076``;
       ``pin_repeater_net_10441628``; ``pin_drive_net_11141079``
     - M3
     - 42.0; 38.0; 14.3; 3.8
     - 3.98; 3.58; 1.36; 0.45
   * - ``clk_match_tiles_1_0_net36302``
     - ``pin_repeater_net_14441668``
     - M5
     - 9.2
     - 0.99
   * - ``clk_match_tiles_0_0_net36294``
     - ``pin_repeater_net_13541659``; ``pin_repeater_net_13741661``;
       ``pin_drive_net_41841386``; ``pin_drive_net_41041378``
     - M3
     - 29.6; 29.6; 20.5; 13.8
     - 2.81; 2.80; 1.94; 1.31

The clock paths were read in OpenSTA at SS with the flat timing's netlists,
constraints and extracted parasitics (``build/flat_U`` for run U and
``build/flat`` for run W, whose top SPEF equals the power folder's apart from
its date). No extraction was run again. The wires were compared in the DEF
written with each final database, and the trunk nets' shapes were also read
from both databases:

::

    scripts/trace/clock_path.sh U
    scripts/trace/clock_path.sh W
    python3 scripts/trace/clock_path_compare.py build/trace_clock/U/tile_paths.rpt build/trace_clock/W/tile_paths.rpt
    python3 scripts/trace/spef_coupling.py build/flat_U/mothwort_eq.spef build/flat/mothwort_eq.spef NET...
    python3 scripts/trace/clock_wires.py build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.def \
        build/eco_drive/results/asap7/mothwort_eq/base/6_final.def NET... --changed build/trace_clock/changed_nets.txt

Each clock path session took about 2 min and 5.6 GB. Only the late path at
SS was traced stage by stage. The early path, TT and FF were not. Sign-off's
routing check holds nets with a nondefault rule to the LEF's spacing, as its
own note on run W says, so neither it nor the router's checker reports the
narrowed spacing. The fix is to keep the held clock wires' rule in the ECO's
routing session, one free track on either side on M2 to M7, and to check the
copied wires against it.

The router's checker on new nets
--------------------------------

The checker's report of run W is
``build/eco_drive/objects/asap7/mothwort_eq/base/route_changed/check.rpt``,
from the second round (``check_2.log``), which wrote over the first round's.
It holds 778 markers in the box from (19.66, -2.00) to (602.21, 302.39) um.
Sorted against the 1,259 nets whose wires differ between the two final
databases, 30 markers name one changed net alone (nine nets at nine places),
none names a changed net and another net, 687 name one 1.0 net alone and 61
name two 1.0 nets.

Every one of the 778 markers lies within 60 nm of an edge of the checker's
own squares, which are 7 by 7 gcells, 3.99 um counted from the die's corner.
The checker cuts the wires at a square's edge, and what is left of a wire by
its via reads as a line end (end-of-line keep-out and spacing), as a second
shape of the same net too close to the first (Metal Spacing), or as a sliver
(Min Width). The 30 lie 8 to 46 nm from an edge. The checker was run again
with ``scripts/trace/checker_tiles.tcl`` over each of the nine places, on the
square that holds it and one square around. With the flow's 3.99 um squares
it found the 30 again. With squares of 17, 21.3 and 13.1 um it found none of
them.

Sign-off's routing check runs the same checker with 17 um squares, on the
wires read again from a DEF, and keeps a marker only if it is also found with
21.3 and 13.1 um squares. Its KLayout deck reads the merged metal, in which
no cut exists. Two of the nine places (``soft_data[38]`` and
``pin_drive_net_42941397``) lie in windows that the deck checked on run W,
with no marker of a rule that sign-off judges. The other seven lie outside
its 379 windows, as placed from the shapes in each window's GDS.

The same kinds of markers name nets of release 1.0 whose wires the ECO did not
touch (687 on one net and 61 on two). On run U's 1.0 database the checker
found 29 of them, one of each rule, layer and number of nets, with the flow's
squares, and none of the 29 with 17 or 21.3 um squares. Seventeen were also
checked with 13.1 um squares and none was found. That pass stopped at its
30 min limit (peak 9.5 GB) before the other twelve. The markers are therefore
made by the checker's cut, not by the wires, which is why routing the nets
again in the first attempt left them in place.

.. list-table:: Markers on one new net alone in run W's check
   :header-rows: 1

   * - Checker rule
     - Layer
     - Markers
     - Nets
     - Rule in the technology LEF
     - Box (nm)
     - From a square's edge (nm)
   * - Lef58EolKeepOut
     - M2
     - 3
     - ``pin_drive_net_5941027``
     - ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``
     - 8 x 18
     - 12 to 30
   * - Lef58EolKeepOut
     - M3
     - 7
     - ``pin_drive_net_42541393`` (3), ``soft_data[460]`` (4)
     - ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``
     - up to 18 x 30
     - 12 to 30
   * - Lef58EolKeepOut
     - M4
     - 6
     - ``pin_drive_net_13141099``
     - ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY``
     - up to 42 x 24
     - 12 to 36
   * - Lef58EolKeepOut
     - M6
     - 3
     - ``soft_data[38]``
     - ``EOLKEEPOUT 0.05 EXTENSION 0.048 0.03225 0.048 CORNERONLY``
     - 18 x 32
     - 14 to 46
   * - Lef58SpacingEndOfLine
     - M4
     - 1
     - ``pin_drive_net_13141099``
     - ``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04 ENDTOEND 0.04``
     - 2 x 24
     - 12
   * - Lef58SpacingEndOfLine
     - M6
     - 1
     - ``soft_data[38]``
     - ``SPACING 0.032 ENDOFLINE 0.0375 WITHIN 0.04 ENDTOEND 0.04``
     - 18 x 32
     - 14
   * - Metal Spacing
     - M2, M3
     - 1, 2
     - ``pin_drive_net_5941027``; ``pin_drive_net_42541393``, ``soft_data[460]``
     - ``SPACING 0.018``
     - 8 x 18; 18 x 17, 18 x 2
     - 12
   * - Metal Spacing
     - M4, M6
     - 1, 1
     - ``pin_drive_net_13141099``; ``soft_data[38]``
     - ``SPACING 0.024``; ``SPACING 0.032``
     - 2 x 24; 18 x 32
     - 12; 14
   * - Min Width
     - M2
     - 1
     - ``pin_repeater_net_9341617``
     - ``WIDTH 0.018``
     - 5 x 18
     - 8
   * - Min Width
     - M3
     - 3
     - ``pin_drive_net_41941387``, ``pin_drive_net_42341391``,
       ``pin_drive_net_42941397``
     - ``WIDTH 0.018``
     - 18 x 11
     - 8

The ECO's check passes single-net markers by their count of nets. It would
pass them on the same ground as sign-off if it repeated the check with a
second square size. The commands, run on the final databases of runs W and U
(1 min 28 s and 1.9 GB on run W):

::

    python3 scripts/trace/checker_markers.py build/eco_drive/objects/asap7/mothwort_eq/base/route_changed/check.rpt \
        build/trace_clock/changed_nets.txt --places build/trace_clock/checker/places_W.txt
    TRACE_ODB=build/eco_drive/results/asap7/mothwort_eq/base/6_final.odb TRACE_OUT=build/trace_clock/checker/W \
        TRACE_PLACES=build/trace_clock/checker/places_W.txt TRACE_SQUARES="flow 17 21.3 13.1" \
        openroad -no_init -no_splash -threads 4 -exit scripts/trace/checker_tiles.tcl

Sign-off was not run. The deck's windows were placed from their GDS, and
only the nine places and 29 of the 1.0 markers were checked again.
