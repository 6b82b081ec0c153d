Tile run E: hold inside the tiles in flat timing
================================================

Flat timing of run L read -17.1 ps of hold at FF inside ``u_tile_9`` and
-5.0 ps inside ``u_tile_15``, where the tile alone (run D) keeps +4.2 ps on
the same check. The tile alone had also kept less than the 6 ps that the
specification asks for at sign-off.

Cause
-----

The worst check is the same in both views: the scan input of ``reset_n_q``,
launched from ``coef_q[248]`` through ``hold4887``. Both views time it in
functional mode with ``scan_en`` held low, both apply the 5% derates, and the
data path takes 45.30 ps alone and 45.29 ps flat. The tile's SPEF is read for
each instance, and the clock net into the tile is joined across the pin: the
top's wire of ``net30327`` (25.9 fF) and the tile's own ``clk`` net (8.1 fF)
give the 37.3 fF that ``max_length30328`` drives, with no driver left
unannotated.

The difference lies in the clock paths. In run D the tile's ``clk`` pin feeds
two loads, the root of the clock-gate tree (``clkbuf_0_clk``) and the delay
chain of the free registers (``delaybuf_5_clk``). The launch clock takes the
first, the capture clock the second. The last pin that both share is
therefore the tile's port when the tile is timed alone, and the top's last
clock buffer in flat timing. Everything after that pin is derated in
opposite directions. Alone, that is a few ps of wire from the SDC's BUFx8
driver, with 13 ps of slew. Flat, it is the top's wire to the tile and the
slew it brings (``sta``, FF, ``u_tile_15``):

.. code-block:: text

   tile alone, launch and capture
     2   10.2946   13.0624    8.1291    8.1291 ^ clk (in)
                   22.7401    0.0000    8.1291 ^ clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)
     2    4.3581    7.9873   16.8564   24.9854 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     2   10.8648   13.2402    4.2995    4.2995 ^ clk (in)
     1    2.2438    6.6412   16.0539   20.3533 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
                              0.0000  156.1527   clock reconvergence pessimism
                                        4.2351   slack (MET)

   flat, launch and capture
     3   37.3401    8.0330   11.7167  271.0483 ^ max_length30328/Y (BUFx16f_ASAP7_75t_SL)
                  166.8534   50.3836  321.4319 ^ u_tile_15/clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)
     2    4.3581   13.9129   28.1925  349.6244 ^ u_tile_15/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     3   38.1955    8.1316   13.0804  305.4712 ^ max_length30328/Y (BUFx16f_ASAP7_75t_SL)
                  158.7280   52.7601  358.2313 ^ u_tile_15/delaybuf_5_clk/A (BUFx12_ASAP7_75t_L)
     1    2.2438   12.8010   30.2099  388.4412 ^ u_tile_15/delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
                            -34.4228  491.3552   clock reconvergence pessimism
                                       -5.0397   slack (VIOLATED)

Of the 9.3 ps lost in ``u_tile_15``, 6.2 ps come from the derates on the
50 ps of wire from ``max_length30328`` to the two roots, 2.8 ps from the two first buffers, slowed by 160 ps of slew, and
0.2 ps from the slew they pass on. ``u_tile_9`` hangs on ``wire30327`` with
66 fF, 142 to 155 ps of wire and 470 ps of slew at FF, and loses 21.3 ps.
``u_tile_12``, whose pin is driven alone by a delay buffer beside it, reads
+4.4 ps, as alone. The loss therefore follows the top's tree at each tile, and
no margin fixed in the tile covers it.

The tile alone kept only +4.2 ps because the flow repaired hold to 9 ps at
global routing, where this path read +10.2 ps, and the extracted layout then
moved the clock-gate branch of its launch flop 5 ps earlier than the delay
chain of its capture flop.

Fix
---

``flow/scripts/tile_clock_entry.tcl`` puts one buffer (``clkbuf_pin``,
BUFx12f) beside the clock pin, between the pin and both roots of the tree.
It runs at the start of the repair after the tree, so that the tree builder
builds and balances the tree as before. The pin's only load is then that
buffer, the last shared pin of every path inside a tile is the buffer's
output, and the top's wire and slew are common to launch and capture.

The hold margin of the tile's repairs goes from 9 to 13 ps, so that the 6 ps
of sign-off survive the 6 ps that routing took from the worst scan shift
path.

Routing is kept between y = 0.256 and 64.085 um, the band that run D's
abstract closes (``TILE_WIRING_BOX``, with obstructions outside it during
routing, ``flow/scripts/tile_wiring_box.tcl``). The view step closes every
obstruction of the abstract over that band, after checking that the routed
tile lies inside it, so that the abstract no longer follows the outermost
wire. The flow also sets ``REPAIR_PDN_VIA_LAYER = M3``. See the attempts
below.

Earlier attempts
----------------

The buffer was first put in before the tree. With a BUFx12 the tree builder
skipped the net (``CTS-0105 Net "clk_pin4881" already has clock buffer
clkbuf_pin4882. Skipping...``) and built no tree above the clock gates. With
a BUFx12f it built the tree, but left the six clock gates where placement
had put them, 35 um from their subtrees, where in run D it had moved each
beside its subtree's root. The gate ``_45841_`` then drove 5.0 fF with 65 ps
of slew, the free registers got three more delay buffers, the insertion
delay rose by 64 ps at SS and setup fell to +22.1 ps. Its hold passed
(+7.4 ps at FF, +7.1 ps flat in ``u_tile_9``), but routing ended on one
violation, an M3 spacing between the scan enable tree (``net4872``) and a VSS
via stack under the strap at x = 73.74 um, which a second detailed route
with that net torn up left in place. The router's option to take out the
offending power-grid cuts on M3 is now set for such a case.

With the buffer put in after the tree, a route without the wiring box
passed every timing figure (+7.7 ps hold at SS, +9.0 ps at FF, +16.4 ps
setup), but one wire ran on the M2 track at y = 64.107 um, so that the
abstract's obstruction grew from 64.085 to 64.121 um. The view step with the
box check, run on that tile, stopped as it should:

.. code-block:: text

   Error: tile_views.tcl, 70 obstruction 0 0.256 88.56 64.121 of the abstract lies outside the wiring box

Two routes of that tile on 4 threads were stopped by the kernel's memory
limit in their stubborn-tiles pass, beside the top's routing and sign-off.
It then ran on 2 threads, where that pass took 23 GB as well.

Results
-------

The run started from the placed tile of run D (floorplan, pins and
placement unchanged) and ran the tree, routing and finish on 4 threads.
The tree step inserted 258 hold buffers and global routing 39 more. Detailed
routing ended with no violation after 43 minutes (peak 23.1 GB), and the
abstract equals run D's byte for byte. ``signoff run signoff/eq_tile.toml``
gave ``SIGNOFF PASS eq_tile: 28 passed``, and ``make scan-shift``'s tile
part passed. Flat timing used the top of run L with each level extracted by
the script (excerpt in ``flat_timing_E.txt``). A first flat run had been
given a top SPEF extracted from another top database, and failed on it as it
should (``FAIL  parasitics: 13375 drivers unannotated, 178073 partially``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
   * - Hold, tile alone, SS (func and shift)
     - +9.6 ps
     - +10.1 ps
   * - Hold, tile alone, TT
     - +9.2 ps
     - +9.8 ps
   * - Hold, tile alone, FF (func and shift)
     - +4.2 ps
     - +10.6 ps
   * - Setup, SS
     - +45.4 ps
     - +40.6 ps
   * - Hold inside the tiles, flat, SS
     - -1.9 ps (23.2 ps worse than alone)
     - +32.1 ps (0.5 ps worse than alone)
   * - Hold inside the tiles, flat, FF
     - -17.1 ps (21.4 ps worse than alone)
     - +9.9 ps (0.7 ps worse than alone)
   * - Clock tree path in the views, SS
     - 154.9 to 200.7 ps
     - 169.9 to 216.1 ps
   * - Clock tree path in the views, FF
     - 92.3 to 118.8 ps
     - 101.4 to 128.2 ps
   * - Load of the clock pin's net inside the tile
     - 8.1 fF of wire and two BUFx12 inputs
     - one BUFx12f input and its short wire
   * - Placed cells, cell area
     - 24,071, 3,178.8 um2
     - 24,236, 3,191.0 um2
   * - Power at TT, static drop
     - 11.01 mW, 0.44%
     - 11.05 mW, 0.43%
   * - Clock skew, port skew
     - 30.8 ps, 12.9 ps
     - 29.3 ps, 12.9 ps

In flat timing the last shared pin is now the entry buffer's output
(``u_tile_9``, FF):

.. code-block:: text

     2   57.9392    8.6038   12.4441  274.6002 ^ wire30327/Y (BUFx16f_ASAP7_75t_SL)
                  376.3937  113.1694  387.7695 ^ u_tile_9/clkbuf_pin/A (BUFx12f_ASAP7_75t_L)
     2   10.3061   17.5167   21.5122  409.2817 ^ u_tile_9/clkbuf_pin/Y (BUFx12f_ASAP7_75t_L)
                            -51.7055  563.4499   clock reconvergence pessimism
                                        9.8797   slack (MET)

The 0.7 ps that remain come from the entry buffer's output slew, 17.5 ps
behind 376 ps of input slew against 9.0 ps in the tile alone.

The tile's clock arrives 13 ps later at SS than in run D, the entry buffer's
delay. The top of run L was balanced to run D's views, so in this flat run
its paths into the tiles read differently: hold at FF on the top's own and
crossing paths went from -57.3 to -48.1 ps, setup at SS from -307.2 to
-310.7 ps. The top's tree must be built again on the views of run E.

Not checked
-----------

The top was not rebuilt on the new views, so the tile's new insertion
delay is not yet balanced at the top. The timing views are scalar tables, so
they do not show how the clock pin's slew changes the insertion delay (the
entry buffer of ``u_tile_9``, behind 376 ps of slew at FF, is 12 to 13 ps
slower than alone). Flat timing still covers functional mode only, and the
typical corner not at all. The abstract keeps run D's obstruction only while the
router can close the tile inside the wiring box; a route that cannot stops
the view step with an error. The memory that detailed routing needs (23 GB)
was not reduced. The tile was not rebuilt from synthesis, and its tree and
routing ran on 4 threads where the Makefile pins 6 (``TILE_CORES``).
