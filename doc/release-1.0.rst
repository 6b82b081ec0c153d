Mothwort-EQ 1.0
===============

Version 1.0 is the frozen RTL with both levels signed off from one
``make -k -j 2 signoff JOBS=8`` on a fresh clone of commit 40f5a42 (run Q,
the run record "Both levels from a clean checkout (run Q)"): the tile reads
SIGNOFF PASS (27 checks, byte for byte tile run E) and the top SIGNOFF PASS
(29 checks: setup +13.5 ps at SS, hold +3.0 ps at FF, port skew 23.5 ps,
clock slew 38.3 ps, static drop 1.85%, DRC, LVS and routing clean), and the
design's own checks pass on it (flat timing, workload power 212.3 mW with
idle 4.35% and partial 28.10%, scan shift, four-state, SLVT share 1.28%).
``signoff run --release`` and ``make handoff`` have not been run on run Q.

The rest of this note describes run P, the release candidate before run Q.
Run P was built and signed off against tile timing views written without
the tile's wires; against the corrected views it misses hold by 2.9 ps and
the slew limit by 4.8 ps (the run record "Tile timing views without their
wires"), so run P is not signed off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - How it was built
   * - ``eq_tile``
     - tile run E, rebuilt from a clean checkout
     - SIGNOFF PASS, 27 checks; ``--release``: SIGNOFF PASS, 28 checks
     - ``make views`` and ``make signoff-tile`` on a fresh clone of commit
       5078e18 with an empty build folder; the result equals run E byte for
       byte
   * - ``mothwort_eq``
     - top run P
     - SIGNOFF PASS, 29 checks; ``--release``: SIGNOFF PASS, 30 checks
     - the committed flow run stage by stage to run O's filled database
       (commit 6c900ed, then the setup ECO of commit f69209c), then the port
       and clock ECO with routing, the setup ECO and the hold ECO (scripts
       of commits 3cc9d4e and 8be5761, the port and clock ECO in an earlier
       state of its script); ``signoff run`` in full with ``--record``

``make signoff`` has not run from end to end. Its tile part has; the top was
built with the same stage commands, with 12 threads for detailed routing
where ``make`` pins 8, and its port and clock ECO ran with an earlier state
of the script than the one committed, so a rebuild will not repeat run P
exactly (the run record of run P).

The tile's figures: setup +40.6 ps at SS, hold +9.8 ps at worst (TT), static
drop 0.43%, 23,938 synthesized cells on 88.56 by 64.80 um.

The top's figures (run P): setup +11.4 ps at SS, hold +0.9 ps at FF, in both
modes at SS, TT and FF; port skew 24.6 ps at SS against 50 ps; clock slew
27.6 ps at worst against 60 ps; static drop 1.95% (VSS) and 1.53% (VDD)
against 2.0%; no pin over the slew or capacitance limits and every output
port buffered; DRC clean on the deck's 379 sampled windows, LVS and routing
clean; every register of the netlist proved against the RTL; 447,689 placed
cells with the tiles.

Power
-----

At TT on the extracted final netlists, with the three testbench workloads of
the integration notes (Power):

.. list-table::
   :header-rows: 1

   * - Workload
     - Cycles
     - Power (mW)
     - Ratio to full load
   * - Full load (eight packets)
     - 4,146
     - 212.18, of which 181.00 in the tiles
     -
   * - Partial load (one slot in four)
     - 4,146
     - 59.60
     - 28.09% (limit 40%)
   * - Idle (clock running, ``rx_valid`` low)
     - 2,000
     - 9.22
     - 4.34% (limit 15%)

Sign-off's own power figure for the full-load run is 207.7 mW. The SLVT
share is 1.43% (limit 32%). Every driver of both levels has its parasitics
in the power run (``make power`` on run P, PASS).

Views
-----

``make handoff`` builds from the routed databases into ``build/handoff/``:
the merged GDS of the top with its 16 tile instances, the top's LEF abstract
(the L outline, the notch obstructed on every layer), Liberty models of the
top at SS, TT and FF (each from a session of its own, without a driving cell
on the clock port), the final netlists of both levels with scan, SPEF of both
levels at each corner, and the SDC of each mode. ``make handoff-check``
reads them back against the layout and flat timing. On run P the read-back passes on the abstract's outline, pins and layers, the GDS's cells, labels and tiles, the constraints and every input, and fails on one group of outputs: the models give the late clock to output of ``soft_data`` up to 12.5 ps earlier than flat timing at FF (10.2 ps at SS), against the check's 3 ps. Add that much to those arcs.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause, as a row of the
project's own checks; no sign-off check is open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run P)
   * - Flat timing
     - hold -6.2 ps at FF on the scan link from ``scan_in[4]`` into
       ``u_tile_8`` (the tile's view reads +23 ps); every other flat figure
       passes
   * - Timing models
     - the models' ``soft_data`` clock to output up to 12.5 ps early (hand-off read-back)
