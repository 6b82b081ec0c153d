Integration notes
=================

These notes are for the team that places Mothwort-EQ in the receiver chip.
The behaviour at the ports is in the interface specification, and the plan
in the specification.

Outline and pins
----------------

The block is an L: a 602.64 by 301.32 um box less its upper-right quarter,
which the FEC decoder occupies. The block puts no cell, wire, strap or pin in
that quarter. You connect:

- ``clk``, ``rst_n`` and ``rx_*`` on the west edge, ``clk`` at mid-height of
  the lower arm, with samples 0 to 15 above it and 16 to 31 below;
- ``soft_*`` on the notch's two inner edges: positions 0 to 5 and the two
  flags on the vertical edge, positions 6 to 15 on the horizontal edge;
- ``reg_*`` and ``scan_*`` on the south edge, under the top's own logic.

Signal pins use M4 to M7. Supplies are the M9 mesh, which you feed at your
bumps; the IR analysis assumes points on a 40 um pitch for each rail.

Timing budgets
--------------

``rx_*`` must arrive within 400 ps of the clock at the block's registers, and
``soft_*`` leave with 650 ps of the cycle used inside, so the decoder has
350 ps. The register port has 4 ns each way on ``reg_clk``. Budgets count
from the mean clock arrival at the registers, which the block's sign-off
reports (``clock_latency_ns``); balance your clock to it.

``reg_clk`` is asynchronous to ``clk``. Both resets are asynchronous at the
pins and must be held for at least 20 ns.

Test
----

In ``shift`` both clocks run at 100 MHz from the tester with ``scan_en`` and
``scan_mode`` at 1. There are nine chains: ``scan_in[7:0]`` to
``scan_out[7:0]`` on ``clk``, each through two tiles, and bit 8 on
``reg_clk``. In ``scan_mode`` the resets act directly from their pins. The
chains invert, because the scan flip-flops have only an inverted output.
``scan_out`` is 0 while ``scan_mode`` is 0.

Hand-off views
--------------

``make`` targets build the tile's abstract and its Liberty views for each
corner. The top's GDS, netlist, SPEF and SDC follow when the top is routed;
they are not built yet.
