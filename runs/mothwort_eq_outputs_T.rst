Output slew ECO on run Q (run T)
================================

Cause
-----

The functional constraints give every output port its load (5 fF on the
soft outputs, 10 fF on the others) but no slew limit, so neither the flow's
repair nor sign-off holds the transition at the pins, while the cells that
the chip puts behind them take at most 320 ps (the kit's
``default_max_transition``). The ``soft_data`` outputs leave the block
through BUFx2 drivers that sit beside the tiles, up to 160 um of M2 and M3
from the notch (the median is 47.5 um; 10% are over 117 um). On run Q's
final database, read at SS with the top's netlist, the tiles' slow views and
run Q's SPEF, with 5 fF set on the soft outputs before the parasitics were
read:

::

    soft_data[484]  331.1 ps   (driver output1341, BUFx2)
    soft_data[156]  330.7 ps
    soft_data[58]   330.4 ps
    soft_data[485]  320.2 ps
    4 outputs over 320 ps, 46 over 200 ps, of 556

Swapping the drivers of the 46 outputs over 200 ps to their SLVT twins in
the same session brought the worst to 312.4 ps. The wire's own resistance
carries most of the transition, so the swap leaves little margin; buffers at
the pins would, but need routing.

The stage
---------

``flow/scripts/top_eco_outputs.tcl`` (``make -f flow/mothwort_eq.mk
eco-outputs``, the last of the closing stages in ``eco-all``) swaps to its
SLVT twin the driver of each output whose transition at SS exceeds
``TOP_ECO_OUTPUT_SLEW`` (280 ps) with the constraints' loads, and keeps a
swap only if the transition falls and output hold at FF keeps
``TOP_ECO_OUTPUT_HOLD_MARGIN`` (20 ps). A twin has the same footprint and
pins, so no wire moves; the final report and the GDS are made again.

Run T is this stage run on a copy of run Q's results folder with the files
of commit d9e573c (4 threads, 5 min 22 s with the final report, then the
GDS):

::

    Before the ECO
    worst slack max 13.5
    worst slack min 3.0
    Output ECO: soft_data[144] 297.2 -> 265.5 ps, output964 to SLVT, hold 141.3 ps at FF
    Output ECO: soft_data[156] 330.7 -> 303.0 ps, output977 to SLVT, hold 165.4 ps at FF
    Output ECO: soft_data[288] 281.4 -> 264.2 ps, output1123 to SLVT, hold 182.6 ps at FF
    Output ECO: soft_data[484] 331.1 -> 312.4 ps, output1341 to SLVT, hold 156.3 ps at FF
    Output ECO: soft_data[485] 320.2 -> 301.4 ps, output1342 to SLVT, hold 149.6 ps at FF
    Output ECO: soft_data[486] 310.0 -> 291.7 ps, output1343 to SLVT, hold 151.9 ps at FF
    Output ECO: soft_data[488] 308.6 -> 289.9 ps, output1345 to SLVT, hold 145.7 ps at FF
    Output ECO: soft_data[489] 312.4 -> 294.2 ps, output1346 to SLVT, hold 146.8 ps at FF
    Output ECO: soft_data[490] 293.5 -> 275.5 ps, output1348 to SLVT, hold 142.2 ps at FF
    Output ECO: soft_data[492] 297.4 -> 279.5 ps, output1350 to SLVT, hold 144.0 ps at FF
    Output ECO: soft_data[56] 314.6 -> 288.4 ps, output1378 to SLVT, hold 151.5 ps at FF
    Output ECO: soft_data[57] 288.7 -> 265.3 ps, output1379 to SLVT, hold 145.6 ps at FF
    Output ECO: soft_data[58] 330.4 -> 302.6 ps, output1380 to SLVT, hold 154.0 ps at FF
    After the ECO: 13 output drivers to SLVT, 0 kept; worst output transition at SS 331.1 -> 312.4 ps (limit 280 ps)
    worst slack max 13.5
    worst slack min 3.0

"limit" in the last line is the stage's threshold for a swap, not a bound
that the result meets: the worst pin keeps 312.4 ps, 7.6 ps under the kit's
320 ps.

A first attempt of the stage took the hold slack in seconds where OpenROAD
gives it in ps (it printed 1.4e14 ps); the swaps were the same, since every
hold slack was over 140 ps, and the stage was run again from run Q's copy
with the fixed script.

Because the stage comes after every other closing stage and moves no wire,
``make signoff`` at this commit repeats run Q through the hold ECO and then
applies these 13 swaps, provided that the setup ECO's slew swap (added after
commit 40f5a42) finds nothing, as run Q's final database suggests. That
rebuild has not been run.
