Hand-off views of run W (release 1.1) and their read-back
=========================================================

``make handoff HANDOFF_THREADS=6`` with the files of commit 606f449 on run
W's database (the 1.1 default, ``HANDOFF_TOP_RESULTS`` = the ECO's results)
and run U's tile and tile views, beside the 1.1 sign-off: the views were
built in 26 min 40 s and read back in 8 min 21 s (35 min 1 s in all). Each
model session drew the output tables of 547 outputs again from flat timing
at the 9 loads of the new buffers' axes. The read-back passes all 92 of its
comparisons, 0 fail; its lines for the outputs and the clock:

::

    pass  LEF size 602.64 x 301.32 um, class BLOCK, die 602.64 x 301.32 um
    pass  LEF obstructs the notch on the 20 layers of the die's obstructions other than cuts
    pass  LEF obstructs both arms on M1 to M9
    pass  LEF leaves Pad open over both arms, for the chip's supply vias to M9
    pass  pins: 1385 in the LEF, 1385 in the database
    pass  pins: direction, use, layer and shape alike in the LEF and the database (483 shapes on M4, 417 shapes on M5, 483 shapes on M6, 150 shapes on M9)
    pass  pins: every shape inside the L
    pass  GDS top cell 602.64 x 301.32 um, LEF 602.64 x 301.32 um
    pass  GDS outline: 1 polygon on DIEAREA with 6 corners, as the database's die
    pass  GDS pin shapes: 1533 as in the LEF
    pass  GDS labels: every one of the 1385 pins named on its layer inside its shape
    pass  GDS tiles: 16 eq_tile instances, at the database's 16 places
    pass  GDS cells: eq_tile and the 107 cells below it as in the tile's own GDS
    pass  GDS cells: 62 standard cells of the top as in the kit's GDS
    pass  GDS cells: the other 18 cells (VIA_VIA23_1_3_36_36, VIA_VIA34_1_2_58_52, VIA_VIA45_1_2_58_58 and 15 more) as in the top's own GDS
    pass  timing SS: 5476 port checks flat, 5476 in the model
    pass  timing SS late  reg_ack    reg_clk    1 ports, model - flat   +0.01 to   +0.03 ps, worst at reg_ack rise (flat 279.98 ps), within 3 ps
    pass  timing SS late  reg_rdata  reg_clk   32 ports, model - flat   -0.04 to   +0.29 ps, worst at reg_rdata[9] fall (flat 271.82 ps), within 3 ps
    pass  timing SS late  soft_data  clk      512 ports, model - flat   -0.14 to   +0.08 ps, worst at soft_data[32] fall (flat 937.18 ps), within 3 ps
    pass  timing SS late  soft_start clk        1 ports, model - flat   -0.04 to   -0.04 ps, worst at soft_start fall (flat 874.41 ps), within 3 ps
    pass  timing SS late  soft_valid clk        1 ports, model - flat   -0.04 to   -0.03 ps, worst at soft_valid fall (flat 886.40 ps), within 3 ps
    pass  timing SS early reg_ack    reg_clk    1 ports, model - flat   +0.01 to   +0.03 ps, worst at reg_ack rise (flat 268.80 ps), within 3 ps
    pass  timing SS early reg_rdata  reg_clk   32 ports, model - flat   -0.04 to   +0.30 ps, worst at reg_rdata[9] fall (flat 261.08 ps), within 3 ps
    pass  timing SS early soft_data  clk      512 ports, model - flat   -0.14 to   +0.08 ps, worst at soft_data[32] fall (flat 911.78 ps), within 3 ps
    pass  timing SS early soft_start clk        1 ports, model - flat   -0.05 to   -0.04 ps, worst at soft_start fall (flat 855.54 ps), within 3 ps
    pass  timing SS early soft_valid clk        1 ports, model - flat   -0.05 to   -0.03 ps, worst at soft_valid fall (flat 865.93 ps), within 3 ps
    pass  timing SS clk: model clock tree path 626.77 to 726.35 ps, flat arrival at the registers 626.77 to 726.35 ps, within 3 ps
    pass  timing FF: 5476 port checks flat, 5476 in the model
    pass  timing FF late  reg_ack    reg_clk    1 ports, model - flat   -0.01 to   +0.00 ps, worst at reg_ack fall (flat 155.59 ps), within 3 ps
    pass  timing FF late  reg_rdata  reg_clk   32 ports, model - flat   -0.05 to   +0.29 ps, worst at reg_rdata[9] fall (flat 150.66 ps), within 3 ps
    pass  timing FF late  soft_data  clk      512 ports, model - flat   -0.06 to   +0.05 ps, worst at soft_data[113] fall (flat 617.07 ps), within 3 ps
    pass  timing FF late  soft_start clk        1 ports, model - flat   -0.01 to   +0.00 ps, worst at soft_start fall (flat 530.82 ps), within 3 ps
    pass  timing FF late  soft_valid clk        1 ports, model - flat   -0.01 to   +0.00 ps, worst at soft_valid fall (flat 536.55 ps), within 3 ps
    pass  timing FF early reg_ack    reg_clk    1 ports, model - flat   +0.00 to   +0.01 ps, worst at reg_ack rise (flat 150.10 ps), within 3 ps
    pass  timing FF early reg_rdata  reg_clk   32 ports, model - flat   -0.05 to   +0.29 ps, worst at reg_rdata[9] fall (flat 145.52 ps), within 3 ps
    pass  timing FF early soft_data  clk      512 ports, model - flat   -0.06 to   +0.06 ps, worst at soft_data[115] fall (flat 632.46 ps), within 3 ps
    pass  timing FF early soft_start clk        1 ports, model - flat   -0.01 to   +0.00 ps, worst at soft_start fall (flat 520.20 ps), within 3 ps
    pass  timing FF early soft_valid clk        1 ports, model - flat   -0.01 to   +0.00 ps, worst at soft_valid rise (flat 524.42 ps), within 3 ps
    pass  timing FF clk: model clock tree path 394.71 to 461.03 ps, flat arrival at the registers 394.71 to 461.03 ps, within 3 ps
    Hand-off check PASS

Against run T (release 1.0), the inputs' figures are unchanged and the
outputs come later by the pin buffers and repeaters: ``soft_data`` late
clock to output 841.2 to 1,135.7 ps at SS with 5 fF (run T 809.1 to
1,115.7 ps), ``reg_rdata`` 257.5 to 284.1 ps with 10 fF (run T 237.5 to
265.9 ps); the integration notes (Views) give the table. The abstract, pins,
GDS cells and labels read back as in run T, since the ECO moved no pin.
