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
