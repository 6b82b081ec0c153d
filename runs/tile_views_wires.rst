Tile timing views without their wires
=====================================

Why flat timing and the tile's timing views disagreed at the tile pins, and
what the corrected views give on run P.

Cause
-----

``flow/scripts/tile_views.tcl`` wrote each view after ``extract_parasitics``
on the routed tile. That command fills the database with the extracted
wires; the timer uses them only once they are written out and read back
(``write_spef``, ``read_spef``), as ``flow/scripts/tile_report.tcl`` and the
flow's final report do. Until commit fda0028 the views skipped that step, so
``write_timing_model`` timed the tile with no wire at all. Every view that
the top was built and signed off against (runs L to P) had this fault.

Shown with OpenSTA (``sta``) on the routed tile (the tile's ``6_final.v`` and
the SPEF that ``scripts/flat_timing.sh`` extracts), the FF libraries, the
tile's functional constraints as the views read them (no port drivers,
source latency 0), and ``write_timing_model``:

.. list-table::
   :header-rows: 1

   * - At FF
     - view as used (runs L to P)
     - written without the SPEF
     - written with the SPEF
     - the fixed script
   * - ``scan_in`` hold, rise / fall (ps)
     - 88.76 / 95.74
     - 88.76 / 95.74
     - 113.24 / 121.73
     - 113.24 / 121.73
   * - ``clk`` min clock tree path, rise / fall (ps)
     - 101.39 / 104.01
     - 101.39 / 104.01
     - 130.33 / 134.19
     - 130.33 / 134.19
   * - ``clk`` max clock tree path, rise / fall (ps)
     - 128.19 / 132.95
     - 128.19 / 132.95
     - 150.83 / 155.68
     - 150.83 / 155.68

The view that the top used equals, value for value, one written without the
SPEF. The model's hold time of ``scan_in`` is the clock's delay to
``coef_q[19]`` (148.1 ps with wires), less the data delay from the pin to its
SI pin (31.9 ps), plus the flop's hold time (5.5 ps); without wires the
clock's delay was 26 ps shorter.

Flat timing of run P read the scan link from ``scan_in[4]`` into
``u_tile_8`` at -6.2 ps at FF, where the view read +23 ps. From the flat path
(``build/flat/hold_FF.rpt`` of run P) the tile asks 127.9 ps of hold at its
pin: 162.8 ps of clock from the tile's ``clk`` pin to ``coef_q[19]``, with the
late derate and 54.8 ps of slew at the pin, plus 5.4 ps of hold time, less
40.3 ps of data. Against the 95.7 ps of the view that leaves 32 ps, of which
the wires make 26 ps. The rest, about 6 ps, is what a view cannot hold:
``write_timing_model`` sets the derates aside while it writes (OpenSTA,
search/MakeTimingModel.cc, ``saveSdc``), and the view's check takes no slew
at the tile's pins.

The fix
-------

``tile_views.tcl`` now writes the extracted wires to
``6_final_views.spef`` and reads them back, and stops if more than 2% of the
drivers are left without parasitics (142 of 24,643 are, all without a load).
Run on the routed tile, it gives the values of the last column above
(``make -C $FLOW_HOME ... run RUN_SCRIPT=flow/scripts/tile_views.tcl
CORNERS=FF``, 25 s). With the ``read_spef`` line taken out of a copy of the
script, the same run stops::

    Error: tile_views_noread.tcl, 48 parasitics of .../6_final_views.spef reach too few drivers: 24643 of 24643 left unannotated

The port and clock ECO delayed tile pins under 40 ps of hold to cover the
32 ps; with wires in the views it delays those under 15 ps
(``TOP_ECO_TILE_HOLD_MARGIN``), which covers the 6 ps left.

Run P against the corrected views
---------------------------------

``signoff run signoff/mothwort_eq.toml --only timing`` on run P's database,
with the three views written again by the fixed script (files of commit
40f5a42, 4 jobs, 12 min):

::

    FAIL  electrical   11 of 13 items passed, 198 s
            fail slew/func/SS: 1 pins over; worst u_tile_5/win_data[45] 0.3248 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_tile_5/win_data[45] 0.3248 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 199 s
            fail hold/func/FF: -0.002856 ns (at least 0), scan_in[4] to u_tile_8/scan_in; 1 of 17065 endpoints miss, by 0.002856 ns in all
            fail hold/shift/FF: -0.002856 ns (at least 0), scan_in[4] to u_tile_8/scan_in; 1 of 16755 endpoints miss, by 0.002856 ns in all
    PASS  corners      11 of 11 items passed, 199 s
    PASS  constrained  19 of 19 items passed, 714 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  exceptions   3 of 3 items passed, 715 s
    PASS  sdc          21 of 21 items passed, 716 s
    figures: period_ns=1 setup_slack_ns=0.011357 hold_slack_ns=-0.002856 timed_endpoints=35252 exceptions=24 excepted_endpoints=6362 max_delays_ns=11

So run P's sign-off pass rested on the views without wires. Read against
the corrected views, run P misses hold by 2.9 ps on the scan link that flat
timing found (-6.2 ps flat), and the slew limit by 4.8 ps at one window pin
of ``u_tile_5``: the corrected view gives each input pin the capacitance of
its wire inside the tile, so the top's driver sees more load. Setup (+11.4
ps at SS), port skew (24.6 ps) and the clock checks are unchanged.
