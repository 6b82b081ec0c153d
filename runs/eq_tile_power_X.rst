Tile power ECO (run X)
======================

Run X is release 1.2's ECO on a copy of the released tile
(``make -f flow/eq_tile.mk eco-power``, ``eco/power_tile.tcl``). Its
attempts 1 to 5 used the files of commit b30e88b with the routing procedure
(``eco/route_changed.tcl``) of each attempt as the table below gives it, and
attempt 6 the files of commit ccd14d1. The power breakdown of release 1.1 (the run record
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

Open
----

No attempt has yet written the 1.2 tile, so the tile's views, the 1.2 top,
the sign-offs of release 1.2 and its own checks have not been run. The
figures of this record come from the logs under
``build/eco_power_tile/logs`` and ``objects/.../route_changed`` of each
attempt, and from the power estimate made with ``scripts/power/power.tcl``
on edited netlists, which is not the release's ``make power``.
