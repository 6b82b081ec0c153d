Mothwort-EQ 1.0
===============

Version 1.0 is the frozen RTL with both levels signed off. Its top is run T:
the database that ``make -k -j 2 signoff JOBS=8`` built from a fresh clone
of commit 40f5a42 (run Q, the run record "Both levels from a clean checkout
(run Q)"), taken through one more closing stage, the output slew ECO of
commit d9e573c (the run record "Output slew ECO on run Q (run T)"). Its tile
is run E, which run Q rebuilt byte for byte. The figures below name their
run. Run T's ECO stage and own checks ran with the files of commit d9e573c,
its sign-off with those of commit 5e7a1fa (the same design and flow files,
with the pending list emptied), and its views with those of commit
c78cc7f.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - How it was built
   * - ``eq_tile``
     - tile run E, rebuilt in run Q
     - SIGNOFF PASS, 27 checks (run Q); ``--release``: SIGNOFF PASS, 28
       checks, the lock compared
     - ``make signoff`` on a fresh clone of commit 40f5a42 with an empty
       build folder; the DEF and netlist equal run E's byte for byte
   * - ``mothwort_eq``
     - top run T
     - SIGNOFF PASS, 29 checks with the lock (``--record``);
       ``--release``: SIGNOFF PASS, 30 checks
     - run Q's results (``make signoff`` as above), then ``make -f
       flow/mothwort_eq.mk eco-outputs`` on a copy of them: 13 ``soft_data``
       drivers swapped to their SLVT twins, no wire moved

Run Q itself read SIGNOFF PASS at the top (29 checks). ``make signoff`` at
the release commit puts the output slew ECO after run Q's closing stages; it
has not been run end to end at that commit, so the release's top database
was made by running that one stage on run Q's copy.

The tile's figures: setup +40.6 ps at SS, hold +9.8 ps at worst (TT), static
drop 0.43%, 23,938 synthesized cells on 88.56 by 64.80 um.

The top's figures (run T): setup +13.5 ps at SS and hold +3.0 ps at FF, in
both modes at SS, TT and FF; output setup +124.9 ps and output hold
+46.5 ps; port skew 23.5 ps at SS against 50 ps; clock slew 38.3 ps against
60 ps; static drop 1.85% (VSS) and 1.51% (VDD) against 2.0%; no pin over
the slew or capacitance limits (worst 314.2 ps at ``u_tile_5/win_data[49]``
at SS, against 320 ps) and every output port buffered; 312.4 ps at worst at
an output pin with the budget's load; DRC clean on the 379 of 1,891 windows
that the deck samples, LVS and routing clean; coverage 99.6% of lines and 99.7% of
branches; mutants 30 of 30 and 19 of 20, the survivor proved equivalent;
flat timing of both netlists setup +11.6 ps at SS and hold +3.0 ps at FF;
448,013 placed cells with the tiles.

Power
-----

At TT on the extracted final netlists of run T, with the three testbench
workloads of the integration notes (Power), ``make power``:

.. list-table::
   :header-rows: 1

   * - Workload
     - Cycles
     - Power (mW)
     - Ratio to full load
   * - Full load (eight packets)
     - 4,146
     - 212.35, of which 181.00 in the tiles
     -
   * - Partial load (one slot in four)
     - 4,146
     - 59.66
     - 28.10% (limit 40%)
   * - Idle (clock running, ``rx_valid`` low)
     - 2,000
     - 9.24
     - 4.35% (limit 15%)

Sign-off's own power figure for the full-load run is 207.9 mW. The SLVT
share is 1.29% (limit 32%, 5,768 of 448,013 cells). Every driver of both
levels has its parasitics in the power run.

Views
-----

``make handoff`` builds from the routed databases into ``build/handoff/``:
the merged GDS of the top with its 16 tile instances, the top's LEF abstract
(the L outline, the notch obstructed on every layer), Liberty models of the
top at SS, TT and FF (each from a session of its own, without a driving cell
on the clock port, with the output tables drawn again from flat timing at
each load) and an early twin of each for the early clock to output, the
final netlists of both levels with scan, SPEF of both levels
(one RC corner, which serves SS, TT and FF), and the SDC of each mode at each
corner. On run T it took 33 min 29 s at 6 threads, and its read-back passes
every comparison (9 min 12 s): the abstract's outline, pins and layers, the
GDS's cells, labels and tiles, the constraints, every input within 0.01 ps
and every output within 0.4 ps of flat timing at SS and FF, late from the
models and early from their twins. Read alone, without its twin, a model
puts the earliest ``soft_data`` change up to 30.5 ps (SS) late.

Open items
----------

``signoff/pending`` is empty: no check of the sign-off and none of the
project's own is open. ``signoff run --release`` passes at both levels:
30 checks at the top (run T), 28 at the tile (run Q's tile), each with the
lock compared (the sign-off lines of run T among the run records).

What a user of the block should still know, with its figure (run T), is in
the integration notes (Open items): the early twins of the models, to be
read as minimum libraries; the ``soft_data`` transition of 312.4 ps at worst with 5 fF at SS,
7.6 ps under the kit's 320 ps, which a larger load exceeds; the sign-off's
DRC on 379 of the die's 1,891 windows, as its deck samples them; one RC corner
for all three process corners; scan capture not simulated; and the release's
top made by one stage on run Q's copy rather than by ``make signoff`` at the
release commit.
