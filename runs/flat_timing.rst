Flat timing and design figures
==============================

The top and its 16 tiles are timed as one flat design by
``scripts/flat_timing.sh``. Each level is extracted from its own database with
the platform's RCX rules, and OpenSTA links the top's netlist with the tile's
netlist, so that every tile instance is timed as its real cells. The tile's
SPEF is read once for each instance with ``read_spef -path``. The top's
functional constraints are read with the clock tree built, and every path
group is reported, setup at SS and hold at SS and FF, each corner in a session
of its own. The same script times the tile alone at SS and FF and compares the
hold of every path inside a tile, endpoint by endpoint.
``scripts/design_figures.sh`` counts SLVT cells and utilization in the final
databases and measures the clock at the registers on port paths.

Running the scripts
-------------------

Run them from the repository's root, one after the other, since each uses 4
threads::

    scripts/flat_timing.sh
    scripts/design_figures.sh

Both read the final files of both levels by default. You can name other files
through these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_ODB``, ``FLAT_TOP_NETLIST``
     - the top's ``6_final.odb`` and ``6_final.v``
   * - ``FLAT_TILE_ODB``, ``FLAT_TILE_NETLIST``
     - the tile's ``6_final.odb`` and ``6_final.v``
   * - ``FLAT_TOP_SPEF``, ``FLAT_TILE_SPEF``
     - extracted into ``build/flat`` when missing or older than the database
   * - ``FLAT_SDC``, ``FLAT_TILE_SDC``
     - ``constraints/mothwort_eq.func.sdc``, ``constraints/eq_tile.func.sdc``
   * - ``FLAT_SESSIONS``
     - ``tile:SS:internal tile:FF:internal flat:SS:setup,hold,internal,skew flat:FF:hold,internal``
   * - ``FLAT_UNANNOTATED_LIMIT``
     - 10 drivers without parasitics, or with part of them
   * - ``FLAT_SKEW_LIMIT``, ``FIGURES_SKEW_LIMIT``
     - 50 ps
   * - ``FIGURES_TOP_ODB``, ``FIGURES_TILE_ODB``
     - the final databases of both levels
   * - ``FIGURES_SLVT_LIMIT``
     - 32%
   * - ``FIGURES_TILE_PLAN``, ``FIGURES_TOP_PLAN``
     - 58% for the tile, none for the top

Results go to ``build/flat/summary.txt`` and ``build/figures/summary.txt``,
the ten worst paths of each group to ``build/flat/setup_SS.rpt``,
``hold_SS.rpt`` and ``hold_FF.rpt``. Either script exits non-zero on a
negative slack, a missed limit, a missing input, a cell that no library
holds, more unannotated drivers than the limit, or a session that stops or
runs past its time limit. A driver without a load (the tree builder's dummy
loads) is not counted as unannotated.

Definitions
-----------

A register's clock arrival is midway between its early and late arrival at
SS. Port registers are those that capture an ``rx_`` or ``reg_`` input or
launch a ``soft_`` or ``reg_`` output, found from the timing paths of those
ports. ``reg_clk`` and ``reg_rst_n`` are left out, since the reset's paths are
bounded with ``-ignore_clock_latency``. Each is compared with the mean arrival
of every register of its clock, the tiles' registers included. That is the
same mean from which the top's SDC counts its port budgets in the flat
session. At the top's own sign-off the tiles are read as timing views, so
there the mean covers the top's registers alone.

The SLVT share counts every placed cell of the top and 16 times every placed
cell of the tile. Fill and decap (CORE_SPACER) and taps (CORE_WELLTAP) are
left out, SLVT ones included. Tile utilization is cells with taps over the
core area. The top's utilization is its own cells with taps over the area of
its rows, since the rows leave out the tiles and the notch. The
specification gives no utilization for the top.

First runs
----------

The top was not yet routed when the scripts were written. They were run on
the routed tile and on a copy of the top's database after its first clock
tree (``4_cts.odb``), with placement parasitics from
``estimate_parasitics -placement`` and a netlist written from that copy. The
figures below therefore show that the scripts work. They are no sign-off
figures, and the top's hold had not been repaired.

.. list-table::
   :header-rows: 1

   * - Check
     - Group
     - WNS (ps)
     - TNS (ps)
     - Violating
   * - setup SS
     - clk
     - +6.1
     - 0
     - 0
   * - setup SS
     - reg_clk
     - +5809.5
     - 0
     - 0
   * - setup SS
     - path delay
     - +26.4
     - 0
     - 0
   * - hold SS
     - clk
     - -177.9
     - -20,594.8
     - 782
   * - hold SS
     - reg_clk
     - +17.9
     - 0
     - 0
   * - hold FF
     - clk
     - -187.6
     - -173,740.6
     - 2932
   * - hold FF
     - reg_clk
     - +1.9
     - 0
     - 0

Hold of paths inside a tile, matched over 2,945 endpoints in each of the 16
instances:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile alone (ps)
     - Flat (ps)
     - Largest loss flat (ps)
     - Endpoints losing over 6 ps
   * - SS
     - +21.2
     - +3.0
     - 18.3
     - 2,930
   * - FF
     - +4.2
     - -12.9
     - 17.2
     - 1,922

The worst flat endpoints are scan inputs in ``u_tile_15``. The loss comes
from the top's clock net into the tile. Its last buffer (``max_length30328``,
BUFx16f) drives the tile's ``clk`` pin over a wire of 136 ps at FF in this
copy, and inside the tile that net feeds two branches (``clkbuf_0_clk`` and
the delay chain ``delaybuf_5_clk``). The wire is therefore not common to launch
and capture, so its 5% derates count on both sides, while in the tile alone
the same two loads hang on a short net from the BUFx8 driver of the SDC. A
buffer at each tile's ``clk`` pin in the top, or a single input buffer in the
tile, would move the common point past that wire. Note that the tile alone
already has only 4.2 ps at FF (``reset_n_q`` scan input), below the 6 ps
that the tile keeps for flat timing.

Clock at the port registers, at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean of all registers (ps)
     - Port registers in the top (ps)
     - Port registers in tiles (ps)
     - Worst deviation (ps)
   * - clk
     - 806.0
     - 648.2 to 675.0
     - 701.6 to 851.5
     - -157.8
   * - reg_clk
     - 146.3
     - 142.6 to 146.8
     - none
     - -3.7

The top's own 5,152 ``clk`` registers average 753.6 ps and the tiles' 24,528
registers 817.0 ps, so the ``rx_`` port registers sit well before the mean
that the budgets count from.

Design figures on the same files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - SLVT share
     - 1.10% (4,956 of 449,871 cells)
     - at most 32%
   * - Tile utilization
     - 59.2% (3,202.5 um2 in 5,412.1 um2 of core)
     - 58% at the start
   * - Top utilization of its rows
     - 25.7% (8,188.5 um2 in 31,823.5 um2)
     - no plan figure

A full run took 5.2 minutes on 4 threads: 9 s for each tile session and
2.4 to 2.5 minutes for each flat session, most of it in reading the 17 SPEF
files and in the first timing update, which the SDC's mean clock arrival
starts. The largest session took 6.1 GB.

Run L, the routed top
---------------------

On the final netlists and databases of the top (run L) and the tile (run D),
each extracted by the script, the whole run took 6.8 minutes on 4 threads.
Excerpts are in ``flat_timing_L.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Group
     - WNS (ps)
     - TNS (ps)
     - Violating
     - Worst endpoint
   * - setup SS
     - clk
     - -307.2
     - -19,869.8
     - 433
     - ``u_tile_14/coef_q[268]``
   * - setup SS
     - reg_clk
     - +5819.4
     - 0
     - 0
     -
   * - setup SS
     - path delay
     - +143.5
     - 0
     - 0
     -
   * - hold SS
     - clk
     - -20.7
     - -107.2
     - 11
     - ``u_distributor.a_data[624]`` (SI)
   * - hold SS
     - reg_clk
     - +20.7
     - 0
     - 0
     -
   * - hold FF
     - clk
     - -57.3
     - -23,829.7
     - 1,263
     - ``u_tile_9/coef_q[91]``
   * - hold FF
     - reg_clk
     - +3.5
     - 0
     - 0
     -

The worst setup paths carry the coefficient broadcast from ``u_lms`` to the
far tiles. On the routed wires the repeaters that placement put on those nets
drive 51 to 61 fF each, the slews at the next inputs reach 340 to 520 ps at
SS (the flow's final report holds slew to 320 ps), and each wire adds 110 to
160 ps. Repair after
global routing was left out of this run (``SKIP_INCREMENTAL_REPAIR``), so
nothing sized those repeaters for the routed wires. The worst hold paths at FF
run the other way round, from ``u_lms.coef_data`` into a tile's
``coef_q`` over the same nets, early at FF.

Hold inside the tiles:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile alone (ps)
     - Flat (ps)
     - Largest loss flat (ps)
     - Endpoints losing over 6 ps
   * - SS
     - +21.2
     - -1.9
     - 23.2
     - 1,983
   * - FF
     - +4.2
     - -17.1
     - 21.4
     - 1,607

Clock at the port registers, at SS, against the mean of all 29,680
``clk`` registers (705.8 ps): the top's 770 port registers lie between 647.0
and 707.8 ps (down to -58.8 ps), and the tiles' 514 port registers between
618.0 and 823.0 ps (up to +117.3 ps, at ``u_tile_9/soft_data[14]``). The
top's own 5,152 registers average 695.2 ps and the tiles' 24,528 registers
708.0 ps. Port skew fails its 50 ps limit in the flat view. ``reg_clk``
passes (-2.1 ps worst).

The design figures on the same files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - SLVT share
     - 1.10% (4,956 of 450,430 cells)
     - at most 32%
   * - Tile utilization
     - 59.2% (3,202.5 um2 in 5,412.1 um2 of core)
     - 58% at the start
   * - Top utilization of its rows
     - 25.9% (8,229.2 um2 in 31,823.5 um2)
     - no plan figure

Tile run E drives each tile's tree from one buffer at its clock pin. On the
same top, hold inside the tiles then reads +32.1 ps at SS and +9.9 ps at FF
flat, against +32.5 and +10.6 ps for the tile alone, 0.7 ps lost at most
(``flat_timing_E.txt``, ``eq_tile_clock_entry.rst``).

Run O, the routed top
---------------------

On run O's final databases (the top after its setup ECO, tile run E), the
whole run took 7.4 minutes on 4 threads (``flat_timing_O.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run N
     - Run O
   * - Setup at SS, ``clk``
     - -87.0 ps (32 endpoints)
     - -57.9 ps (13 endpoints, broadcast to ``u_tile_15``)
   * - Hold at SS, ``clk``
     - +1.7 ps
     - -6.8 ps (scan link into ``u_tile_8``)
   * - Hold at FF, ``clk``
     - -9.9 ps (7 endpoints)
     - -23.8 ps (160 endpoints, worst the scan link into ``u_tile_8``)
   * - Hold inside the tiles, FF, flat against alone
     - -2.4 ps against +4.2 ps
     - +10.3 ps against +10.6 ps
   * - Port skew at SS
     - -44.5 ps
     - -55.9 ps at ``u_tile_0``'s soft output registers
   * - SLVT share
     - 1.31%
     - 1.29%

The tile's clock entry buffer holds inside the tiles as it did on run L's
top. The paths between the top and the tiles are worse than in run N: after
routing, the tiles of the upper-left quarter are clocked about 60 ps before
the others (``mothwort_eq_route_O.rst``), so ``u_tile_0``'s soft output
registers are the earliest port registers and the scan links into the late
tiles lose hold. The broadcast into ``u_tile_15`` still reads about 70 ps
worse flat than on the views, where sign-off's setup passes by 11.3 ps.

Run P, the closing ECO stages
-----------------------------

On run P's final databases (run O through the port and clock ECO, the setup
ECO with 70 ps into tile pins and the hold ECO; tile run E), 7.0 minutes on 4
threads (``flat_timing_P.txt``). SLVT share, utilization and port skew from
``scripts/design_figures.sh`` are in the same record.

.. list-table::
   :header-rows: 1

   * - Check
     - Run O
     - Run P
   * - Setup at SS, ``clk``
     - -57.9 ps (13 endpoints, broadcast to ``u_tile_15``)
     - +10.4 ps (``u_tile_15/coef_q[133]``)
   * - Hold at SS, ``clk``
     - -6.8 ps (scan link into ``u_tile_8``)
     - +12.1 ps
   * - Hold at FF, ``clk``
     - -23.8 ps (160 endpoints, worst the scan link into ``u_tile_8``)
     - -6.2 ps (1 endpoint, the scan link from ``scan_in[4]`` into
       ``u_tile_8``)
   * - Hold inside the tiles, FF, flat against alone
     - +10.3 ps against +10.6 ps
     - +10.3 ps against +10.6 ps
   * - Port skew at SS
     - -55.9 ps at ``u_tile_0``'s soft output registers
     - -18.2 ps at ``u_tile_14``'s soft output registers

The trunk balance put the tiles and the top's registers within 23 ps of each
other at SS and 18.5 ps at FF, which takes the port skew and most hold
misses; the setup ECO's 70 ps margin into tile pins swapped 628 cells of the
broadcast to SLVT, which takes the setup miss. The remaining hold miss is a
functional-mode check of a scan input: ``scan_in[4]`` enters ``u_tile_8``
with a minimum input delay of 0 from the reference register, and the first
flop of the tile's chain sits on a late clock-gate branch of the tile's tree.
The tile's view reads +23 ps at the pin, against -6.2 ps flat.

Not checked
-----------

The shift mode and the typical corner are not timed flat. Each level is
extracted alone, so coupling between the top's wires over a tile and the
tile's own wires is missing, and every instance reads the same tile SPEF,
mirrored or not. Port skew is measured at SS only.
