Integration notes
=================

Mothwort-EQ comes to the chip as one hard block, ``mothwort_eq``, which holds
its 16 equalizer tiles (``eq_tile``) as instances of one tile layout. You
place it beside the FEC decoder, connect its pins, feed its M9 supply straps,
and time it from its Liberty models or flat from its netlists. The behaviour
at the ports is given in the interface specification, and the plan of the
block in the specification.

Every figure below names the run that made it. Release 1.1 is run W: run
T's design rebuilt from the 1.0 release commit (run U, every figure equal to
run T's), through the output drive ECO, which puts a buffer by every output
pin and repeaters on the wires to it, and moves no 1.0 cell, pin or clock
wire. Release 1.0 is run T: run Q, which ``make signoff`` built from a clean
checkout, through the output slew ECO (13 output drivers swapped to their
SLVT twins, no wire moved). Run E is the routed tile inside both (rebuilt
byte for byte in run Q; run U's tile reads the same figures). The views of
1.1 were built and read back on run W. Sections that still quote runs L, N,
D or T say so; the layout that they describe (outline, pins, grid, clock
tree) has not changed since.

Outline and notch
-----------------

The block is an L. Its bounding box is 602.64 by 301.32 um (run L), and the
upper-right quarter (x from 301.32 to 602.64 um, y from 150.66 to 301.32 um)
is left to the FEC decoder. The block puts no cell, wire, strap or pin into
that quarter. The L covers 136,190 um2.

The abstract gives the bounding box as its size, because the kit's
technology LEF defines no OVERLAP layer for a rectilinear outline. The notch
is an obstruction on every layer of the abstract, as it is in the block's own
database. Your placer therefore sees the notch as occupied by the block, so
the decoder must be placed against it by your floorplan and not by a legal
placement check. The die outline of the GDS (layer 235/0) is the L itself.

Each of the three quarters of the L holds six slots, three columns by two
rows. Sixteen hold the tiles, placed as drawn (R0), and the two at the west
end of the lower-left quarter hold the top's own logic.

Pins
----

Signal pins lie on the west edge (samples, core clock and reset), on the
south edge (register port and scan) and on the two inner edges of the notch
(soft outputs). Vertical edges carry pins on M4 and M6, even bits on M4 and
odd bits on M6, and horizontal edges carry them on M5. Each pin is a stub
0.24 um long that ends on the block's edge, and the GDS names it with a label
on the same layer.

The table is written by ``scripts/pin_table.py`` from the abstract of run L,
so do not edit it by hand; ``--check`` finds it unchanged against run T's
abstract and against run W's (release 1.1, whose ECO moved no pin). After the views are rebuilt, you write it again
with ``python3 scripts/pin_table.py build/handoff/mothwort_eq.lef
doc/integration.rst``, and ``--check`` tells you whether it still matches.
Positions are the pin centres along the edge.

.. Begin of the pin table written by scripts/pin_table.py

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Port
     - Direction
     - Bits
     - Shapes
     - Along the edge (um)
   * - west
     - M4
     - ``rx_data``
     - input
     - 0 to 766, even
     - 384
     - y 20.034 to 130.914
   * - west
     - M4
     - ``clk``
     - input
     - 
     - 1
     - y 75.330
   * - west
     - M4
     - ``rx_start``
     - input
     - 
     - 1
     - y 75.618
   * - west
     - M6
     - ``rx_data``
     - input
     - 1 to 767, odd
     - 384
     - y 19.890 to 130.770
   * - west
     - M6
     - ``rst_n``
     - input
     - 
     - 1
     - y 75.186
   * - west
     - M6
     - ``rx_valid``
     - input
     - 
     - 1
     - y 75.474
   * - south
     - M5
     - ``scan_en``
     - input
     - 
     - 1
     - x 13.356
   * - south
     - M5
     - ``scan_mode``
     - input
     - 
     - 1
     - x 14.124
   * - south
     - M5
     - ``scan_in``
     - input
     - 0 to 8, all
     - 9
     - x 14.892 to 21.036
   * - south
     - M5
     - ``scan_out``
     - output
     - 0 to 8, all
     - 9
     - x 21.804 to 27.948
   * - south
     - M5
     - ``reg_clk``
     - input
     - 
     - 1
     - x 28.716
   * - south
     - M5
     - ``reg_rst_n``
     - input
     - 
     - 1
     - x 29.484
   * - south
     - M5
     - ``reg_req``
     - input
     - 
     - 1
     - x 30.252
   * - south
     - M5
     - ``reg_write``
     - input
     - 
     - 1
     - x 31.020
   * - south
     - M5
     - ``reg_addr``
     - input
     - 0 to 7, all
     - 8
     - x 31.788 to 37.164
   * - south
     - M5
     - ``reg_wdata``
     - input
     - 0 to 31, all
     - 32
     - x 37.932 to 61.740
   * - south
     - M5
     - ``reg_ack``
     - output
     - 
     - 1
     - x 62.508
   * - south
     - M5
     - ``reg_rdata``
     - output
     - 0 to 31, all
     - 32
     - x 63.276 to 87.084
   * - notch, vertical edge
     - M4
     - ``soft_data``
     - output
     - 0 to 190, even
     - 96
     - y 159.447 to 292.917
   * - notch, vertical edge
     - M4
     - ``soft_start``
     - output
     - 
     - 1
     - y 300.240
   * - notch, vertical edge
     - M6
     - ``soft_data``
     - output
     - 1 to 191, odd
     - 96
     - y 159.063 to 292.533
   * - notch, vertical edge
     - M6
     - ``soft_valid``
     - output
     - 
     - 1
     - y 299.856
   * - notch, horizontal edge
     - M5
     - ``soft_data``
     - output
     - 192 to 511
     - 320
     - x 312.378 to 591.582
   * - over the L
     - M9
     - ``VSS``
     - ground
     - 
     - 75
     - x 3.080 to 595.080
   * - over the L
     - M9
     - ``VDD``
     - power
     - 
     - 75
     - x 7.080 to 599.080

.. End of the pin table

Supply
------

The supply pins are the block's M9 straps, 75 for ``VDD`` and 75 for ``VSS``
(run L).
Each strap is 1.6 um wide, ``VDD`` straps are centred at x = 7.08 + 8k um and
``VSS`` straps at x = 3.08 + 8k um, and each runs from the south edge to the
top of the L at its x (to y = 300.25 um in the west half and to 149.66 um
under the notch). Below
M9 the top has a dense M8 mesh, sparse M7 and M6 straps over the tiles, and
the tiles' own M5 straps and M1 and M2 rails.

You connect your supply to the M9 straps from above, through V9. The abstract
leaves Pad open over both arms for these vias. The static drop analysis of
the block assumes that the supply reaches M9 at points on a 40 um pitch for
each rail, with the rails offset by half a pitch: ``VDD`` at x = 7.08 + 40i um
and y = 20 + 40j um, 84 points, and ``VSS`` at x = 27.08 + 40i um and
y = 40 + 40j um, 73 points, over the L only. ``scripts/power_sources.py``
writes these points into the top's sign-off configuration. If your bumps or
straps feed M9 more sparsely, the drop inside the block grows.

The 3% of static drop allowed per rail is shared between the levels, since
their drops add: 2.0% for the top's grid and 1.0% inside a tile. Your own grid
must therefore deliver the supply at the M9 points without drop of its own
beyond what the chip's budget keeps outside the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Top grid, from the M9 points
     - 2.0%
     - ``VSS`` 1.85% (13.0 mV), ``VDD`` 1.51% (10.6 mV), worst over the
       top's own logic in the west slots (3.9, 63.2 um and 30.1, 74.3 um);
       run N, with the top's M5 straps at twice the pitch, read 2.47% and
       2.23%
     - run T sign-off (run Q alike)
   * - Tile, from the M5 points under the top's M6 straps
     - 1.0%
     - 0.43% (3.03 mV)
     - run E

Clocks
------

``clk`` (1.0 GHz) enters on the west edge at mid-height of the lower arm, and
``reg_clk`` (100 MHz) on the south edge. The two are asynchronous. The block
crosses between them only through the register port's handshake, so you time
no path between them and need no phase relation. In scan shift both run at
100 MHz from the tester.

Every port budget counts from the mean arrival of its clock at the block's
registers, so you balance your clock tree to that arrival. The block was
closed with a BUFx4 driving each clock pin from an ideal edge, and a slower
edge at the pin adds to the insertion delay. The Liberty models hold the
whole insertion delay inside their arcs, without the driver, so an input of a
model needs its data some hundreds of picoseconds after the clock edge at the
pin (see Views).

The figures of run T are given below: the models' clock tree paths and the
slew at the pins from its hand-off check, which reads SS and FF only, and the
mean arrivals from its sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Run T, SS / TT / FF
   * - ``clk`` arrival at every register, tiles included, earliest to latest
       (clock tree path of the models, no driver)
     - models
     - 626.8 to 718.2 / not read / 394.7 to 461.0 ps
   * - ``clk`` mean arrival at the top's registers, BUFx4 driver (the
       budgets' reference)
     - sign-off
     - 669.8 / 515.0 / 425.5 ps
   * - ``reg_clk`` mean arrival at the registers, BUFx4 driver
     - sign-off
     - 135.3 / 100.0 / 79.9 ps
   * - Slew at the ``clk`` pin, BUFx4 driver
     - hand-off check
     - 14.0 ps at SS, 7.2 ps at FF
   * - Slew at the ``reg_clk`` pin, BUFx4 driver
     - hand-off check
     - 25.6 ps at SS, 13.7 ps at FF

Inside the block the top's tree drives each tile's clock pin, and each tile
has its own tree of about 212 to 248 ps at SS behind one entry buffer (run
E, with its extracted wires). The top's trunk gives every tile clock pin the same nine BUFx12 stages
(the specification, Clock trees), and the closing stages balance it again on
the extracted wires. In run O the routed trunk reached the six tiles of the
upper-left quarter about 60 ps before the other ten, and run Q's did the
same; run Q's port and clock ECO put three delay stages in front of that
quarter and swapped eleven trunk buffers to SLVT, which took the spread of
the groups' mean register arrivals (upper-left, upper-middle and lower
tiles, and the top's registers) from 82.7 to 10.4 ps late at SS and from
58.6 to 25.6 ps early at FF, as the closing stage estimated them before
routing. On run T flat timing finds the port registers within 20.6 ps of the
mean of all 29,680 registers at SS, and the sign-off's port skew check,
which sees the top's registers only, reads 23.5 ps at SS, 17.0 ps at TT and
15.8 ps at FF.

Port timing
-----------

The block was closed with the budgets below in its functional mode, from the
mean clock arrival at its registers, with 5% OCV derates on cells and nets,
30 ps of setup and 8 ps of hold uncertainty. Every input was driven by a
BUFx4_ASAP7_75t_L. Minimum input and output delays are 0, so an input may
change as soon as the mean clock arrival, and an output holds its value until
that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Load
   * - ``rx_data``, ``rx_valid``, ``rx_start``
     - ``clk``
     - 400 / 0 ps
     -
     -
   * - ``soft_data``, ``soft_valid``, ``soft_start``
     - ``clk``
     -
     - 350 / 0 ps
     - 5 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 4 / 0 ns
     -
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 4 / 0 ns
     - 10 fF
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - ``clk``
     - 400 / 0 ps
     -
     -
   * - ``scan_out[7:0]``
     - ``clk``
     -
     - 350 / 0 ps
     - 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 400 / 0 ps
     - 350 / 0 ps
     - 10 fF
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - at most 1 ns from the pin to the synchronizers, no hold check
     -
     -

In scan shift every input has 4 ns each way and every output 10 fF. In
functional timing ``scan_mode`` and ``scan_en`` are held at 0.

Run W (release 1.1) meets these budgets in both modes at SS, TT and FF on
the tile views: worst setup +13.5 ps (functional, SS), worst hold +3.0 ps
(FF), worst output setup +104.2 ps (``soft_data``, SS), worst output hold
+55.5 ps (``reg_rdata``, FF), and the port registers within 23.5 ps of the
mean arrival (sign-off of run W). Flat timing of both netlists gives setup
+13.5 ps at SS and hold +3.0 ps at FF. Release 1.0 (run T) had output setup
+124.9 ps and output hold +46.5 ps: the pin buffers and repeaters take about
20 ps of the outputs' setup margin.

Reset
-----

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, asynchronous at the pins, and synchronized into both clock domains
inside the block. Each must be held low for at least 20 ns, two ``reg_clk``
periods, and the clocks must run while it is low. The block may power up with
any register contents, so you assert both resets after power-up.

After ``rst_n`` rises ahead of a ``clk`` edge E, registers that load up to
edge E+1 are still reset, and the first beat taken is the one sampled at edge
E+2. After ``reg_rst_n`` (or ``rst_n``), a register request is taken from the
third ``reg_clk`` edge at which the reset is released. A release close to an
edge can add one cycle. What each reset clears, and what happens to an access
that a reset cuts, is given in the interface specification (Reset and the
register port).

With ``scan_mode`` at 1 the synchronizers are bypassed, and each reset acts
directly from its pin in both domains.

Scan
----

Every register is a scan flip-flop except the eight flip-flops of the four
reset synchronizers. The scan flip-flop of the kit has only an inverted
output, so each flop inverts the bit it passes on.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in[k]``
     - Length
     - Polarity
   * - k = 0, 2, 4, 6
     - ``clk``
     - ``u_tile_2k``, ``u_tile_2k+1``, top flops
     - 3,709
     - inverted
   * - k = 1, 3, 5, 7
     - ``clk``
     - ``u_tile_2k``, ``u_tile_2k+1``, top flops
     - 3,710
     - true
   * - 8
     - ``reg_clk``
     - the register port's flops
     - 120
     - true

Each tile contributes one chain of 1,533 flops (run D), and each ``clk``
chain holds 643 or 644 of the top's own flops (runs L and T, traced in the
final netlist and shifted in simulation: 29,676 flops on ``clk`` and 120 on
``reg_clk`` in run T). To shift, you set ``scan_mode`` and ``scan_en`` to 1,
hold both resets released, and clock ``clk`` and ``reg_clk`` at 100 MHz
(shift timing was closed at that rate). The ``clk`` chains and chain 8 may be
shifted together or apart. For capture, ``scan_en`` goes to 0 with
``scan_mode`` still at 1. Capture itself has not been simulated.

``make scan-shift`` traces every chain in the netlists and shifts a pattern
through it. Each ``scan_out`` passes an AND gate with ``scan_mode``, so it is 0
whenever ``scan_mode`` is 0.

Views
-----

``make handoff`` builds the views from the routed databases of both levels
into ``build/handoff`` and then reads them back (``make handoff-check``). The
results folders default to the project's own, and ``TOP_RESULTS``,
``TILE_RESULTS`` and ``HANDOFF_TILE_VIEWS`` name others; the top's results
default to the 1.1 database (``build/eco_drive``). On run W, with 6 threads
(``HANDOFF_THREADS=6``) and beside the sign-off, the build took 26 min 40 s,
most of it in the three model sessions, and the check 8 min 21 s (run T:
33 min 29 s and 9 min 12 s).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How to read it
   * - ``mothwort_eq.gds``
     - the top with its 16 tile instances, standard cells included
     - with the kit's layer map, top cell ``mothwort_eq``
   * - ``mothwort_eq.lef``
     - abstract: bounding box, every pin with its layer and shape, and
       obstructions over the whole box on M1 to M9 and the base layers
     - after the kit's technology LEF
   * - ``mothwort_eq_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, the late clock to output
     - as a cell library, with the kit's libraries of the same corner
   * - ``mothwort_eq_slow_early.lib``, ``_typical_early.lib``,
       ``_fast_early.lib``
     - early twins of the models: the same but for the output tables, which
       hold the early clock to output
     - as the minimum library of the same corner (``read_liberty -min`` in
       OpenSTA, a minimum or early library in other tools)
   * - ``mothwort_eq.v``, ``eq_tile.v``
     - final netlists of both levels, scan inserted, without supply pins
     - together, since the top instantiates ``eq_tile`` 16 times
   * - ``mothwort_eq.spef``, ``eq_tile.spef``
     - parasitics of each level, the tile's for one instance
     - the tile's under each instance (``read_spef -path u_tile_k``)
   * - ``mothwort_eq.MODE.CORNER.sdc``, ``eq_tile.MODE.CORNER.sdc``
     - the constraints of ``func`` and ``shift`` at SS, TT and FF, resolved
       for the built clock trees
     - with the netlists and parasitics of the same corner, in ps and fF

The kit's extraction rules hold one RC corner, so each SPEF serves SS, TT and
FF alike. The constraints come one file for each corner because their port
delays count from the clock's arrival at a reference register, the one
nearest the mean arrival at that corner, which each file names in its header.
A single file chosen over all three corners moved the bound on the reset
paths by 8.1 ps at SS against the project's constraints (run L), while the
per-corner files give the same worst slack as those constraints in every
path group at SS and FF.

Each timing model is written alone in its own session, from both netlists
flat with their parasitics and from the functional constraints without port
drivers. Its arcs therefore hold no derate, no uncertainty and no driver, and
you apply your own OCV, uncertainty and drivers on top. The models are built
from the flat netlists because the tile's own views leave out the slew of the
top's clock at the tile pins. A model built on them came out 40 to 141 ps
early on the soft outputs (run L, SS).

The output tables of each model are drawn again from flat timing
(``scripts/handoff_outputs.tcl``). OpenSTA's ``write_timing_model`` takes
each output's arrival with no load outside the block and draws the load
table from the output buffer's own table, with the net's capacitance as the
pin's; your tools add that capacitance to your load, which counts your load
at the buffer, ahead of the wire. The ``soft_data`` buffers drive up to
160 um of wire to the notch, and such a model was up to 12.5 ps early at FF
on 5 fF (run Q, before the tables were drawn again). For each load on the
model's axis (1.44 to 92.16 fF, or 5.76 to 368.64 fF behind the larger
buffers) the script sets that load on every output,
reads the output nets' parasitics again (OpenSTA keeps a net's reduced
parasitics from its first delay calculation, so a later load alone would not
reach the wire), and takes the late and the early arrival and the
transition at each pin. The output pins therefore carry a capacitance of 0,
and the load axis of their tables is the load outside the block. The paths
are timed bare, as ``write_timing_model`` times them: without the
constraints' derates, and only from register launches. A Liberty arc holds
one delay, so the early arrivals go into a twin of each model, which differs
from it only in the output tables.

Measured against flat timing in the hand-off check of run T, every output
of the models and their twins agrees within 0.4 ps, late and early, and
every input within 0.01 ps. Read each twin as the minimum library of its
corner. A model read alone gives its late clock to output for the early one
too, which puts the earliest ``soft_data`` change up to 30.5 ps (SS) and
17.6 ps (FF) later than it comes (run T's first read-back, before the twins),
and your hold checks at the receiving registers would pass by that much
too easily.

Since release 1.1 every output is driven by a buffer in the row nearest to
its pin (BUFx2 to BUFx6f, sized for 70 ps with 10 fF at SS), with BUFx4
repeaters on the longer wires from the logic to it. The worst output pin
transitions in 75.9 ps at SS with 10 fF (``soft_data[158]``), 61.4 ps at TT
and 56.8 ps at FF, and in 54.5 ps at SS with the budget's 5 fF (run W's
output drive check). In release 1.0 the ``soft_data`` buffers stood beside
the tiles, up to 160 um of wire from the pins: 312.4 ps at SS with 5 fF
(``soft_data[484]``) and 367.8 ps with 10 fF, eleven pins over the 320 ps
that the kit's cells take at an input. The transition tables of the models
give each pin's figure at your load.

Port timing of the models, bare path delays from the clock edge at the pin
(run W, release 1.1; the inputs are as in run T, the outputs later by the
new buffers and repeaters):

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - FF
   * - ``rx_data``
     - setup needed, after the ``clk`` edge
     - -508.6 to -446.1 ps
     - -338.8 to -311.7 ps
   * - ``rx_data``
     - hold needed, after the ``clk`` edge
     - 491.2 to 549.3 ps
     - 339.2 to 360.5 ps
   * - ``soft_data``
     - clock to output, late, 5 fF
     - 841.2 to 1,135.7 ps (run T: 809.1 to 1,115.7 ps)
     - 518.8 to 739.7 ps (run T: 500.4 to 729.1 ps)
   * - ``soft_data``
     - clock to output, early (twin), 5 fF
     - 817.4 to 1,111.0 ps (run T: 785.6 to 1,091.7 ps)
     - 505.5 to 725.1 ps (run T: 487.3 to 714.8 ps)
   * - ``reg_wdata``
     - setup / hold needed, after the ``reg_clk`` edge
     - -45.3 to -23.2 / 46.5 to 71.5 ps
     - -34.2 to -21.5 / 32.4 to 51.5 ps
   * - ``reg_rdata``
     - clock to output, late, 10 fF
     - 257.5 to 284.1 ps (run T: 237.5 to 265.9 ps)
     - 143.8 to 155.4 ps (run T: 133.9 to 145.6 ps)
   * - ``reg_rdata``
     - clock to output, early (twin), 10 fF
     - 246.6 to 273.5 ps (run T: 227.2 to 255.9 ps)
     - 138.6 to 150.4 ps (run T: 129.0 to 140.9 ps)

The figures are the ranges over each port group in the hand-off check's
model timing (``build/handoff_check/model_SS.tsv`` and ``model_FF.tsv``).

A negative setup figure means that the data may arrive after the clock edge
at the pin, because the block's registers see that edge later.

The check reads every view back in sessions of its own and compares it with
the layout and with flat timing. It holds the abstract's size, outline,
obstructions and every pin (layer, shape, direction and use) against the
database, and against the GDS, whose pin shapes and labels it reads on the
kit's pin and label layers. It holds the GDS's 16 tile placements, its tile
cells against the tile's own GDS, its standard cells against the kit's, and
its other cells against the top's own GDS. It times every port of each model
at SS and FF against both netlists flat, under the same bare constraints,
within 3 ps, the early clock to output from the twin, and the insertion delay of each model against the flat arrivals.
It times both levels in both modes at SS and FF with the resolved constraints
and with the project's own, and compares the worst slack of every path group.
``build/handoff_check/summary.txt`` holds the result. On run T every
comparison passes. On runs L, O, P and Q, whose models had the output
tables of ``write_timing_model``, it failed on ``soft_data`` (run Q: up to
12.5 ps at FF). Since the output tables are now drawn from flat timing at
the axis loads, their comparison at 5 and 10 fF, between axis points, checks
the drawing, the interpolation and the Liberty text rather than an
independent model. The hand-off check records in ``runs/`` show the check
failing on a damaged abstract, a damaged input arc (run L), a damaged
output table of a model and a damaged one of an early twin (run T).

Power
-----

Power is measured at TT (0.70 V, 25 C) on the final netlists of both levels,
with parasitics extracted from both databases and the activity of three runs
of the top-level testbench. The stimulus of each run is generated by the
reference model from fixed seeds (``python3 model/gen_cases.py``) into
``tests/cases/``, and ``make power`` (``scripts/power_workloads.sh``) runs all
three and writes ``build/power/summary.txt``. The activity window starts at
the clock edge of the bench's cycle 0, after 23.5 ns of reset, and ends 0.1 ns
into the cycle after the last.

A packet slot is 512 beats: four preamble beats (the first with
``rx_start``), 40 idle beats for training, 460 payload beats of random 16-QAM
through a random channel, and 8 idle beats of guard. Idle beats carry noise
on ``rx_data`` (Gaussian, 4 codes rms per component) with ``rx_valid`` low.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Stimulus
     - Total (mW)
     - Ratio to full load
   * - ``workload`` (full load)
     - 4,146
     - 20 idle cycles, eight slots from cycle 20, each a packet with a new
       channel (8 packets), 30 idle cycles
     - 212.35
     -
   * - ``partial``
     - 4,146
     - as full load, with packets in slots 0 and 4 only (2 packets, one
       slot in four), and four register reads from cycle 2,680, 90 cycles
       apart
     - 59.66
     - 28.10% (limit 40%)
   * - ``idle``
     - 2,000
     - no packet, noise with ``rx_valid`` low, stray valid beats at cycles
       300 to 302, 700 and 1,000, an ``rx_start`` without ``rx_valid`` at 900,
       and six register reads
     - 9.24
     - 4.35% (limit 15%)

The figures are those of run T with run E's tiles (``make power``; run Q
gave the same to 0.01 mW, run P 212.18 mW, 28.09% and 4.34%). The tiles
draw 181.00 mW of the full load, the clock network 31.97 mW. Every driver of
both levels has its parasitics, and 99.86% of the pins take their activity
from the simulation (the rest, 2,246 pins of the clock network, from the
clock). The sign-off's own power figure is 207.9 mW (run T). Fill, tap cells
and the grid draw nothing in these figures, and the zero-delay simulation
counts no glitches. The workload power record
in ``runs/`` gives the method and what it leaves out.

Open items
----------

Run W (release 1.1) passes sign-off in its own configuration, with the
tile's sign-off beside it; the sign-off's list of open items is empty.
What you should still know:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Early clock to output
     - held in the early twins of the models; a model read alone gives the
       earliest ``soft_data`` change up to 30.5 ps (SS) and 17.6 ps (FF)
       late (run T; the twins of run W read back within 0.3 ps)
     - read each twin as the minimum library of its corner
   * - Output transition
     - closed in release 1.1: 75.9 ps at worst at SS with 10 fF, 54.5 ps
       with 5 fF (run W); in release 1.0, 312.4 ps at SS with 5 fF
       (``soft_data[484]``) and eleven pins over 320 ps with 10 fF
     - the models' transition tables give each pin's figure at your load
   * - Output setup margin
     - the pin buffers and repeaters of 1.1 take about 20 ps of output
       setup: +104.2 ps at SS (run W) against +124.9 ps in 1.0
     - time the ``soft_data`` paths from the 1.1 models
   * - Clock arrival at the tiles
     - release 1.1 changed no clock cell or wire, but its new wires run on
       the track next to nine trunk nets, which the trunk's nondefault rule
       keeps free elsewhere, and couple into them: in flat timing at SS the
       port registers of
       ``u_tile_12``, ``u_tile_13`` and ``u_tile_15`` see the clock 11.9,
       11.8 and 10.3 ps later than in 1.0, the tiles' registers 3.4 ps later
       on average (run W against run U); every sign-off and flat timing
       check passes with it
     - time the block flat from its netlists and SPEF where you need the
       tiles' own clock arrivals
   * - DRC coverage
     - the sign-off's deck ran on 379 of the die's 1,891 windows, drawn by
       its sampling, and found none of the judged rules broken; a deck run
       on the whole die has not been made
     - run your own DRC on the merged GDS at chip level
   * - Parasitics
     - one RC corner: the kit's extraction rules hold one, so each SPEF
       serves SS, TT and FF
     - read the same SPEF at every corner
   * - Scan capture
     - shift is simulated through every chain; capture is not
     - your test flow simulates capture
   * - Rebuild
     - run W is the ECO on run U, which rebuilt the 1.0 release commit;
       ``make signoff`` at the 1.1 commit, which would repeat run U and then
       the ECO, has not been run end to end, and its run time is not
       measured
     - rebuild with ``make -k -j 4 signoff JOBS=4`` if you need the
       databases from the committed files alone
