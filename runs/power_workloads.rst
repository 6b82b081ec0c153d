Mothwort-EQ workload power
==========================

The requirements bound the standard-cell power of the whole design at TT with
the testbench's own activity. With the clock running and no packets (idle) it
must stay at or below 15% of full load, and with one slot in four busy
(partial) at or below 40%. ``scripts/power_workloads.sh`` measures the three
power runs of the top testbench, ``workload``, ``partial`` and ``idle``, on the
routed netlists of both levels and writes ``build/power/summary.txt``. Every
cell of both levels counts as a standard cell, since the tiles hold no macro.

How the figures are made
------------------------

The top's ``6_final.v`` and the tile's ``6_final.v`` (as module ``eq_tile``,
all 16 instances) are simulated together in Verilator under
``tb/mothwort_eq_tb.sv``, which must pass its own checks on them. The cell
models are written by Yosys from the LVT and SLVT Liberty files at TT. The
Liberty gives the integrated clock gates (``ICGx*``) no function, so they use
the model in ``scripts/power/clock_gate.v``, a latch that is open while
``CLK`` is low.

The testbench runs unchanged inside ``scripts/power/activity_window.sv``,
which writes SAIF from time zero. Verilator counts a SAIF's duration and low
time from time zero even when the dump starts later, and counts one toggle
for every signal that is high when it starts, so each run is simulated twice:
in full, and cut at the clock edge of the bench's cycle 0. The window's
activity is the difference of the two. It runs from that edge until the bench
finishes, 0.1 ns into the cycle after its last, and leaves out the 23.5 ns of
reset before it.

Only the netlists' own nets are traced. With every cell pin traced as well,
Verilator had passed 14 GB while building the top and was stopped.
``scripts/power/saif_pins.py`` then writes every cell pin with the activity of
its net, because the SAIF reader of OpenSTA annotates pins and not nets.

Parasitics are extracted by OpenRCX with the platform's rules from each
level's ``6_final.odb``. OpenSTA reads both netlists hierarchically, the
tile's SPEF under each of the 16 instances (``read_spef -path``) and the
top's SPEF, the functional constraints with propagated clocks, and the SAIF,
and reports power at TT (0.70 V, 25 C).

Results
-------

On the final netlists of the top (run L) and the tile (run D), with the
parasitics of both extracted from their final databases, both ratios are
within their limits:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Total (mW)
     - Tiles (mW)
     - Top cells (mW)
     - Clock (mW)
   * - workload
     - 4146
     - 213.59
     - 180.09
     - 33.50
     - 31.89
   * - partial
     - 4146
     - 62.72
     - 47.22
     - 15.50
     - 11.63
   * - idle
     - 2000
     - 12.88
     - 3.41
     - 9.47
     - 4.86

.. code-block:: text

   idle     / workload    6.03%  (limit 15%)  PASS
   partial  / workload   29.36%  (limit 40%)  PASS

The SAIF gave 99.86% of the 1,588,076 cell pins. No net was left without
parasitics, and 3,518 nets had parasitics for part of their pins only (their
cause was not looked into). The run took 28 minutes with 4 threads.

You run the measurement from the repository root:

.. code-block:: sh

   scripts/power_workloads.sh

It takes about 25 to 30 minutes with 4 threads and at most about 7.5 GB of
memory (OpenSTA on the whole design). It exits non-zero when a ratio is over
its limit, a run lasts 50,000 cycles or more, the SAIF gives under 95% of the
pins, more than 1% of the cells drive nets without parasitics, or any step
fails. ``build/power/summary.txt`` holds the cycles and power of each run and
both ratios. ``runs/power_check.txt`` shows the script failing on bad inputs.

Development runs
----------------

Before the top was routed, the chain was run on what existed. On the tile
alone (``tb/eq_tile_tb.sv``, run ``tile_workload``, 2,000 cycles) with the
tile's own SPEF it gave 11.0 mW, which matches the tile's sign-off figure of
11.01 mW for the same bench run. The whole script then ran on the top's
synthesized netlist (``1_2_yosys.v`` from an earlier run of the flow) with the
routed tile, with ``POWER_TOP_ODB=none``,
so the top's own nets had no parasitics and its clock was not yet a tree. The
bench passed all three runs and the script failed, as it must without the
top's parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Total (mW)
     - Tiles (mW)
     - Top cells (mW)
     - Clock (mW)
   * - workload
     - 4146
     - 201.27
     - 180.83
     - 20.44
     - 27.59
   * - partial
     - 4146
     - 59.19
     - 47.92
     - 11.27
     - 9.56
   * - idle
     - 2000
     - 8.91
     - 4.09
     - 4.82
     - 3.44

This gave 4.43% for idle and 29.41% for partial load. The run took 29.5
minutes, 17 of them in building the Verilator model. Compiling the model at
-O1 instead of Verilator's default -Os brought the build to 11 minutes with
the same simulation speed and the same SAIF, and the whole run to 24.5
minutes with the same figures.

Run O
-----

On run O's final netlists (the top after its setup ECO, tile run E),
``scripts/power_workloads.sh`` with 3 threads:

::

  run          cycles   total_mW   tiles_mW     top_mW   clock_mW  saif_pins
  workload       4146    211.452    180.597     30.856     31.940     99.86%
  partial        4146     59.355     47.471     11.884     11.500     99.86%
  idle           2000      9.124      3.573      5.551      4.679     99.86%

  idle     / workload    4.31%  (limit 15%)  PASS
  partial  / workload   28.07%  (limit 40%)  PASS
  FAIL: 4881 nets without parasitics, over 1% of the leaf cells

The ratios stay within their limits. The run fails on its own count of
drivers whose nets are only partly annotated: 4,881 against 1% of the
447,653 leaf cells (run L: 3,518 of 450,430). No net is without parasitics.
These drivers are taken to be the top's drivers of nets that end on tile
pins, whose number grew with the repeaters that run O puts on the
broadcast, but they were not listed net by net, so the failure stands.

Run P
-----

``scripts/power/power.tcl`` now reads the top's parasitics before the
tiles', in the order of flat timing. The cause of run O's count was checked
first on run P's first-round netlists with ``report_parasitic_annotation``
in two ``sta`` sessions that differ only in that order:

::

  top's SPEF first, then the 16 tiles'   Found 2730 unannotated drivers.  Found 0 partially unannotated drivers.
  tiles' SPEFs first, then the top's     Found 2730 unannotated drivers.  Found 4881 partially unannotated drivers.

(The 2,730 unannotated drivers are the tree builder's dummy loads and other
drivers without a load, which the script leaves out of its count, as flat
timing does.) On run P's final netlists, ``scripts/power_workloads.sh``
with 4 threads, 28 minutes:

::

  leaf cells      447689
  nets without parasitics 0, partly without 0
  run          cycles   total_mW   tiles_mW     top_mW   clock_mW  saif_pins
  workload       4146    212.181    180.997     31.184     32.012     99.86%
  partial        4146     59.602     47.574     12.027     11.568     99.86%
  idle           2000      9.217      3.577      5.640      4.745     99.86%

  idle     / workload    4.34%  (limit 15%)  PASS
  partial  / workload   28.09%  (limit 40%)  PASS
  PASS

Full-load power is 0.7 mW above run O's 211.45 mW; the difference was not
broken down. The sign-off's own power figure for run P is 207.7 mW.

What was not checked
--------------------

- Power is computed at TT only, with the LVT and SLVT Liberty files that the
  flow uses.
- The simulation has no delays, so glitches on combinational nets are not
  counted. Internal power is taken from the Liberty tables for the toggles
  that the zero-delay simulation gives.
- Pins that OpenSTA gives the clock's own activity (1,754 in the development
  runs, 2,279 on the final netlists) are not taken from the SAIF. They are counted apart in each run's
  power log and left out of the SAIF share of pins.
- The power grid, fill and tap cells are not in the netlists and draw no
  power here.
- The register port is exercised only as far as the three runs go: six reads
  in ``idle``, four in ``partial`` and none in ``workload``.
