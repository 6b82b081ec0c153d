Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. They worked concrete cases
through it and reported the faults below, each with the case that fails. A
second reading of the plan added S1 to S5. The top's clock plan was redrawn
during closure (the specification, Clock trees) and reviewed the same way,
which added C1 to C6. The table gives the fix that is
now in the specification and the test or run that covers each case. Bench
runs are named as in ``design.json`` (``+test=NAME``), model checks are in
``model/test_model.py``, and flow checks are run by ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The LMS engine pairs the error of beat n with the window of beat n+1
       when the window delay is one short, so the taps take uncorrelated
       updates and drift.
     - high
     - The window of the rotating position is delayed from stage B by exactly
       the 6 cycles that the error takes.
     - Bench ``workload`` (a slowly rotating channel tracked by LMS, every
       output compared with the model). Model check
       ``test_window_delay_off_by_one``, which tracks clearly worse with a
       delay of 5.
   * - R2
     - Scaling the correlator sums by 1/64 trains a unit channel to twice the
       gain, and sign-error LMS then settles where every decision is an inner
       point.
     - high
     - The sums are scaled so that a unit channel gives ``J = I`` (1024 codes),
       and the slicer levels sit at a unit-gain ``W``.
     - Bench ``training`` (unit channel first, then a scaled and rotated one);
       model checks ``test_unit_channel_inverse`` and
       ``test_unit_channel_trains``.
   * - R3
     - The bank samples address and data before the 4 ns input budget has
       ended, which timing does not see across the asynchronous boundary.
     - high
     - Every ``reg_`` input is registered on ``reg_clk``; the request rises one
       ``reg_clk`` cycle after the hold registers load; the hold registers
       reach ``clk`` under a maximum delay of one core period.
     - Bench ``regport`` with address and data settling 3.9 ns after the
       ``reg_clk`` edge; the maximum delay in the func SDC, seen by
       ``signoff run --early``.
   * - R4
     - After a core reset alone, an acknowledge already in the return
       synchronizer reaches the master for a write the bank no longer holds.
     - high
     - Both sides' handshake registers are cleared by both resets, each side by
       the copies synchronized into its own domain; the interface
       specification states the outcome of a cut access.
     - Bench ``reset_core``, ``reset_reg``, ``reset_both`` and ``cdc_sweep``
       (each reset in each ``reg_clk`` cycle of a transfer, then an access in
       the first cycle after the reset ends).
   * - R5
     - One tile layout cannot have its outputs on both notch edges, and a
       90-degree turn is illegal in ASAP7.
     - high
     - One pin arrangement for all 16 instances, mirrored where it helps; the
       top carries outputs to the nearest inner edge.
     - Floorplan check in CI (pin sides and instance orientations); the
       ``soft_`` output budget in placed timing.
   * - R6
     - ASAP7 has no scan flop with a reset pin, and a gated register misses a
       synchronous reset while its valid is low.
     - medium
     - Synchronous reset everywhere but the reset synchronizers; the reset is
       part of the clock-gate enable of every register with a reset value.
     - Bench ``reset_core`` and ``reset_both`` (a packet right after reset,
       compared bit for bit); gate-level simulation from random starts in
       the full sign-off run (not run yet).
   * - R7
     - Rounding an accumulator near full scale wraps to the most negative
       coefficient, and so does a saturated ``W``.
     - medium
     - Accumulators clamp at plus or minus 32767 and coefficients at plus or
       minus 63; the saturated ``W`` of a singular matrix is specified.
     - Bench ``singular`` (``J = 0``, rank one, near singular) and ``lms_rail``
       (a tap driven to the rail with ``mu = 0``); model check
       ``test_tap_clamps``.
   * - R8
     - At 4 or 5 taps a window that ends on an even sample puts the cursor on
       sample ``2k-2`` while the correlator uses sample ``2k``.
     - medium
     - The window of position k starts at ``2k - c``; at 5 taps position 15
       takes sample 0 of the beat in stage A, or zero when that beat is not
       valid.
     - Model check ``test_cursor_on_time`` at 3, 4 and 5 taps; bench and model
       at the chosen ``TAPS``.
   * - R9
     - Hold repaired to +2 ps inside a tile reads -2 to -4 ps in flat timing.
     - medium
     - One buffer at the tile's clock pin drives the whole tree, so that the
       top's clock wire into a tile is common to every path inside it. The
       tile keeps 6 ps of hold at sign-off (13 ps in its repair); the
       project's own flat timing covers every path at SS and FF.
     - Flat timing of run L with tile run E: hold inside the tiles within
       0.3 ps of the tile alone (``runs/eq_tile_clock_entry.rst``).
   * - R10
     - The top's own logic does not fit 18,000 cells with twelve multipliers in
       flight.
     - medium
     - One shared complex multiplier serves every inverter step; the top is
       budgeted at about 23,000 placed cells with repeaters on their own line.
     - Cell counts per unit of the first synthesis in ``runs/``, and the
       ``TAPS`` choice made against them. The budget proved low: the
       synthesized top has 45,084 cells and the routed top 60,237, counted
       by unit and by step in the specification (Top cell count).
   * - R11
     - Payload symbols over all cycles of a slot cannot reach 16 per cycle.
     - medium
     - ``symbols_per_cycle`` counts output symbols over the cycles from the
       first to the last output beat of a payload without gaps.
     - Bench ``workload`` prints the figure and the locked goal reads it; the
       bench fails when a payload beat is dropped or stalled.
   * - S1
     - A reset of one domain clears the other domain's handshake registers
       asynchronously, so a bank write enable can fall inside the setup window
       of a running core and land partly.
     - high
     - Each reset is synchronized into both domains and clears the handshake
       registers synchronously; address and data registers are not reset.
     - Bench ``cdc_sweep`` (write cut at each ``reg_clk`` cycle, the word read
       back whole or unchanged); the crossing structure in ``signoff``.
   * - S2
     - A core reset alone during an access leaves the master waiting for an
       acknowledge while the block waits for the request to fall.
     - high
     - A request still held after a core-only reset is performed as a new
       access and acknowledged; only accesses cut by ``reg_rst_n`` go
       unacknowledged.
     - Bench ``reset_core`` and ``cdc_sweep`` (the master holds ``reg_req``
       through the reset and must see its acknowledge).
   * - S3
     - The drop along a tile's M5 straps between the top's M6 crossings is in
       neither level's IR analysis.
     - medium
     - The M6 pattern over the tile is fixed first; the tile's IR analysis is
       fed at the M5 points under those straps.
     - Not built yet: the tile's IR run after routing, fed at the crossing
       points.
   * - S4
     - ``soft_valid`` is undefined for preamble beats and for the rest of a
       packet cut by a reset.
     - medium
     - ``soft_valid`` is high only for payload beats of packets whose start was
       accepted since reset; the flag travels beside the valid pipeline.
     - Bench ``training``, ``reset_core`` and ``backtoback`` (outputs compared
       in every cycle).
   * - S5
     - A preamble changed by eight writes under traffic trains a packet on a
       mix of old and new words.
     - medium
     - Preamble words are staged; a commit bit in CTRL makes the correlator
       take all eight at the next accepted start.
     - Bench ``regport`` (new preamble written and committed under traffic).
   * - C1
     - A BUFx12 stage of the trunk takes about 42 to 45 ps at SS (34 to 37 ps
       of cell delay), not 27, so the tile pins see about 380 to 410 ps at SS
       and the registers 535 to 581 ps. Only the root buffer is common to a
       top register and a tile register, so 5% OCV costs about 55 ps of setup
       on a top-to-tile path and asks about 68 ps of data delay for hold at
       FF.
     - medium
     - The figures are taken from the built trunk (46.5 ps a stage at SS and
       26.3 ps at FF), and the repair after the tree and after global routing
       covers the OCV cost at SS and FF.
     - The trunk's report in the clock tree step's log and the stage report
       at SS, TT and FF (runs/mothwort_eq_cts.rst); sign-off slack at the top.
   * - C2
     - With six equal segments a spur's turn does not fall on a buffer, so the
       router lays 34.7 um where 67.2 um was planned, and the tile pins spread
       by 14.8 ps at SS.
     - medium
     - A branch with a spur is split into segments out to the turn and
       segments back, so that a buffer stands at the turn (the lower-left
       branch has four of 63.1 um out and two of 75.3 um back).
     - Tile pin arrivals after the trunk is built: 419.8 to 423.1 ps at SS and
       236.5 to 239.4 ps at FF on run L's placement. Routed lengths are not
       compared yet.
   * - C3
     - Horizontal runs route on M4 and vertical runs on M5, so branches with
       more vertical wire arrive about 5 ps early at SS.
     - low
     - None in the plan. The matching is done on the built tree, and the
       routed arrivals are read from extraction.
     - Tile clock pin arrivals in sign-off and in flat timing of the routed
       top. Not run yet on the new trunk.
   * - C4
     - The floorplan's figures disagree (3,015 um2 at 58% against a core of
       5,412 um2) and a tile mirrored top to bottom has its clock pin 22.2 um
       above its bottom edge, which unbalances its column.
     - low
     - The specification gives the synthesized area that the floorplan script
       reads (3,127 um2, 57.8%). The trunk reads each column's pins and puts
       the column point halfway between them, so a mirrored row keeps equal
       legs. All 16 tiles are placed as drawn.
     - Floorplan check in CI (tile orientation, outline and utilization).
   * - C5
     - No clock slew limit is stated, and repair names corners but not modes:
       a scan link between tiles of different quarters needs about 78 ps of
       data delay for hold at FF in shift mode.
     - low
     - The flow's constraints leave ``scan_en`` free, so the repair after the
       tree and after global routing also mends the shift paths. Clock slew is
       held to the sign-off limit at SS.
     - Sign-off ``slack`` (shift mode at SS and FF) and ``electrical`` at the
       top.
   * - C6
     - The reset release condition is the synchronizer's recovery time, not
       its setup time.
     - low
     - Wording fixed in the specification (Resets).
     - Not a test; the reset benches cover the release edge.

