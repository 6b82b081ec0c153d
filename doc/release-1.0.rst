Mothwort-EQ 1.0
===============

Version 1.0 is the frozen RTL with the equalizer tile signed off and the top
routed to GDS but not signed off. Its figures come from the files of commit
f69209c. Chip integration can start floorplanning and timing against its views,
but the top's open items below stand until a later release closes them.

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
     - SIGNOFF PASS, 27 checks
     - ``make views`` and ``make signoff-tile`` on a fresh clone of commit
       5078e18 with an empty build folder; the result equals run E byte for
       byte
   * - ``mothwort_eq``
     - top run O
     - SIGNOFF OPEN: 26 checks pass, slack, clocks and electrical open
     - the committed flow run stage by stage (commit 6c900ed), then the setup
       ECO of commit f69209c; ``signoff run`` in full with ``--record``

``make signoff`` has not run from end to end. Its tile part has; the top was
built with the same stage commands, with 12 threads for detailed routing
where ``make`` pins 8. ``signoff run --release`` was not run on the top,
because three of its checks are open.

The tile's figures: setup +40.6 ps at SS, hold +9.8 ps at worst (TT), static
drop 0.43%, 23,938 synthesized cells on 88.56 by 64.80 um.

The top's figures (run O): setup +11.3 ps at SS after the ECO, static drop
1.95% (VSS) and 1.53% (VDD) against 2.0%, no pin over the slew or
capacitance limits, DRC clean on the deck's 379 sampled windows, LVS and routing clean, every register of the
netlist proved against the RTL, 447,653 placed cells with the tiles.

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
     - 211.45, of which 180.60 in the tiles
     -
   * - Partial load (one slot in four)
     - 4,146
     - 59.36
     - 28.07% (limit 40%)
   * - Idle (clock running, ``rx_valid`` low)
     - 2,000
     - 9.12
     - 4.31% (limit 15%)

Sign-off's own power figure for the full-load run is 207.6 mW. The SLVT
share is 1.29% (limit 32%). The power script reports a failure besides these
figures, because 4,881 drivers are only partly annotated with parasitics
(its limit is 4,476).

Views
-----

``make handoff`` builds from the routed databases into ``build/handoff/``:
the merged GDS of the top with its 16 tile instances, the top's LEF abstract
(the L outline, the notch obstructed on every layer), Liberty models of the
top at SS, TT and FF (each from a session of its own, without a driving cell
on the clock port), the final netlists of both levels with scan, SPEF of both
levels at each corner, and the SDC of each mode. ``make handoff-check``
reads them back against the layout and flat timing. On run O the read-back
passes on the abstract's outline, pins and layers, the GDS's cells, labels
and tiles, and every input and output but one group: the models give the
late clock to output of ``soft_data`` up to 12.5 ps earlier than flat timing
at FF (10.2 ps at SS), against the check's 3 ps. Add that much to those
arcs.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run O)
   * - Output hold (``slack``)
     - hold at FF on 13 ``soft_data`` outputs of ``u_tile_0``, worst -2.9 ps
   * - Scan output buffers (``electrical``)
     - the 9 ``scan_out`` pins are driven straight by their gating AND2
       cells
   * - Clock slew (``clocks``)
     - 106.2 ps at TT against 60 ps at ``u_lms.beat_position[7][1]``
   * - Flat timing
     - setup -57.9 ps at SS, hold -23.8 ps at FF, flat port skew -55.9 ps
   * - Timing models
     - the model's ``soft_data`` clock to output up to 12.5 ps early

The first three have one scripted ECO (``make -f flow/mothwort_eq.mk
eco-ports``) that placed and globally routed its cells on run O but was
stopped in detailed routing. The output hold and most of the flat misses
come from one cause: after routing, the six tiles of the upper-left quarter
are clocked about 60 ps before the other ten.
