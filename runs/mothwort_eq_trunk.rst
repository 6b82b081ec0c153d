Mothwort-EQ top, clock trunk
============================

Run L's tree came from the tree builder alone. It put the 16 tile clock pins
and the 43 clock gates on one macro tree, and balanced the top's register tree
against it with a chain of 21 BUFx12 at the register tree's root, which shared
nothing with the other branch. Wire delay is the same at every corner in
ASAP7, while cell delay at FF is a little over half of that at SS, so the two
branches drifted apart at FF. Sign-off of run L read hold -48.1 ps at FF on
1,187 endpoints, port skew of 55.6, 55.9 and 60.5 ps at SS, TT and FF, and
flat port skew of +117.3 ps, and the repair put 3,243 hold buffers on the
770 ``rx_`` inputs, which stopped detailed routing at the west edge.

The tree is now built in two parts (the specification, Clock trees). The tree
builder runs with the tile clock pins disconnected and makes only the top's
own register and clock-gate trees. ``flow/scripts/top_clock_tree.tcl`` then
builds a trunk of BUFx12 from the ``clk`` pin to a point in each quarter, to a
point in each column and to the tile pins, with equal lengths and equal
segment counts on every branch, and adds BUFx12 stages in front of the tiles
until the mean arrival of the top's registers and of the tiles' registers
agree late at SS and early at FF. The stage A registers of ``rx_data`` are
placed by ``flow/scripts/top_port_registers.tcl`` in a strip behind their pins,
in pin order.

Trunk on run L's placement
--------------------------

Built on run L's placed database as a probe, without repair. The tile pins
arrived within 3.3 ps of each other at SS and 2.9 ps at FF. The top's own tree
was 61.3 ps later than the tiles' at SS and 24.1 ps later at FF; two matching
stages left 7.4 ps and 5.2 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Top registers (ps)
     - ``rx_`` registers from the mean (ps)
   * - SS
     - 658.4
     - 638.5 to 684.3
     - +14.3
   * - TT
     - 501.6
     - 485.0 to 518.8
     - +9.6
   * - FF
     - 411.5
     - 396.1 to 423.2
     - -7.1

Run M
-----

Run M placed the RTL of commit 18f25c0 with the sample register strip and
built the trunk (three matching stages, gaps of 1.7 ps at SS and 9.0 ps at FF).
Figures from ``make -f flow/mothwort_eq.mk report-stage`` on ``4_cts`` after
repair, one corner a session, are in ``mothwort_eq_trunk_M.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L (sign-off)
     - Run M (tree, placement parasitics)
   * - ``rx_`` registers from the mean, SS / TT / FF
     - port skew 55.6 / 55.9 / 60.5 ps
     - +9.1 / -7.2 / -7.2 ps
   * - Tile clock pins, spread at SS
     - not measured
     - 8.2 ps (499.8 to 508.0 ps)
   * - Hold after repair, SS / TT / FF
     - -22.6 / -35.8 / -48.1 ps (sign-off)
     - +16.2 / +9.0 / +4.9 ps
   * - Setup after repair, SS
     - -219.1 ps (sign-off)
     - +12.2 ps
   * - Hold buffers
     - 3,243 on ``rx_`` inputs, 2,337 in a 10 x 20 um box
     - 6,921 BUFx2, about 5,800 within 20 um of the west edge

Hold before repair was -90.4 ps, all on ``rx_data`` inputs. Their minimum
input delay counts from the mean arrival, about 680 ps at SS, and 5% OCV on
the input's reference and on the register's clock leaves about 68 ps plus the
hold time, the 8 ps uncertainty and the 5 ps margin. The repair met it with
chains of about seven BUFx2 an input, about 1,000 buffers in every 20 um of
the strip, and global routing then overflowed by 29 (GRT-0116), every
overflow a horizontal one at x 6.3 to 6.8 um beside the strip:

::

  M2             1286153        410446           31.91%             1 /  0 / 12
  M4             1225317        399756           32.62%             1 /  0 /  7
  M6             1518757        253735           16.71%             1 /  0 / 10
  Total          9190009       2129723           23.17%             3 /  0 / 29

The repair after the tree now puts HB4xp67 delay cells (50 ps each at SS)
ahead of each sample register before hold repair, as many as its hold slack
asks, so that an input needs two cells in place of seven buffers.
