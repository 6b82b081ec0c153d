Integration notes
=================

Mothwort-EQ comes to the chip as one hard block, ``mothwort_eq``, which holds
its 16 equalizer tiles (``eq_tile``) as instances of one tile layout. You
place it beside the FEC decoder, connect its pins, feed its M9 supply straps,
and time it from its Liberty models or flat from its netlists. The behaviour
at the ports is given in the interface specification, and the plan of the
block in the specification.

Every figure below names the run that made it. Run P is the last routed top
(run O's layout through the closing ECO stages, SIGNOFF PASS) and run E the
routed tile inside it (rebuilt byte for byte from a clean checkout, SIGNOFF
PASS). The design's own checks that still miss on run P are listed under
Open items. Sections that still quote runs L, N or D say so; their
views were read back on those runs.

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
so do not edit it by hand. After the views are rebuilt, you write it again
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
     - ``VSS`` 1.95% (13.6 mV), ``VDD`` 1.53% (10.7 mV), worst over the
       top's own logic in the west slots (4.8, 62.6 um and 20.4, 75.3 um);
       run N, with the top's M5 straps at twice the pitch, read 2.47% and
       2.23%
     - run P (run O alike)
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

The figures of runs L and N are given below. Run N's come from its hand-off
check, which read them at SS and FF only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Run L, SS / TT / FF
     - Run N, SS / FF
   * - ``clk`` arrival at every register, tiles included, earliest to latest
       (clock tree path of the models, no driver)
     - models
     - 581.8 to 839.5 / 452.5 to 688.9 / 373.3 to 602.2 ps
     - 591.0 to 728.3 / 382.6 to 472.1 ps
   * - ``clk`` mean arrival at the top's registers, BUFx4 driver (the
       budgets' reference)
     - sign-off
     - 695.1 / 537.1 / 448.1 ps
     - 650.7 / 413.1 ps
   * - ``reg_clk`` arrival at every register, earliest to latest
     - models
     - 115.5 to 126.3 / 86.3 to 94.3 / 69.9 to 76.3 ps
     - not read
   * - ``reg_clk`` mean arrival at the registers, BUFx4 driver
     - sign-off
     - 135.5 / 100.1 / 80.0 ps
     - 139.8 / 83.0 ps
   * - Slew at the ``clk`` pin, BUFx4 driver
     - hand-off check
     - 39.5 ps at SS, 21.1 ps at FF
     - 14.1 ps at SS, 7.2 ps at FF
   * - Slew at the ``reg_clk`` pin, BUFx4 driver
     - hand-off check
     - 25.4 ps at SS, 13.6 ps at FF
     - 33.3 ps at SS, 17.7 ps at FF

Inside the block the top's tree drives each tile's clock pin, and each tile
has its own tree of about 212 to 248 ps at SS behind one entry buffer (run
E, with its extracted wires). The top's trunk gives every tile clock pin the same nine BUFx12 stages
(the specification, Clock trees), and the closing stages balance it again on
the extracted wires. In run O the routed trunk reached the six tiles of the
upper-left quarter about 60 ps before the other ten; in run P, after three
delay stages in front of that quarter and eight SLVT trunk buffers, the mean
register arrivals of the 16 tiles and of the top's registers lie within
23.0 ps of each other at SS and 18.5 ps at FF. Flat timing finds the port
registers within 18.2 ps of the mean at SS (run O: 55.9 ps); the sign-off's
port skew check, which sees the top's registers only, reads 24.6 ps at SS,
18.7 ps at TT and 16.2 ps at FF, and the mean arrival at the top's
registers (the budgets' reference, BUFx4 driver) is 663.4, 514.4 and
428.5 ps at SS, TT and FF for ``clk`` and 133.4, 98.7 and 79.0 ps for
``reg_clk`` (run P).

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

Run P meets these budgets in both modes at SS, TT and FF on the tile views:
worst setup +11.4 ps (functional, SS), worst hold +0.9 ps (FF), output hold
on ``soft_data`` +30.9 ps (FF), and the port registers within 24.6 ps of the
mean arrival (sign-off of run P).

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
chain holds 643 or 644 of the top's own flops (run L, traced in the final
netlist and shifted in simulation). To shift, you set ``scan_mode`` and ``scan_en`` to 1,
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
``TILE_RESULTS`` and ``HANDOFF_TILE_VIEWS`` name others. With 3 threads the
build of run L took 11.5 minutes and the check 9.5 minutes.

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
     - timing models at SS, TT and FF
     - as a cell library, with the kit's libraries of the same corner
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

Two limits of the models remain, both measured against flat timing in the
hand-off check of run L:

- A model gives one clock-to-output delay for each output, the late one. It
  overstates the earliest output change by up to 29.2 ps at SS and 16.8 ps at
  FF (``soft_data``), so you time hold at your receiving registers with that
  margin or from the netlists.
- Its load tables hold the output buffer's delay, not the wire from the
  buffer to the pin. At the 5 fF of the budget ``soft_data`` leaves up to
  10.2 ps (SS) and 10.9 ps (FF) later flat than the model says, since the
  soft output buffers of run L drive long wires to the notch. Every other
  output agrees within 1.6 ps and every input within 0.01 ps.

Port timing of the models, bare path delays from the clock edge at the pin
(run L):

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - FF
   * - ``rx_data``
     - setup needed, after the ``clk`` edge
     - -528.9 to -306.2 ps
     - -342.4 to -202.8 ps
   * - ``rx_data``
     - hold needed, after the ``clk`` edge
     - 360.5 to 570.6 ps
     - 226.6 to 370.8 ps
   * - ``soft_data``
     - clock to output, late, 5 fF
     - 763.2 to 1,162.6 ps
     - 482.6 to 796.5 ps
   * - ``reg_wdata``
     - setup / hold needed, after the ``reg_clk`` edge
     - -43.7 to -36.8 / 64.6 to 71.3 ps
     - -32.0 to -27.8 / 47.5 to 51.5 ps
   * - ``reg_rdata``
     - clock to output, late, 10 fF
     - 238.9 to 265.6 ps
     - 132.0 to 145.2 ps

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
within 3 ps, and the insertion delay of each model against the flat arrivals.
It times both levels in both modes at SS and FF with the resolved constraints
and with the project's own, and compares the worst slack of every path group.
``build/handoff_check/summary.txt`` holds the result. On runs L, O and P
the check fails on ``soft_data`` alone, for the wire given above (run P: up
to 12.5 ps at FF), and the hand-off
check record in ``runs/`` shows it failing on a damaged abstract and a
damaged model.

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
     - 212.18
     -
   * - ``partial``
     - 4,146
     - as full load, with packets in slots 0 and 4 only (2 packets, one
       slot in four), and four register reads from cycle 2,680, 90 cycles
       apart
     - 59.60
     - 28.09% (limit 40%)
   * - ``idle``
     - 2,000
     - no packet, noise with ``rx_valid`` low, stray valid beats at cycles
       300 to 302, 700 and 1,000, an ``rx_start`` without ``rx_valid`` at 900,
       and six register reads
     - 9.22
     - 4.34% (limit 15%)

The figures are those of run P with run E's tiles (run O gave 211.45 mW,
28.07% and 4.31%). The tiles draw 181.00 mW of the full load. Every driver of
both levels has its parasitics (run O's count of 4,881 partly annotated
drivers came from reading the tiles' parasitics before the top's). The
sign-off's own power figure is 207.7 mW. Fill, tap cells and the grid draw nothing in these figures,
and the zero-delay simulation counts no glitches. The workload power record
in ``runs/`` gives the method and what it leaves out.

Open items
----------

Run P passes sign-off at both levels. The design's own checks below still
miss; each stands in the sign-off's list of open items as a row of the
project's own.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run P)
     - What it means for you
   * - Flat timing
     - hold -6.2 ps at FF on one endpoint, the scan link from ``scan_in[4]``
       into ``u_tile_8``, where the tile's view reads +23 ps; every other
       flat figure passes (setup +10.4 ps, hold +12.1 ps at SS, port skew
       -18.2 ps, hold inside the tiles +10.3 ps at FF)
     - in the functional mode ``scan_en`` is low and the scan input is not
       taken; in scan shift the inputs have 4 ns of budget. Hold
       ``scan_in[4]`` stable for 6.2 ps past the mean clock arrival at FF if
       your own timing checks that path
   * - Timing models
     - the late clock to output of ``soft_data`` is up to 12.5 ps earlier in the model than in flat timing at FF (10.2 ps at SS), run P's read-back
     - add that much to the model's ``soft_data`` arcs
