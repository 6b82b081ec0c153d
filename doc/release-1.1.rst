Mothwort-EQ 1.1
===============

Version 1.1 changes only the drive of the block's outputs. It is an ECO on
the released 1.0 database (``eco/drive_outputs.tcl``, ``make eco-drive``):
the RTL, constraints and flow scripts of 1.0 stay as they were, so that
``make signoff`` still builds the 1.0 database first, and the ECO then works
on a copy of it in ``build/eco_drive``. The 1.1 database is run W (the run
record "Output drive ECO with repeaters and a routing check (run W)"), made
with the files of commit 606f449 on run U, a rebuild of the 1.0 release
commit c0c1691 whose figures equal run T's (the run record "Release 1.0
rebuilt for the output drive ECO (run U)").

The change and its cause
------------------------

In 1.0 each output leaves the top through the BUFx2 that placement's port
buffering put in, and the placer pulled the ``soft_data`` buffers back
beside the tiles, up to 160 um of M2 and M3 from the notch pins (median
47.5 um). At SS with the budget's 5 fF the worst pin transitioned in
312.4 ps (``soft_data[484]``), 7.6 ps inside the 320 ps that the kit's
cells accept at an input, and with 10 fF eleven pins were over it. The
output slew ECO of 1.0 (13 drivers swapped to SLVT) was what could be done
without moving a cell or a wire.

Version 1.1 puts a buffer by every output pin (556 of them), in the free
row nearest to it, sized from BUFx2 to BUFx6f for at most 70 ps at its pin
with 10 fF at SS on the placement estimate, and 147 BUFx4 repeaters on the
wires from the 1.0 drivers to those buffers, wherever a new cell's input
was over 140 ps on the estimate. Only the nets of the new cells were routed
(1,259 nets), with every other wire held; the router's checker then read
the new wires beside the held ones, and a second round routed four new nets
again. The rows were filled again, and the final report and GDS were made
as the flow makes them. The specification (Output drive) gives the method.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Verdict
   * - ``eq_tile``
     - ``signoff/eq_tile.toml``
     - SIGNOFF PASS, 28 checks with the lock (run U's tile, whose sign-off
       figures equal run E's; the ECO does not change the tile)
   * - ``mothwort_eq``, release 1.1
     - ``signoff/mothwort_eq_drive.toml``: the top's locked limits, modes,
       macro, crossings and supply points, ``[frozen]`` on the 1.0 final
       database
     - SIGNOFF PASS with ``--record``, 30 checks with the lock;
       ``--release`` against that record, with ``signoff/pending`` empty:
       SIGNOFF PASS, 31 checks
   * - ``mothwort_eq``, release 1.0
     - ``signoff/mothwort_eq.toml``
     - SIGNOFF PASS, 30 checks with the lock, on run U's 1.0 database; every
       recorded figure as run T's

The frozen comparison against the 1.0 database keeps logic, pins, pin
order, outline, clock tree and placement: 703 cells added (556 pin buffers
and 147 repeaters), 0 removed, 0 resized, 0 moved, and 1,259 nets routed
again (those of the new cells). The configuration's goals hold: setup slack
at least 10 ps (+13.5 ps), hold slack positive (+3.0 ps), at most 1,800 cells
added and none moved.

The top's figures (run W): setup +13.5 ps at SS and hold +3.0 ps at FF in
both modes at SS, TT and FF, as in 1.0; output setup +104.2 ps (1.0:
+124.9 ps) and output hold +55.5 ps (1.0: +46.5 ps); port skew 23.5 ps;
clock slew 38.3 ps; static drop 1.85% (VSS) and 1.51% (VDD); no pin over
the slew or capacitance limits (worst 314 ps at ``u_tile_5/win_data[49]``
at SS, as in 1.0); DRC on the windows that the deck samples, LVS and routing
clean. Flat timing of both netlists: setup +13.5 ps at SS, hold +3.0 ps at
FF, the tiles' own hold +10.3 ps at FF. The sign-off lines are in the run
record "Sign-off lines of run W".

The router's checker reads 30 markers on single new nets (end-of-line
keep-out, Metal Spacing, end-of-line spacing and Min Width, boxes up to
42 nm, on M2 to M6), of the kinds that it also reads on nets of the 1.0
database; sign-off's routing and DRC checks pass them. No marker names a new
net beside another net.

Output drive
------------

The project's own check (``make output-drive``, ``scripts/output_drive.sh``)
on run W's extracted layout, at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.0 (run U, equal to run T)
     - 1.1 (run W)
   * - Worst output transition, 10 fF, SS / TT / FF
     - at most 100 ps
     - 367.8 / 330.3 / 309.0 ps
     - 75.9 / 61.4 / 56.8 ps
   * - Outputs over 100 ps with 10 fF at SS
     - none
     - 284 of 556
     - 0
   * - Worst output transition, 5 fF, SS
     -
     - 312.4 ps
     - 54.5 ps
   * - Worst pin of the drive stages, 10 fF, SS
     - at most 224 ps (the flow's slew margin)
     - 279.1 ps (``output973/Y``), 23 outputs over
     - 209.2 ps (``pin_repeater_1541540/A``)
   * - Output setup with the budgets, SS / TT / FF
     - positive, 10 ps kept
     - +124.9 / +233.6 / +292.4 ps
     - +104.1 / +218.5 / +281.4 ps
   * - Output hold with the budgets, SS / TT / FF
     - positive, 5 ps kept
     - +94.9 / +64.0 / +46.5 ps
     - +113.4 / +76.5 / +55.5 ps

Before and after
----------------

Output transitions of release 1.0 (run U, ``make output-drive-1.0``) and
1.1 (run W, ``make output-drive``), written by
``scripts/output_drive_table.py``: the ten worst pins at SS with the
budget's 5 fF and with 10 fF, then the distribution at each corner and load
(at 5 fF only the 514 outputs whose budget load is 5 fF).

.. list-table:: Worst 10 output transitions at SS with 5 fF
   :header-rows: 1

   * - Output
     - 1.0 (ps)
     - 1.1 (ps)
     - Change (ps)
   * - ``soft_data[484]``
     - 312.4
     - 36.3
     - -276.1
   * - ``soft_data[156]``
     - 303.0
     - 44.0
     - -259.0
   * - ``soft_data[58]``
     - 302.6
     - 52.3
     - -250.3
   * - ``soft_data[485]``
     - 301.4
     - 36.7
     - -264.7
   * - ``soft_data[489]``
     - 294.2
     - 36.4
     - -257.8
   * - ``soft_data[486]``
     - 291.7
     - 36.1
     - -255.6
   * - ``soft_data[488]``
     - 289.9
     - 36.1
     - -253.8
   * - ``soft_data[56]``
     - 288.4
     - 53.2
     - -235.2
   * - ``soft_data[492]``
     - 279.5
     - 36.4
     - -243.1
   * - ``soft_data[152]``
     - 278.5
     - 32.6
     - -245.9

.. list-table:: Worst 10 output transitions at SS with 10 fF
   :header-rows: 1

   * - Output
     - 1.0 (ps)
     - 1.1 (ps)
     - Change (ps)
   * - ``soft_data[484]``
     - 367.8
     - 65.8
     - -302.0
   * - ``soft_data[485]``
     - 355.9
     - 66.1
     - -289.8
   * - ``soft_data[156]``
     - 351.9
     - 61.8
     - -290.1
   * - ``soft_data[489]``
     - 348.2
     - 66.0
     - -282.2
   * - ``soft_data[58]``
     - 347.8
     - 71.4
     - -276.4
   * - ``soft_data[486]``
     - 345.9
     - 65.8
     - -280.1
   * - ``soft_data[488]``
     - 343.8
     - 66.1
     - -277.7
   * - ``soft_data[56]``
     - 334.3
     - 72.6
     - -261.7
   * - ``soft_data[492]``
     - 332.5
     - 65.9
     - -266.6
   * - ``soft_data[483]``
     - 331.6
     - 66.3
     - -265.3

.. list-table:: Output transitions
   :header-rows: 1

   * - Corner
     - Load (fF)
     - Database
     - Outputs
     - Min (ps)
     - Median (ps)
     - 90th percentile (ps)
     - Max (ps)
     - Over 100 ps
     - Over 200 ps
     - Over 320 ps
   * - SS
     - 5
     - 1.0
     - 514
     - 12.8
     - 78.3
     - 193.8
     - 312.4
     - 197
     - 46
     - 0
   * - SS
     - 5
     - 1.1
     - 514
     - 28.8
     - 36.3
     - 40.7
     - 54.5
     - 0
     - 0
     - 0
   * - SS
     - 10
     - 1.0
     - 556
     - 18.9
     - 101.2
     - 234.1
     - 367.8
     - 284
     - 80
     - 11
   * - SS
     - 10
     - 1.1
     - 556
     - 41.9
     - 65.8
     - 66.5
     - 75.9
     - 0
     - 0
     - 0
   * - TT
     - 5
     - 1.0
     - 514
     - 9.2
     - 57.8
     - 148.5
     - 280.1
     - 113
     - 24
     - 0
   * - TT
     - 5
     - 1.1
     - 514
     - 19.9
     - 24.2
     - 29.6
     - 43.4
     - 0
     - 0
     - 0
   * - TT
     - 10
     - 1.0
     - 556
     - 13.8
     - 75.5
     - 181.6
     - 330.3
     - 200
     - 43
     - 1
   * - TT
     - 10
     - 1.1
     - 556
     - 32.0
     - 43.3
     - 44.7
     - 61.4
     - 0
     - 0
     - 0
   * - FF
     - 5
     - 1.0
     - 514
     - 7.5
     - 47.0
     - 133.4
     - 261.9
     - 89
     - 14
     - 0
   * - FF
     - 5
     - 1.1
     - 514
     - 15.0
     - 17.7
     - 23.9
     - 39.8
     - 0
     - 0
     - 0
   * - FF
     - 10
     - 1.0
     - 556
     - 11.2
     - 60.4
     - 161.6
     - 309.0
     - 139
     - 32
     - 0
   * - FF
     - 10
     - 1.1
     - 556
     - 25.3
     - 31.4
     - 34.9
     - 56.8
     - 0
     - 0
     - 0

Power
-----

At TT on the extracted final netlists of run W, with the three testbench
workloads of the integration notes (Power), ``make power``:

.. list-table::
   :header-rows: 1

   * - Workload
     - Cycles
     - 1.0, run T (mW)
     - 1.1, run W (mW)
     - Ratio to full load, 1.1
   * - Full load (eight packets)
     - 4,146
     - 212.35, of which 181.00 in the tiles
     - 212.72, of which 181.00 in the tiles
     -
   * - Partial load (one slot in four)
     - 4,146
     - 59.66
     - 59.76
     - 28.10% (limit 40%)
   * - Idle (clock running, ``rx_valid`` low)
     - 2,000
     - 9.24
     - 9.25
     - 4.35% (limit 15%)

The 703 new cells add 0.37 mW at full load. Sign-off's own power figure for
the full-load run is 208.3 mW (1.0: 207.9 mW). The SLVT share stays 1.29%
(5,768 of 448,716 cells): every new cell is LVT.

Open items
----------

``signoff/pending`` is empty. What stays open, and what a user of the block
should still know (the integration notes, Open items):

- ``make signoff`` at the 1.1 commit, which builds the 1.0 database, the
  ECO on it and every sign-off and own check, has not been run end to end,
  so its run time with the ECO is not measured. Run W is the ECO on run U,
  a rebuild of the 1.0 release commit whose stage times are in its run
  record; the ECO itself took 37 min 35 s, the 1.1 sign-off 36 min 28 s
  and the hand-off 35 min 1 s, each beside other work.
- The router's checker reads 30 markers on single new nets, which sign-off
  passes (above). Each lies by an edge of the checker's own 3.99 um squares
  and goes away with the larger squares that sign-off's routing check uses,
  as the run record shows.
- Known item: the ECO's new wires delay the clock at some tiles. Its routing
  session reads the held clock trunk without the trunk's nondefault rule
  (twice the least spacing) and laid new wires on the track next to nine
  trunk nets. The added coupling delays the clock at SS by 11.9 ps at
  ``u_tile_12`` and ``u_tile_13`` (through the lower-right quarter and
  column nets ahead of their last trunk net), by 10.3, 8.3, 6.5 and 4.3 ps
  at ``u_tile_15``, ``u_tile_5``, ``u_tile_14`` and ``u_tile_0``, and by
  1.3 ps at ``u_tile_10`` and ``u_tile_11`` through the slew of a shared
  trunk net. No clock cell or wire moved, and every sign-off and flat timing
  check passes with these arrivals: flat setup at SS goes from +11.6 to
  +13.5 ps, flat port skew from -20.6 to -22.1 ps, flat hold stays +10.9 ps
  at SS and +3.0 ps at FF. Sign-off's routing check holds nets with a
  nondefault rule to the technology LEF's spacing only, so it does not
  report the narrowed spacing. The run record "Output drive ECO with
  repeaters and a routing check (run W)" traces each stage and lists the
  wires concerned.
- The ECO's routing check, the router's checker in a session of its own
  over the box of the changed nets (nearly the whole die in run W), needed
  about 31 GB: run W peaked at 31.1 GB. The procedure now checks in parts
  of 20 um, which on run W's database peaks at 2.5 GB and finds the same
  markers (the run record "Routing check in parts and clock keep-out").
- From release 1.0, unchanged: the early twins of the models, to be read as
  minimum libraries; the sign-off's DRC on 379 of the die's 1,891 windows,
  as its deck samples them; one RC corner for all three process corners;
  scan capture not simulated.
- Closed by this release: the output transition of release 1.0 (312.4 ps
  at worst with 5 fF at SS, eleven pins over 320 ps with 10 fF) is now
  54.5 ps with 5 fF and 75.9 ps with 10 fF.
