Mothwort-EQ 1.1.1
=================

Version 1.1.1 mends the LMS engine's step and changes nothing else that a
user sees: the ports, registers, pins, outline, supply points and views
keep their form, and the output drive of 1.1 is applied again.

Status: this note is a draft, and 1.1.1 is not released. Its layout is not
finished: the last one, run Y with its output drive ECO, fails the design's
flat timing on two paths into the tiles (below), and its full sign-off,
workload power and hand-off views have not been run. Release 1.1 stays the
released design.

The change and its cause
------------------------

STEP sets the LMS step 2^-mu for mu from 0 to 15 (the interface
specification, Register map). Up to 1.1 the step was
``step(g) = (g * 256) >>> mu``, an arithmetic shift that rounds toward
minus infinity, and the negated step was formed from it. For mu above 8 the
shift drops ones, so that every small negative gradient sum gave -1 and every
small positive one 0: each update moved each accumulator component by about
half a code whatever the error, and on a clean channel the taps drifted off
the trained set. With mu 12 and 20,000 payload beats, 52% of the decisions
in the last quarter of the packet were wrong.

In 1.1.1 the step is odd in the gradient sum:
``step(g) = sgn(g) * ((|g| * 256) >> mu)``, whose magnitude rounds toward
zero, so that step(-g) = -step(g) and the negated step needs no correction.
For mu 0 to 8 the shift drops no ones and every result is as in 1.1. At
mu 15 every step is 0, so the engine then holds the trained set. The
specification (LMS engine) and the interface specification (Register map,
STEP) give the rule; the model and the RTL (``u_lms``) follow it. The tile
is not changed.

Tests
-----

- The model's self-check runs a clean channel at every mu from 9 to 15 with
  20,000 payload beats and finds no wrong decision; with the old step it
  fails at mu 12 to 15.
- The top-level cases ``lms_rail`` and ``reset_both`` have new expected
  data from the mended model and unchanged stimulus; the bench fails both
  on the RTL of 1.1.
- ``signoff run signoff/mothwort_eq.toml --only
  lock,design,bench,mutants,coverage`` passes on the mended RTL.

Layout
------

The top was built again from the mended RTL (run Y, the run record "Top
from the mended LMS step (run Y)"), on the tile of every release, and the
output drive ECO of 1.1 was applied to a copy of its final database, as
``make signoff`` does.

The top's sign-off (``signoff run signoff/mothwort_eq.toml --record``, the
run record "Sign-off lines of run Y"): SIGNOFF PASS, 29 checks with the
lock; setup +19.6 ps at SS, hold +0.5 ps at FF, port skew 31.5 ps, clock
slew 34.0 ps, static drop 1.99% (VSS) and 1.60% (VDD), power 207.5 mW at
TT, DRC, LVS and routing clean.

The output drive ECO of 1.1 on a copy of run Y's final database (files of
commit c815d51) put in 556 pin buffers and 73 repeaters, moved no start
cell, and routed the 1,185 changed nets with 0 violations (the run record of
run Y, "Output drive ECO, second start"). A partial sign-off of that
database (``--only frozen,timing``, not a sign-off) passed: setup +19.6 ps
at SS, hold +0.6 ps at FF, output setup +112.3 ps and output hold
+67.5 ps. The design's flat timing fails on ``scan_in[7]`` to
``u_tile_14`` (setup -13.8 ps at SS) and on ``u_lms.coef_data[64]`` to
``u_tile_3`` (hold -6.1 ps at FF); scan shift, four-state, the layout
figures and the output drive check pass.

The top's closing stages now lay again the repeaters of any input port path
to a tile under the tile pins' setup margin, and end with a flat timing
ECO, which swaps threshold voltages of the top's cells on the design timed
flat. Run AA builds both levels again with them (the run record "Both
levels built a third time for release 1.1.1 (run AA)"): on its 1.0
database the design's flat timing check passes (setup +19.5 ps at SS, hold
+13.2 ps at SS and +2.2 ps at FF, the run record "Flat timing of run AA's
1.0 database"). Its output drive ECO, and the
sign-off and own checks on that database, have not finished.
