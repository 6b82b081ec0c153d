Top from the mended LMS step (run Y)
====================================

Run Y builds the top again from the RTL of commit b9c1973, in which the LMS
engine's step is odd in the gradient (the specification, LMS engine). The
tile's RTL is unchanged, and the tile was rebuilt first with the
Makefile's thread count on an empty build folder on this machine (15 cores,
47 GB):

::

    make views                      # tile to GDS and its views
    make -k -j 2 top-final signoff-tile JOBS=4
    make eco-drive

The tile's sign-off (``signoff run signoff/eq_tile.toml -j 4``) read SIGNOFF
PASS, 28 checks, with every recorded figure within the record: setup
+40.6 ps, hold +9.81 ps, power 11.048 mW, 23,938 synthesized cells. Its
detailed routing took 1 h 10 min beside the continuous integration run
(run U: 40 min). The tile's scan shift and the four-state run on the RTL
pass on it (``make scan-shift-tile four-state-rtl``).

Synthesis
---------

The mended step needs the magnitude of each gradient sum before the shift,
and the engine's synthesized top grows by 353 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run U (release 1.0 RTL)
     - Run Y
   * - Synthesized top, flat
     - 45,084
     - 45,437

Stage times
-----------

The top started at 18:25. Times are read from the flow's logs; the stages
from global routing on had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run Q
     - Run Y
   * - Synthesis
     - 2 min 21 s
     - 3 min 58 s
   * - Floorplan and grid
     - 1 min 7 s
     - 2 min 12 s
   * - Placement
     - 7 min 27 s
     - 13 min 31 s
   * - Clock tree and repair
     - 38 min 4 s
     - 54 min 29 s
   * - Global routing and repair
     - 48 min 39 s
     - 2 h 18 min to the end of its repair

Slack through global routing
----------------------------

::

  After the tree, before repair (placement parasitics):  setup -71.8 ps
  After the tree and its repair:                         setup +5.5 ps, hold +4.9 ps
  After global routing and its repair:                   setup -45.7 ps, no overflow

The tree's setup repair met 746 endpoints in 38 minutes (2,477 cells
resized, 76 buffers) and its hold repair put in 1,135 buffers for 986
endpoints (run Q: 758 misses, 1,263 hold buffers). After global routing the
slew repair put 942 buffers on 681 nets, and the setup repair took 95
minutes on 610 endpoints (320 buffers, 2,778 cells resized) without
moving the worst endpoint, ``u_tile_14/scan_in`` at -47.8 ps, the input of
chain 7 from ``scan_in[7]``, which the flow times with ``scan_en`` free.
Run Q read -17.6 ps at this point and +13.5 ps after extraction and its
closing stages. Global routing had no overflow (22.2% of the resources
used, 1,278,364 um of wire).

The tree's database timed in the functional mode as sign-off reads it
(``make -f flow/mothwort_eq.mk report-stage TOP_REPORT_SOURCE=4_cts``,
placement parasitics, ``scan_en`` held at 0) gives +5.5 ps of setup at SS
and +4.9 ps of hold at FF. The worst setup paths run from the LMS engine's
registered error signs (``u_lms.beat_sign[2]``, 22 to 25 levels) to its
accumulators, and from ``u_regbank.take`` to the correlator's sums. The
scan input of chain 7 is not among the 20 worst there.

::

    SS setup wns 5.5 tns 0.0 hold wns 12.8
    FF setup wns 174.7 tns 0.0 hold wns 4.9
    max   5.5   21  u_regbank.take$_SDFF_PN0_/QN      u_correlator.sum_q[1][5]$_DFFE_PP_/D
    max   5.7   25  u_lms.beat_sign[2]$_DFFE_PP_/QN   u_lms.accum[436]$_SDFFCE_PP0P_/D

Detailed routing
----------------

The first start of detailed routing was cut off with the machine's session
at 70% of its first pass. ``make top-final`` started again on the same
build folder went on from the global routing database; the same pass gave
the same violation counts as the first start at each tenth. On 12 threads
the router took 2 h 26 min (run U: 1 h 32 min) and peaked at 30.4 GB (the
process at 31.2 GB):

::

    pass          0       1       2       3     4    5    6
    violations    21,683  2,507   1,716   39    1    1    0
    minutes       49.9    59.8    21.3    11.4  1.4  0.0  2.4

Final report and closing stages
-------------------------------

On the extracted wires of the final report the flow read +8.4 ps of setup
and -3.7 ps of hold (its own view of the functional mode, as the closing
stages read it). The setup input of scan chain 7, -45.7 ps on the global
routes, is no longer the worst endpoint there. The closing stages:

- Setup ECO: 35 endpoints under 10 ps (tile pins 70 ps), 204 cells swapped
  to SLVT; setup +20.1 ps, hold -3.7 ps. 7 min 18 s.
- Port and clock ECO: the trunk's mean register arrivals spread over
  69.9 ps at SS before it (the upper-left quarter earliest). Two delay
  stages in front of ``clk_trunk_upper_left35572`` and 14 trunk buffers
  swapped to SLVT brought the spread to 23.7 ps at SS and 29.0 ps at FF,
  and hold to -1.1 ps. The stage added 46 cells: buffers on the 9 output
  ports that logic drives, delays on 33 register pins under 3 ps of hold
  and 2 buffers before ``u_tile_8/scan_in`` (2.8 ps, under the tiles'
  15 ps), and routed 90 nets again. No port path to a tile was under
  10 ps, so the port path repeaters (below) changed nothing. Its detailed
  routing read 674 violations after the first pass and 379 after the
  second (run U's whole stage: about 64 minutes), and stopped 2 minutes
  into the third pass, 1 h 20 min after the stage began, on a pin without
  an access point (``DRT-1231``, ``u_regbank.stage_y\[6\]$_SDFFCE_PN0P_/SI``,
  net ``_02762_``, a register that the stage had not touched). The make
  that followed (``make eco-drive``) started the stage again from its
  saved inputs, unchanged, and was stopped.

The router computes access again only for the pins of the nets that it
routes anew. Since commit 921f990 the stage also takes the wires off the
nets of every cell within 1 um of a new cell (up to 8 pins, no
non-default rule) and off the net of that pin, so that they are routed
anew with the new nets: 1,171 and 1 nets, 1,262 in all. Should the router
still stop on a pin without access, the stage reads the pin from its log,
takes that net's wires off and routes again, at most twice. The stage
started again with these changes; the same 46 cells were added, and the
router's first pass over the 1,262 nets ended with 1,748 violations (the
first start: 674 over 90 nets) about 50 minutes in. It was routing its
second pass when this record was last written.

Port path repeaters
-------------------

The flow's repair on the global routes had left ``scan_in[7]`` to
``u_tile_14/scan_in`` at -45.7 ps: nine repeaters over about 660 um that
turned back twice, with segments of 130 and 94 um whose inputs slewed 174
and 143 ps. ``flow/scripts/top_port_paths.tcl`` (commit 8124d01), called by
the port and clock ECO, lays again the repeaters of any path from an input
port to a tile pin that is a string of single-load buffers and keeps less
than 10 ps of setup: one BUFx16f every about 80 um along a shortest way
through the rows around the tiles. Its trial on the global routing
database, on placement estimates (``make -f flow/mothwort_eq.mk
port-path-trial TOP_PORT_PATH_SPACING=80``, without routing):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before, SS setup
     - After, SS setup
     - After, FF hold
   * - ``u_tile_14/scan_in`` (606 um, 8 buffers)
     - -8.3 ps
     - +18.9 ps
     - +213.0 ps
   * - ``u_tile_12/scan_in`` (508 um, 6 buffers)
     - -16.0 ps
     - +86.3 ps
     - +172.5 ps

Spacings of 70 and 90 um gave +12.3 and +22.5 ps at ``u_tile_14``. On the
extracted routes of the final report the path kept more than the margin, so
the procedure has not yet run on a routed database.

Tile GDS
--------

The flow merges a GDS again on every call, since its merge depends on a
phony check. The restart of ``make top-final`` and ``make signoff-tile``
each streamed the tile again, with the same layout, and the tile's sign-off
ran again on the new GDS: SIGNOFF PASS, 28 checks. Since commit 5f06189 the
tile's ``finish`` merges only a GDS that is missing or older than the final
DEF.

A dry run of ``make signoff`` (``make -n``) before this run executed the
closing stages' loop of ``eco-all``, whose recipe calls make and so runs
under ``-n`` too. It created an empty ``closing`` folder in the top's
results, and the first start of ``make top-final`` then skipped the flow
and failed in the first closing stage for want of ``6_1_fill.odb``. The
folder was removed and the top started again.
