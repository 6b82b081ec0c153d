Routing check in parts and clock keep-out
=========================================

The ECO's routing procedure (``eco/route_changed.tcl``) checks the new wires
with the router's checker in a session of its own. In release 1.1 (run W) it
checked one box over the changed nets, nearly the whole die, and peaked at
31.1 GB; a repeat was stopped by the kernel at 31.3 GB. The check now cuts
the area of the changed nets' guides and new wires, with 2 um around them,
into squares of ``ROUTE_CHANGED_CHECK_PART`` um (20 by default), grows each
by 2 um and widens it to whole squares of the checker, and counts a marker
found in two parts once. A part that ends inside one of the checker's
squares reads other markers than the whole square: with the first version,
which did not widen the parts, five markers on ``_03586_`` came and went as a
box's upper edge moved from 7.4 to 7.5 um.

.. list-table:: Check of run W's 1,259 changed nets on its final database, 8 threads
   :header-rows: 1

   * - Part side (um)
     - Parts
     - Peak (GB)
     - Time (s)
     - Markers on one new net
     - Markers between a new net and another
   * - whole box (run W's own log)
     - 1
     - 31.1
     - about 120
     - 30
     - 0
   * - 20
     - 118
     - 2.5
     - 285
     - 30
     - 0
   * - 25
     - 102
     - 2.6
     - 240
     - 30
     - 0
   * - 50
     - 43
     - 3.5
     - 119
     - 30
     - 0
   * - 100
     - 17
     - 5.5
     - 70
     - 30
     - 0

At every size the parts found each whole-box marker that touches them and
nothing that the whole-box report lacks. On the dense tile (546 changed
nets, 4 threads) the peak grows faster with the part: 3.6 GB at 10 um,
5.6 GB at 20 um, 8.1 GB at 25 um and 13.9 GB at 50 um, with the same two
markers between nets and eight on single nets at every size. The default
of 20 um serves both levels.

The checker now also keeps only the markers that it finds with squares of
17, 21.3 and 13.1 um alike, as sign-off's routing check does. On the 1.0
tile, over one 24 um box, the three sizes read two, none and four markers,
none common to all three, where the flow's 3.99 um squares read markers by
their edges (the run record of run W traces its 30 such markers).

Clock keep-out
--------------

Clock nets are those with signal type CLOCK, which on both levels are exactly
the timer's clock network (214 nets in the tile, 854 at the top). In the
routing session each held clock wire on ``ROUTE_CHANGED_CLOCK_LAYERS`` (M2
to M7) carries an obstruction grown across the track direction by
``ROUTE_CHANGED_CLOCK_GAP`` pitches (1 by default, 0 to turn it off), opened
over the pins of the nets being routed. Clock nets never become movable.
After the copy-back, a new or laid net that runs on the track next to a
clock wire for more than ``ROUTE_CHANGED_CLOCK_RUN`` um (0.5 by default) in
all stops the procedure with a list.

.. list-table:: 200 XNOR2x2 cells by clock wires in the tile swapped to XNOR2xp5, their 548 nets routed
   :header-rows: 1

   * -
     - Keep-out on
     - Keep-out off
   * - Outcome
     - passed, 2 rounds, 0 markers, 1,011 s
     - clock check failed: 39 pairs over 0.5 um, up to 3.66 um
       (``_01710_`` beside ``clk_pin``)
   * - Longest run beside a clock wire
     - 0.27 um
     - 3.66 um
   * - Largest change of a clock net's capacitance
     - -0.34 fF
     - +1.23 fF (``clknet_0_clk_regs``)
   * - All clock nets (533.43 fF before)
     - 530.73 fF
     - 536.46 fF

At the top, the 12 nets of run W that run beside the trunk were routed
again with the keep-out: the check, which failed before on 15 pairs (up to
42.6 um beside ``clk_trunk_lower_right_1_1_net36272``), passed, and the two
last trunk nets went from 14.09 and 13.66 fF back to 9.28 and 8.84 fF
(release 1.0: 9.06 and 8.81 fF).

These tests ran on copies of the databases, outside the repository. The
keep-out's routing session needed 8.5 GB on the tile test and up to 26 GB in
the tile's power ECO (run X). The test procedure opened the keep-out over the
pins' own layer and the one above, where run X's procedure opens it over two
layers above.
