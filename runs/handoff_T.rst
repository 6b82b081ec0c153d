Hand-off views of runs Q and T and their read-back
==================================================

Run Q, with the models as write_timing_model draws them
-------------------------------------------------------

``make handoff`` in the fresh clone of run Q (files of commit b0228c3, which
build the views as commit 40f5a42 did; 3 threads) built every view and
failed its read-back on three items:

::

    FAIL  timing SS late  reg_ack    reg_clk    1 ports, model - flat   -3.13 to   -2.50 ps, worst at reg_ack rise (flat 261.41 ps), within 3 ps
    FAIL  timing SS late  soft_data  clk      512 ports, model - flat  -10.64 to   -0.32 ps, worst at soft_data[366] fall (flat 875.28 ps), within 3 ps
    FAIL  timing FF late  soft_data  clk      512 ports, model - flat  -12.48 to   -0.32 ps, worst at soft_data[148] fall (flat 562.91 ps), within 3 ps
    Hand-off check FAIL: 3 failures

Cause. OpenSTA's write_timing_model takes each output's arrival at the pin
with no load outside the block, then draws the load table from the output
buffer's own table: value(C) = arrival(0) + cell(C) - cell(Cnet), and it
gives the pin the net's capacitance Cnet (25.7 fF on soft_data[484] at FF).
A reader adds Cnet to the outer load, so the model counts the outer load at
the buffer, ahead of the wire; flat timing puts it behind the wire. The
soft_data buffers sit beside the tiles, up to 160 um of M2 and M3 from the
notch (median 47.5 um), so the wire's resistance times the 5 fF of the
budget is missing from the model.

A second effect showed while the load dependence was measured. With run
Q's top netlist, the tile's fast view and run Q's SPEF in one OpenSTA
session, set_load after the first delay calculation left the wire's share
unchanged: soft_data[484] read 585.35 ps at the pin for every load from 0 to
23.04 fF, and 567.78 ps (no wire delay at all) at 46.08 fF. In fresh
sessions, with the load set before the SPEF was read, it read 585.35 ps at
0 fF, 600.62 ps at 5 fF, 655.49 ps at 23.04 fF and 725.44 ps at 46.08 fF,
and reading the output nets' SPEF again after each set_load gave exactly
these figures in one session. OpenSTA keeps a net's reduced parasitics from
its first delay calculation. The sign-off, flat timing and the read-back set
their loads before the first calculation, so they are not affected.

The fix: scripts/handoff_outputs.tcl
------------------------------------

After write_timing_model, each model session draws the output tables again.
For each load on the model's axes (0, and 1.44 to 368.64 fF: ten loads) it
sets that load on every output, reads the output nets' parasitics again
from a SPEF that holds only those nets, and takes the late arrival and the
transition at each pin, rising and falling. A delay table becomes
value(Cnet) + arrival(C) - arrival(0), a transition table the transition at
the pin, and the pin's capacitance 0, so that the axis is the load outside
the block. Every output pin with a table must have both arrivals, or the
session stops.

Run T, first build
------------------

``make handoff HANDOFF_THREADS=6`` on run T (files of commit d9e573c, run T's
top and run Q's tile and tile views), 27 min 39 s:

::

    handoff: GDS
      Wrote .../mothwort_eq.gds: mothwort_eq with 16 eq_tile instances, 296 cells, top (0,0;602.64,301.32) um
    handoff: model_SS
      Wrote .../mothwort_eq_slow.lib at SS
      Drew 2188 output tables of 547 outputs again from flat timing at 10 loads
    handoff: model_TT
      Wrote .../mothwort_eq_typical.lib at TT
      Drew 2188 output tables of 547 outputs again from flat timing at 10 loads
    handoff: model_FF
      Wrote .../mothwort_eq_fast.lib at FF
      Drew 2188 output tables of 547 outputs again from flat timing at 10 loads

The read-back (9 min 47 s) passes every comparison. Excerpts:

::

    pass  pins: direction, use, layer and shape alike in the LEF and the database (483 shapes on M4, 417 shapes on M5, 483 shapes on M6, 150 shapes on M9)
    pass  GDS labels: every one of the 1385 pins named on its layer inside its shape
    pass  GDS tiles: 16 eq_tile instances, at the database's 16 places
    pass  timing SS: 4382 port checks flat, 4382 in the model
    pass  timing SS setup rx_data    clk      768 ports, model - flat   -0.01 to   +0.01 ps, worst at rx_data[364] fall (flat -453.47 ps), within 3 ps
    pass  timing SS late  reg_ack    reg_clk    1 ports, model - flat   +1.18 to   +1.43 ps, worst at reg_ack rise (flat 261.41 ps), within 3 ps
    pass  timing SS late  reg_rdata  reg_clk   32 ports, model - flat   +1.13 to   +1.65 ps, worst at reg_rdata[26] rise (flat 258.17 ps), within 3 ps
    pass  timing SS late  soft_data  clk      512 ports, model - flat   +0.14 to   +1.21 ps, worst at soft_data[148] rise (flat 909.08 ps), within 3 ps
    info  timing SS early soft_data  clk      512 ports, model - flat  +22.66 to  +30.45 ps, worst at soft_data[262] rise (flat 981.43 ps), since the model gives the late clock to output only
    pass  timing FF late  soft_data  clk      512 ports, model - flat   +0.11 to   +0.90 ps, worst at soft_data[148] rise (flat 563.81 ps), within 3 ps
    info  timing FF early soft_data  clk      512 ports, model - flat  +12.92 to  +17.58 ps, worst at soft_data[262] fall (flat 621.06 ps), since the model gives the late clock to output only
    pass  timing FF clk: model clock tree path 394.71 to 461.03 ps, flat arrival at the registers 394.71 to 461.03 ps, within 3 ps
    pass  constraints mothwort_eq.func.SS: worst slack of 5 path groups and delays, resolved against the project's, differ by at most 0.0 ps, within 3 ps
    Hand-off check PASS

The output tables are drawn from flat timing at the axis loads, and the
read-back compares them at 5 and 10 fF, between axis points, in sessions of
its own. That comparison checks the drawing, the interpolation and the
Liberty text; it is not an independent model of the outputs. The early
figures stay "info": a Liberty model gives one clock to output per arc, and
the integration notes give the margin.

Transition at the pins, from the slow model at 5 fF (interpolated between
the axis points): 312.45 ps at soft_data[484], no pin over 320 ps; at 10 fF,
11 pins over 320 ps (367.8 ps at worst). Every table is monotonic in the
load.

A damaged output table
----------------------

A copy of run T's views with one edit, the rest linked to the good files,
read back at FF alone:

::

    mkdir build/handoff_damaged
    for f in build/handoff/*; do [ -f "$f" ] && ln -s "$(realpath "$f")" build/handoff_damaged/; done
    rm build/handoff_damaged/mothwort_eq_fast.lib
    # lower the cell_rise table of soft_data[484] at FF by 10 ps at every load (line 21453)
    make handoff-check HANDOFF_DIR=build/handoff_damaged HANDOFF_CHECK_DIR=build/handoff_check_damaged \
      HANDOFF_CHECK_CORNERS=FF HANDOFF_THREADS=3

It took 5 min 31 s, exit status 2 from make, and fails on the edit alone:

::

    FAIL  timing FF late  soft_data  clk      512 ports, model - flat   -9.25 to   +0.90 ps, worst at soft_data[484] rise (flat 583.14 ps), within 3 ps
    Hand-off check FAIL: 1 failures

The damaged abstract and the damaged input arc of run L are in
handoff_check.txt.

Early twins, and the final build
--------------------------------

A Liberty arc holds one delay, and the first build's models gave the late
clock to output for the early one too: 22.7 to 30.5 ps late on soft_data at
SS and 12.9 to 17.6 ps at FF, 11 to 13 ps on reg_rdata at SS. The model
sessions now also take the early arrivals and write them into a twin of
each model (mothwort_eq_slow_early.lib and so on, library name with
_early), identical but for the output tables; the read-back reads the twin
with read_liberty -min and judges the early clock to output like the late.

A first version of the twins, drawn in the same sessions as the first
build's tables, came out 79 to 110 ps early on soft_data at SS (49 to 72 ps
at FF) and 22 to 25 ps on reg_rdata. The model sessions keep the functional
constraints, with their 5% derates, after write_timing_model (which sets
them aside for its own timing), so the early tables took 0.95 of each delay
against a late base, and the late tables took 1.05 of each load's increment
(the first build's +0.1 to +1.7 ps on the late outputs). The sessions now
unset the derates before the loads are swept, and search only paths that
registers launch, as the model's arcs do.

``make handoff HANDOFF_THREADS=6`` on run T with the files of commit c78cc7f
took 33 min 29 s, most of it in the three model sessions, and its read-back
9 min 12 s:

::

    pass  timing SS: 5476 port checks flat, 5476 in the model
    pass  timing SS late  soft_data  clk      512 ports, model - flat   -0.40 to   +0.38 ps, worst at soft_data[377] fall (flat 891.17 ps), within 3 ps
    pass  timing SS early soft_data  clk      512 ports, model - flat   -0.38 to   +0.37 ps, worst at soft_data[377] fall (flat 866.73 ps), within 3 ps
    pass  timing SS early reg_rdata  reg_clk   32 ports, model - flat   -0.02 to   +0.30 ps, worst at reg_rdata[9] fall (flat 241.89 ps), within 3 ps
    pass  timing FF: 5476 port checks flat, 5476 in the model
    pass  timing FF late  soft_data  clk      512 ports, model - flat   -0.21 to   +0.21 ps, worst at soft_data[154] rise (flat 567.96 ps), within 3 ps
    pass  timing FF early soft_data  clk      512 ports, model - flat   -0.22 to   +0.16 ps, worst at soft_data[377] fall (flat 554.51 ps), within 3 ps
    pass  timing FF early reg_rdata  reg_clk   32 ports, model - flat   -0.03 to   +0.29 ps, worst at reg_rdata[9] fall (flat 135.67 ps), within 3 ps
    Hand-off check PASS

Every other item passes as in the first build. The transition tables are
unchanged (transitions take no derate): 312.45 ps at worst at 5 fF at SS.
The damaged-table run above was made on the first build's views. On these,
a copy with the early twin at FF damaged (the cell_rise table of
soft_data[484] in mothwort_eq_fast_early.lib raised by 10 ps at every load,
line 21453, the rest linked to the good files) was read back at FF alone
(``HANDOFF_CHECK_CORNERS=FF``, 5 min 46 s, exit status 2 from make):

::

    FAIL  timing FF early soft_data  clk      512 ports, model - flat   -0.22 to   +9.99 ps, worst at soft_data[484] rise (flat 568.89 ps), within 3 ps
    Hand-off check FAIL: 1 failures
