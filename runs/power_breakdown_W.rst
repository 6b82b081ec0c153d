Power breakdown of the full-load workload (run W)
=================================================

Release 1.1 draws 212.716 mW at full load in the workload power run on run W
(``make power``, run record "Mothwort-EQ workload power"). This record splits
that figure by level, unit, class and cell master, so that a later release
can be measured against it the same way. It was made from the repository root
with:

.. code-block:: sh

   choom -n 1000 -- env POWER_BREAKDOWN_WORKLOADS="workload partial idle" POWER_THREADS=4 scripts/power_breakdown.sh

The three workloads took 13 min 29 s in all, one OpenSTA session after another
with 4 threads, and each session reached at most 6.9 GB of resident
memory. The power run's own folder ``build/power`` was only read.

What it read
------------

``scripts/power/breakdown.tcl`` reads what ``scripts/power/power.tcl`` reads,
in the same order: the LVT and SLVT Liberty files at TT (AO, INVBUF, OA,
SIMPLE and SEQ), the tile netlist
``build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.v``, the top netlist
``build/eco_drive/results/asap7/mothwort_eq/base/6_final.v``, the top's
``build/power/parasitics/mothwort_eq.spef``, then
``build/power/parasitics/eq_tile.spef`` under each of the 16 tile instances,
``constraints/mothwort_eq.func.sdc`` with the built clock tree, and
``build/power/workload/window.saif`` (``partial/`` and ``idle/`` for the other
two runs) at scope ``power_window/bench/dut``. The script stops when
``build/power/summary.txt`` names other netlists than the ones it reads, so
that activity is never paired with another release's netlist. Every input can
be set by environment variables, as in ``scripts/power_workloads.sh``
(``POWER_TOP_NETLIST``, ``POWER_TILE_NETLIST``, ``POWER_DIR`` and the
others), and the output folder by ``POWER_BREAKDOWN_DIR``.

It writes the power of every leaf cell from ``sta::instance_power`` to
``build/power_breakdown/instances.csv`` (``instances_partial.csv`` and
``instances_idle.csv`` for the other runs), with its level, master, drive,
Vt, unit and class, and ``scripts/power/breakdown_table.py`` writes the
tables to ``build/power_breakdown/breakdown.rst``.

Totals
------

OpenSTA adds the power of the cells in single precision. Added the same way,
in the order of the leaf cells, the 448,716 rows give the power run's figures
exactly. Added in double precision they come to 212.740 mW, 0.024 mW (0.011%)
more, because the single-precision sum drops much of the power of the
smallest cells once it has grown. From the log of the full-load run:

::

   Sum of the cells 212.7401 mW, in single precision 212.7162 mW
   Check OpenSTA total       212.7162 mW against   212.7162 mW  pass
   Check power run total     212.7162 mW against   212.7162 mW  pass
   Check power run tiles     181.0050 mW against   181.0051 mW  pass
   Check sequential group     42.5260 mW against    42.5261 mW  pass
   Check clock group          31.9773 mW against    31.9773 mW  pass

Partial and idle load read 59.7634 mW and 9.2471 mW in single precision, as
in the power run, and 59.771 mW and 9.248 mW in double precision. The tables
add in double precision, so their totals are a little above the power run's.

How cells are sorted
--------------------

Classes follow OpenSTA's own groups. A cell whose outputs are all on the
clock network (clock buffers and inverters, clock gates, and the clock tree's
dummy loads) is in the clock network, a cell with a register clock pin is a
register, and every other cell is combinational. Their sums match OpenSTA's
clock and sequential groups (the log lines above).

Register clock pins hold two parts, which the script splits as follows:

- The register's internal power due to its clock pin. OpenSTA gives no power
  per pin, so after the first reading every other pin of every register
  (119,216 pins of 29,804 registers) is set to no toggles with its duty kept,
  so that the kit's ``when`` conditions weigh as before, and the registers'
  internal power is read again. The kit puts register internal power on the
  clock pin, on the data and scan pins and on ``QN`` for its own toggles, so
  what is left is the clock pin's. This is an estimate, 24.394 mW at full
  load, 70% of the registers' internal power.
- The switching power of the leaf clock nets. OpenSTA charges a net's
  switching power to its driver, a clock buffer or a clock gate. The part
  that moves to the register clock pins is the registers' share of the load
  pin capacitance on that net (6.829 mW at full load). The wire's capacitance
  goes in the same proportion, which is exact only when the wire is spread
  like the pins. 2,618 of the 3,206 nets that reach a register clock pin also
  reach a dummy load or another clock cell.

Register data is the rest of the registers' internal and switching power,
which is mostly their ``QN`` nets. Leakage of every cell is its own class.

Units follow the names in the specification. Registers keep their RTL names
and take their unit by name: in the tile ``u_filter_x`` and ``u_filter_y``,
``coef_q``, ``window_*``, ``soft_*``, ``err_sign``, and the valid and reset
registers; in the top ``u_distributor``, ``u_lms.coef_data`` (the coefficient
broadcast register), the rest of ``u_lms``, ``u_correlator``, ``u_inverter``,
``u_regport`` with ``u_regbank``, and the four reset synchronizers. The other
cells are sorted by these rules, on the top's own cells and on ``u_tile_0``,
whose units are then given to the same cells of the other 15 tiles:

- A logic cell takes the unit of the most registers at the ends of its
  fan-out, traced through logic and repeaters to register data pins (scan
  pins left out), output ports and tile pins. A tie goes to the first unit
  by name. The 37 top cells and 3 tile cells whose fan-out reaches none of
  these take the majority of the start points of their fan-in instead.
- A repeater (a buffer or inverter outside the clock network) that leads to
  output ports only is a port buffer. Any other takes the unit of the cell,
  register or pin at the head of its chain, so the sample bus counts with the
  distributor, the broadcast repeaters with the coefficient broadcast, the
  reset tree with the resets, and the window's fan-out buffers with the
  window register.
- From the top, a tile pin counts by its prefix: ``win_`` as distributor and
  sample bus, ``coef_`` as coefficient broadcast, ``err_`` as LMS engine,
  ``rst_n`` as resets, and the rest as ports and buffers. Top input ports
  count as ports and buffers.

Release 1.1's output buffers (``pin_drive*`` and ``pin_repeater*``, 703
cells) are all in the top's ports and buffers and draw 0.752 mW.

Results
-------

The tables in this section are copied from ``build/power_breakdown/breakdown.rst``
as generated by ``scripts/power_breakdown.sh``.

The 16 tiles draw 85.1% of the power, and their filters alone 63.9%. Inside
the tiles, XNOR2 and XOR2 cells carry 34.0% of the combinational power, and
97.6% of theirs is in the filters. The clock network and the register clock pins
together draw 56.3 mW, 26.5% of the total. In the top, the distributor and
its sample bus draw 14.6 mW, of which 10.4 mW are its 4,996 repeaters, the
sample bus among them, and 3.8 mW the distributor's registers. SLVT cells (5,768) draw
2.5 mW.

.. list-table:: Power by level
   :header-rows: 1

   * - Level
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - top
     - 60940
     - 14.732
     - 16.860
     - 0.143
     - 31.735
     - 14.9%
   * - tile 0
     - 24236
     - 6.398
     - 4.864
     - 0.026
     - 11.287
     - 5.3%
   * - tile 1
     - 24236
     - 6.405
     - 4.856
     - 0.026
     - 11.287
     - 5.3%
   * - tile 2
     - 24236
     - 6.413
     - 4.876
     - 0.026
     - 11.314
     - 5.3%
   * - tile 3
     - 24236
     - 6.420
     - 4.928
     - 0.026
     - 11.374
     - 5.3%
   * - tile 4
     - 24236
     - 6.420
     - 4.870
     - 0.026
     - 11.317
     - 5.3%
   * - tile 5
     - 24236
     - 6.415
     - 4.894
     - 0.026
     - 11.335
     - 5.3%
   * - tile 6
     - 24236
     - 6.403
     - 4.871
     - 0.026
     - 11.300
     - 5.3%
   * - tile 7
     - 24236
     - 6.402
     - 4.865
     - 0.026
     - 11.293
     - 5.3%
   * - tile 8
     - 24236
     - 6.408
     - 4.897
     - 0.026
     - 11.331
     - 5.3%
   * - tile 9
     - 24236
     - 6.415
     - 4.893
     - 0.026
     - 11.334
     - 5.3%
   * - tile 10
     - 24236
     - 6.411
     - 4.872
     - 0.026
     - 11.309
     - 5.3%
   * - tile 11
     - 24236
     - 6.410
     - 4.899
     - 0.026
     - 11.335
     - 5.3%
   * - tile 12
     - 24236
     - 6.403
     - 4.862
     - 0.026
     - 11.291
     - 5.3%
   * - tile 13
     - 24236
     - 6.408
     - 4.871
     - 0.026
     - 11.305
     - 5.3%
   * - tile 14
     - 24236
     - 6.402
     - 4.878
     - 0.026
     - 11.306
     - 5.3%
   * - tile 15
     - 24236
     - 6.401
     - 4.860
     - 0.026
     - 11.287
     - 5.3%
   * - 16 tiles
     - 387776
     - 102.534
     - 78.056
     - 0.414
     - 181.005
     - 85.1%
   * - total
     - 448716
     - 117.266
     - 94.917
     - 0.557
     - 212.740
     - 100.0%

.. list-table:: Power by class
   :header-rows: 1

   * - Class
     - 16 tiles (mW)
     - Top (mW)
     - Total (mW)
     - Share
   * - clock network
     - 20.732
     - 4.382
     - 25.114
     - 11.8%
   * - register clock pins
     - 26.738
     - 4.484
     - 31.223
     - 14.7%
   * - register data
     - 14.605
     - 3.447
     - 18.052
     - 8.5%
   * - combinational internal
     - 57.391
     - 6.180
     - 63.572
     - 29.9%
   * - combinational switching
     - 61.124
     - 13.098
     - 74.222
     - 34.9%
   * - leakage
     - 0.414
     - 0.143
     - 0.557
     - 0.3%
   * - total
     - 181.005
     - 31.735
     - 212.740
     - 100.0%

Register clock pins hold 24.394 mW of register internal power and 6.829 mW of switching power of the leaf clock nets.

.. list-table:: Tile power by unit
   :header-rows: 1

   * - Unit
     - Cells per tile
     - Per tile (mW)
     - 16 tiles (mW)
     - Clock pins (mW)
     - Share
   * - filter x
     - 10669
     - 4.425
     - 70.799
     - 9.064
     - 33.3%
   * - filter y
     - 10256
     - 4.071
     - 65.142
     - 9.067
     - 30.6%
   * - clock network
     - 355
     - 1.660
     - 26.562
     - 5.803
     - 12.5%
   * - window register
     - 417
     - 0.692
     - 11.077
     - 1.990
     - 5.2%
   * - soft output register
     - 779
     - 0.260
     - 4.161
     - 0.559
     - 2.0%
   * - ports and buffers
     - 606
     - 0.166
     - 2.654
     - 0.000
     - 1.2%
   * - coefficient register
     - 1109
     - 0.020
     - 0.316
     - 0.091
     - 0.1%
   * - slicer and error
     - 24
     - 0.012
     - 0.194
     - 0.065
     - 0.1%
   * - valid pipeline and reset
     - 21
     - 0.006
     - 0.101
     - 0.099
     - 0.0%

.. list-table:: Top power by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
     - Clock pins (mW)
     - Share
   * - distributor and sample bus
     - 7472
     - 14.604
     - 1.732
     - 6.9%
   * - LMS engine
     - 16166
     - 7.524
     - 1.641
     - 3.5%
   * - clock network
     - 1331
     - 5.415
     - 1.026
     - 2.5%
   * - ports and buffers
     - 4685
     - 2.961
     - 0.000
     - 1.4%
   * - correlator
     - 14824
     - 0.874
     - 0.014
     - 0.4%
   * - coefficient broadcast
     - 5940
     - 0.171
     - 0.006
     - 0.1%
   * - inverter
     - 8879
     - 0.118
     - 0.010
     - 0.1%
   * - register port and bank
     - 1619
     - 0.061
     - 0.049
     - 0.0%
   * - resets
     - 24
     - 0.006
     - 0.006
     - 0.0%

.. list-table:: Tile masters by power, 16 tiles
   :header-rows: 1

   * - Master
     - Drive
     - Vt
     - Cells per tile
     - Total (mW)
     - Share of level
   * - SDFHx1_ASAP7_75t_L
     - x1
     - LVT
     - 1533
     - 35.606
     - 19.7%
   * - XNOR2x2_ASAP7_75t_L
     - x2
     - LVT
     - 4182
     - 34.123
     - 18.9%
   * - BUFx12_ASAP7_75t_L
     - x12
     - LVT
     - 206
     - 25.152
     - 13.9%
   * - BUFx2_ASAP7_75t_L
     - x2
     - LVT
     - 1319
     - 9.963
     - 5.5%
   * - MAJx2_ASAP7_75t_L
     - x2
     - LVT
     - 1136
     - 8.228
     - 4.5%
   * - OR2x2_ASAP7_75t_L
     - x2
     - LVT
     - 866
     - 6.672
     - 3.7%
   * - XOR2x2_ASAP7_75t_L
     - x2
     - LVT
     - 901
     - 6.208
     - 3.4%
   * - AO21x1_ASAP7_75t_L
     - x1
     - LVT
     - 1200
     - 5.235
     - 2.9%
   * - NAND2x1_ASAP7_75t_L
     - x1
     - LVT
     - 1352
     - 4.575
     - 2.5%
   * - OA21x2_ASAP7_75t_L
     - x2
     - LVT
     - 1118
     - 4.373
     - 2.4%
   * - AND2x2_ASAP7_75t_L
     - x2
     - LVT
     - 1154
     - 4.213
     - 2.3%
   * - NOR2x1_ASAP7_75t_L
     - x1
     - LVT
     - 1074
     - 3.969
     - 2.2%
   * - OA22x2_ASAP7_75t_L
     - x2
     - LVT
     - 757
     - 3.316
     - 1.8%
   * - INVx1_ASAP7_75t_L
     - x1
     - LVT
     - 1436
     - 3.104
     - 1.7%
   * - OR3x1_ASAP7_75t_L
     - x1
     - LVT
     - 1116
     - 2.993
     - 1.7%
   * - AND3x1_ASAP7_75t_L
     - x1
     - LVT
     - 840
     - 2.555
     - 1.4%
   * - OA211x2_ASAP7_75t_L
     - x2
     - LVT
     - 444
     - 2.239
     - 1.2%
   * - OA222x2_ASAP7_75t_L
     - x2
     - LVT
     - 170
     - 1.811
     - 1.0%
   * - BUFx3_ASAP7_75t_L
     - x3
     - LVT
     - 66
     - 1.579
     - 0.9%
   * - BUFx5_ASAP7_75t_L
     - x5
     - LVT
     - 42
     - 1.456
     - 0.8%
   * - AOI21x1_ASAP7_75t_L
     - x1
     - LVT
     - 338
     - 1.293
     - 0.7%
   * - OAI21x1_ASAP7_75t_L
     - x1
     - LVT
     - 353
     - 1.257
     - 0.7%
   * - AO221x1_ASAP7_75t_L
     - x1
     - LVT
     - 210
     - 0.957
     - 0.5%
   * - OAI22x1_ASAP7_75t_L
     - x1
     - LVT
     - 161
     - 0.867
     - 0.5%
   * - OR4x1_ASAP7_75t_L
     - x1
     - LVT
     - 281
     - 0.825
     - 0.5%

.. list-table:: Top masters by power
   :header-rows: 1

   * - Master
     - Drive
     - Vt
     - Cells
     - Total (mW)
     - Share of level
   * - SDFHx1_ASAP7_75t_L
     - x1
     - LVT
     - 5263
     - 6.900
     - 21.7%
   * - BUFx12_ASAP7_75t_L
     - x12
     - LVT
     - 1016
     - 5.625
     - 17.7%
   * - BUFx3_ASAP7_75t_L
     - x3
     - LVT
     - 2271
     - 4.631
     - 14.6%
   * - BUFx2_ASAP7_75t_L
     - x2
     - LVT
     - 9839
     - 4.227
     - 13.3%
   * - BUFx6f_ASAP7_75t_L
     - x6f
     - LVT
     - 921
     - 0.858
     - 2.7%
   * - BUFx12f_ASAP7_75t_L
     - x12f
     - LVT
     - 363
     - 0.772
     - 2.4%
   * - BUFx5_ASAP7_75t_L
     - x5
     - LVT
     - 813
     - 0.639
     - 2.0%
   * - NOR2x1_ASAP7_75t_L
     - x1
     - LVT
     - 2606
     - 0.572
     - 1.8%
   * - XNOR2x2_ASAP7_75t_L
     - x2
     - LVT
     - 3536
     - 0.558
     - 1.8%
   * - AO21x1_ASAP7_75t_L
     - x1
     - LVT
     - 3396
     - 0.489
     - 1.5%
   * - INVx3_ASAP7_75t_L
     - x3
     - LVT
     - 305
     - 0.446
     - 1.4%
   * - INVx2_ASAP7_75t_L
     - x2
     - LVT
     - 445
     - 0.416
     - 1.3%
   * - HB4xp67_ASAP7_75t_L
     - xp67
     - LVT
     - 1536
     - 0.392
     - 1.2%
   * - BUFx10_ASAP7_75t_L
     - x10
     - LVT
     - 227
     - 0.323
     - 1.0%
   * - INVx4_ASAP7_75t_L
     - x4
     - LVT
     - 404
     - 0.317
     - 1.0%
   * - INVx1_ASAP7_75t_L
     - x1
     - LVT
     - 3264
     - 0.303
     - 1.0%
   * - MAJx2_ASAP7_75t_L
     - x2
     - LVT
     - 2096
     - 0.274
     - 0.9%
   * - BUFx4_ASAP7_75t_L
     - x4
     - LVT
     - 165
     - 0.267
     - 0.8%
   * - AND2x2_ASAP7_75t_L
     - x2
     - LVT
     - 1796
     - 0.241
     - 0.8%
   * - XOR2x2_ASAP7_75t_L
     - x2
     - LVT
     - 1236
     - 0.235
     - 0.7%
   * - BUFx6f_ASAP7_75t_SL
     - x6f
     - SLVT
     - 420
     - 0.218
     - 0.7%
   * - BUFx12f_ASAP7_75t_SL
     - x12f
     - SLVT
     - 126
     - 0.211
     - 0.7%
   * - NAND2x1_ASAP7_75t_L
     - x1
     - LVT
     - 2488
     - 0.202
     - 0.6%
   * - OA21x2_ASAP7_75t_L
     - x2
     - LVT
     - 1646
     - 0.191
     - 0.6%
   * - OA211x2_ASAP7_75t_L
     - x2
     - LVT
     - 1648
     - 0.185
     - 0.6%

.. list-table:: Tile combinational power by cell family, 16 tiles
   :header-rows: 1

   * - Family
     - Cells per tile
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - XNOR2
     - 4191
     - 19.713
     - 14.445
     - 34.239
     - 28.8%
   * - XOR2
     - 902
     - 3.942
     - 2.252
     - 6.211
     - 5.2%
   * - MAJ and MAJI
     - 1136
     - 4.114
     - 4.094
     - 8.228
     - 6.9%
   * - NAND
     - 1447
     - 1.959
     - 2.984
     - 4.955
     - 4.2%
   * - NOR
     - 1252
     - 1.584
     - 3.122
     - 4.717
     - 4.0%
   * - INV
     - 1431
     - 0.688
     - 2.470
     - 3.165
     - 2.7%
   * - BUF and HB
     - 1482
     - 3.008
     - 10.512
     - 13.546
     - 11.4%
   * - AND
     - 2196
     - 4.087
     - 3.233
     - 7.349
     - 6.2%
   * - OR
     - 2324
     - 4.737
     - 5.888
     - 10.654
     - 9.0%
   * - AOI
     - 909
     - 1.060
     - 1.474
     - 2.546
     - 2.1%
   * - AO
     - 1931
     - 4.107
     - 4.239
     - 8.372
     - 7.0%
   * - OAI
     - 514
     - 0.989
     - 1.128
     - 2.124
     - 1.8%
   * - OA
     - 2629
     - 7.403
     - 5.282
     - 12.729
     - 10.7%
   * - other
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 22348
     - 57.391
     - 61.124
     - 118.837
     - 100.0%

.. list-table:: Power by class for each workload
   :header-rows: 1

   * - Class
     - workload (mW)
     - partial (mW)
     - idle (mW)
   * - clock network
     - 25.114
     - 9.486
     - 4.265
   * - register clock pins
     - 31.223
     - 9.134
     - 1.651
   * - register data
     - 18.052
     - 5.326
     - 1.026
   * - combinational internal
     - 63.572
     - 16.223
     - 0.748
   * - combinational switching
     - 74.222
     - 18.936
     - 0.725
   * - leakage
     - 0.557
     - 0.666
     - 0.832
   * - 16 tiles
     - 181.005
     - 47.577
     - 3.579
   * - top
     - 31.735
     - 12.194
     - 5.669
   * - total
     - 212.740
     - 59.771
     - 9.248

What could not be split exactly
-------------------------------

- The clock pin's part of register internal power is estimated from a second
  reading with the other register pins idle, not measured per pin. It keeps
  OpenSTA's assumption that the pins' states are independent.
- The switching power of a leaf clock net is shared between register clock
  pins and other loads by pin capacitance, and its wire in the same
  proportion.
- A net's switching power belongs to its driver, as in the power run. The
  top's share therefore holds the load inside each tile of the nets that the
  top drives into it (the sample bus and the broadcast), and each tile's
  share holds the load in the top of the nets that the tile drives.
- Units are found by rule from the gate-level graph, since both netlists are
  flat. Logic shared by units goes to one of them: the rounding and
  saturation ahead of ``soft_data`` count with the soft output register and
  not with the filters, and the error logic ahead of ``err_sign`` with the
  slicer. The rules were not checked against the RTL hierarchy.
- The tables add in double precision, 0.024 mW above the power run's
  single-precision total.
- As in the power run, 2,246 pins on the clock network take the clock's
  activity rather than the SAIF's, and leakage depends on each workload's pin states (0.557 mW at
  full load, 0.832 mW idle).
