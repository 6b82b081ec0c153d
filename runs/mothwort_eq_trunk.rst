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

Run N
-----

Run N placed the RTL with the tile chains wired in the top (commit e4b7636)
and built the trunk (two matching stages, a gap of 12.4 ps). Before hold
repair, 1,536 HB4 cells went ahead of the 768 sample registers (two each),
which took the worst hold from -97.5 to -54.1 ps, and the repair then added
1,484 BUFx2 where run M had added 6,921. Global routing had no overflow.
Figures are in ``mothwort_eq_trunk_N.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run N
   * - ``rx_`` registers from the mean at the tree, SS / TT / FF
     - +9.1 / -7.2 / -7.2 ps
     - +24.8 / +18.8 / +16.0 ps
   * - Tile clock pins, spread at SS, at the tree
     - 8.2 ps
     - 8.2 ps (471.3 to 479.5 ps)
   * - Hold after repair at the tree, SS / TT / FF
     - +16.2 / +9.0 / +4.9 ps
     - +16.1 / +8.0 / +4.8 ps
   * - Cells added for hold at the tree
     - 6,921 BUFx2
     - 1,536 HB4 and 1,484 BUFx2
   * - Global routing overflow
     - 29 (GRT-0116)
     - 0

The stock repair after global routing ended its setup repair at -33.5 ps
(the path from ``scan_in[7]`` to ``u_tile_14``, see below), but the stage's
own report read -311.9 ps on ``coef_data[96]`` to ``u_tile_14`` and 49 pins
over the slew limit. The setup repair had sized the last repeater of that bit
up to BUFx16f, which then drove eight tiles of the lower arm through 133 fF
with 2.2 ns of slew. ``flow/scripts/top_grt_repair.tcl`` now runs a second
pass in the global routing step (slew, setup on the endpoints that miss,
slew again, hold). Run on run N's saved database, after which detailed
routing was started again, it gave +2.4 ps of setup and +5.0 ps of hold with
42 pins still 5 to 45 ps over the slew limit, all INVx2 and BUFx2 driving
window nets to two tiles of the upper arm through about 200 um. Swapping
those drivers to their SLVT twins left none, so the swap is made in the
second pass and on the routed database before the final report.

The path from ``scan_in[7]`` to ``u_tile_14`` only exists because the tile's
timing view keeps its ``scan_in`` arc whatever ``scan_en`` holds. No flop
takes its scan input while ``scan_en`` is 0, which the benches now show by
toggling ``scan_in`` every cycle with every output still equal to the model,
so functional setup is no longer timed from the scan inputs.

At global routing the tile clock pins spread over 38 ps at SS (496.0 to
534.0 ps), against 8.2 ps on placement estimates, since the router lays the
trunk's segments on layers of different resistance (the design review, C3).
