# Mothwort-EQ

Mothwort-EQ is the 2x2 MIMO equalizer of one wavelength of a burst-mode
coherent optical receiver (DP-16QAM at 16 GBd). Each 1.0 GHz cycle it takes 32
half-symbol samples per polarization, filters 16 symbol positions through a
butterfly of complex 5-tap FIRs, and delivers 16 soft symbols per
polarization. Each packet trains the filters from its QPSK preamble
(correlator and 2x2 inverse), and sign-error LMS then tracks the link. The
block is 16 hardened tiles (`eq_tile`) under a top (`mothwort_eq`) in ASAP7,
with an L-shaped outline that leaves the upper-right quarter to the FEC
decoder.

![Top level routed, run W (release 1.1), with its 16 tiles drawn as boxes](runs/mothwort_eq_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), what chip integration
receives in [doc/integration.rst](doc/integration.rst), and the release notes
of versions 1.0 and 1.1 in [doc/release-1.0.rst](doc/release-1.0.rst) and
[doc/release-1.1.rst](doc/release-1.1.rst).

## Status

The LMS engine's step is mended in the RTL, the model and the
specification (commit b9c1973): `step(g) = sgn(g) * ((|g| * 256) >> mu)`,
whose magnitude rounds toward zero, so that a small step no longer drifts
the accumulators off a clean channel above `mu` = 8. The change is in the
top (`u_lms`); the tile is untouched. It makes release 1.1.1, which is not
released: its top is built and signed off, and its output drive ECO has
given a routed database, whose full sign-off has not been run and whose
flat timing misses by 13.8 ps (setup) and 6.1 ps (hold).

- The model's self-check runs a clean channel at every `mu` from 9 to 15
  with 20,000 payload beats and finds no wrong decision; with the old
  floor it failed at `mu` 12 to 15 (up to 37% of the decisions wrong).
  `lms_rail` and `reset_both` have new expected data and unchanged
  stimulus; on the RTL before the change the bench fails both of them.
- The top was built again from the mended RTL (run Y,
  runs/mothwort_eq_run_Y.rst) on the tile of every release, rebuilt with
  the Makefile's thread count, whose sign-off reads SIGNOFF PASS with 28
  checks. Detailed routing ended with 0 violations after 2 h 26 min. Its
  port and clock ECO's routing stopped twice on a pin without an access
  point (DRT-1231) on registers that it had not touched; since commit
  921f990 it routes again the nets of the cells beside its new cells and
  the net of such a pin, and so ended, after 64 passes, with 409 of the
  router's own markers, most of them the tree's double spacing between
  gated clock nets and rails at pins 25 nm from the rail. Sign-off's
  routing check reads 0 violations and 0 shorts on that database.
- `signoff run signoff/mothwort_eq.toml --record` on run Y's final
  database: SIGNOFF PASS, 29 checks with the lock (files of commit
  00faf5c; runs/mothwort_eq_signoff_Y.txt). Setup +19.6 ps at SS, hold
  +0.5 ps at FF, port skew 31.5 ps, clock slew 34.0 ps, static drop 1.99%
  (VSS) and 1.60% (VDD), power 207.5 mW at TT, DRC, LVS and routing clean.
  `runs/signoff.csv` holds this run's figures for `mothwort_eq`.
- The output drive ECO on run Y stopped at its first start (files of
  commit 00faf5c) on one short between the new wire of `reg_rdata[3]` and
  a held leaf clock net, since the new buffer's output pin lay under that
  net's M2 wire and clock nets are never laid again. Since commit fc9b250
  the ECO moves a new cell whose signal pin lies under a clock wire on M2
  before it routes. With the files of commit c815d51 it then ended
  (21:53 to 01:59): 556 pin buffers and 73 repeaters, three new cells
  moved off clock wires, 1,185 nets routed with 0 violations after two
  rounds, 8 held nets laid again, new wires beside clock wires for 0.207 um
  at most, and the router's checker 0 markers (runs/mothwort_eq_run_Y.rst,
  "Output drive ECO, second start").
- `signoff run signoff/mothwort_eq_drive.toml --only frozen,timing` on
  that database (SIGNOFF PARTIAL, all 9 checks run passed): frozen keeps
  logic, pins, pin order, outline, clock tree and placement, with 629
  cells added, 0 removed, resized or moved, and 1,193 nets routed again;
  setup +19.6 ps (SS), hold +0.6 ps (FF), port skew 31.5 ps, clock slew
  34.0 ps. The full run (DRC, LVS, routing, power, drop, equivalence and
  the rest), `--record` and `--release` have not been run.
- Own checks on that database (`make -k scan-shift-top four-state-gates
  flat-timing figures ...`): scan shift of the top's 9 chains PASS,
  four-state after reset on the gates PASS, layout figures PASS (SLVT
  share 1.59%, 448,670 placed cells: 16 x 24,236 + 60,894), output drive
  PASS (worst transition with 10 fF 74.9 ps at SS). Flat timing
  FAILS: setup -13.8 ps at SS from `scan_in[7]` (400 ps input budget)
  through the top's repeaters to the first chain flop of `u_tile_14`
  (`coef_q[19]`, SI), and hold -6.1 ps at FF from `u_lms.coef_data[64]`
  to `u_tile_3/coef_q[64]` (D), the path on which sign-off reads +0.6 ps
  at the tile's pin from the tile's views. Both paths come from run Y's
  top and not from the ECO, which touched only output nets; the flat
  check was not run on run Y before the ECO. Flat port skew passes
  (-20.8 ps at SS).
- The port and clock ECO now lays again the repeaters of any path from an
  input port to a tile pin under 10 ps of setup (commit 8124d01); on run Y
  no such path was left after detailed routing. The tile's GDS is merged
  only when missing or older than its final DEF (commit 5f06189).

Open for 1.1.1: the two flat timing misses above (a hold stage on
`coef_data[64]` into `u_tile_3` and a faster link from `scan_in[7]` to
`u_tile_14`, as a scripted ECO on the routed database), then the full
`signoff run` on `signoff/mothwort_eq_drive.toml` (`--record`, then
`--release`), the own checks again, workload power and `make handoff` on
the final database, the release note
(doc/release-1.1.1.rst is its draft), the placed cell count of the
specification, and the rows of the targets table that need the final
database. Release 1.1 (run W) stays the
released design; its layout is of the RTL before the change, so it keeps
the floor step.

Release 1.2 (power recovery; the specification, Power recovery) is not
released, and its work has stopped. Its scripts stay in the tree outside
`make signoff` and CI (`make eco-power-tile`, `views-power`,
`eco-power-top`, `signoff-power-tile`, `signoff-power-top`,
`clock-compare`), and ran with the files of commit 2f9b47d (attempt 9)
and 75f6c37 (port path nets guarded, not routed). What they gave on the
1.1 databases (runs/eq_tile_power_X.rst, runs/power_breakdown_W.rst):

- The tile's ECO resized 6,208 of 24,236 cells in place and routed their
  12,850 nets with every other wire held (attempt 9). Its sign-off
  (`signoff/eq_tile_power.toml --record` and `--release`) passed: power
  10.177 mW against 11.047 mW, setup +17.5 ps, hold +9.2 ps; its rows in
  runs/signoff.csv are that run's.
- Its views moved the tile's port arcs by up to 4.2 ps at SS against the
  1 ps that the top's budgets allow (`signoff/pending`, `tile_views`).
  Keeping the nets beside the port path nets as routed would leave an
  estimated 8 mW of the 10.7 mW that the 202.0 mW target needs.
- With that tile, `make power`'s script gave 198.775 mW at full load
  against 1.1's 212.716 mW, and the own checks passed with the scripts of
  commit 4cc8bc1. The 1.2 top's sign-off failed only `frozen` and `goals`,
  since its database was the 1.1 database byte for byte
  (`signoff/pending`).

Release 1.1 is signed off: the 1.0 database through the output drive ECO
(run W, runs/mothwort_eq_drive_W.rst). Release 1.0 stays signed off at both
levels; its top is run T (run Q's database through the output slew ECO),
and run U rebuilt it from the 1.0 release commit c0c1691 with every figure
equal.

Release 1.1 (the specification, Output drive; doc/release-1.1.rst):

- Run W: `eco/drive_outputs.tcl` with the files of commit 606f449 on a copy
  of run U's final 1.0 database, 37 min 35 s. It put a buffer by each of the
  556 output pins (364 BUFx2, 128 BUFx3, 10 BUFx4, 21 BUFx4f, 33 BUFx6f)
  and 147 BUFx4 repeaters on the longer wires from the 1.0 drivers, routed
  the 1,259 changed nets with every other wire held, and routed 4 of them
  again after the router's checker named two held nets beside them.
- `signoff run signoff/mothwort_eq_drive.toml --record`: SIGNOFF PASS, 30
  checks with the lock. Frozen: logic, pins, pin order, outline, clock tree
  and placement unchanged; 703 cells added, 0 removed, resized or moved;
  1,259 nets routed again. Setup +13.5 ps (SS), hold +3.0 ps (FF), output
  setup +104.2 ps, output hold +55.5 ps, static drop 1.85%, DRC, LVS and
  routing clean (runs/mothwort_eq_signoff_W.txt). `--release` against that
  record, with `signoff/pending` empty: SIGNOFF PASS, 31 checks.
- Own output drive check (`make output-drive`), PASS: with 10 fF the worst
  output transitions in 75.9 ps at SS, 61.4 ps at TT and 56.8 ps at FF
  (1.0: 367.8, 330.3 and 309.0 ps; 284 of 556 outputs over 100 ps at SS),
  every drive stage pin under 224 ps (209.2 ps at SS), output setup and hold
  positive at every corner. With the budget's 5 fF the worst pin is 54.5 ps
  at SS (1.0: 312.4 ps). The release note gives the before-and-after tables.
- Own checks on run W, all PASS: flat timing (setup +13.5 ps at SS, hold
  +10.9 ps at SS and +3.0 ps at FF, port skew -22.1 ps), scan shift of the
  top's 9 chains, four-state after reset on the gates, figures (SLVT share
  1.29%, 448,716 placed cells), workload power at TT (212.72 mW at full
  load, 1.0: 212.35 mW; idle 4.35%, partial 28.10%).
- `make handoff` on run W built every view in 26 min 40 s and its read-back
  passes all 92 comparisons (runs/handoff_W.rst).
- Two faults of the first build (run V) are mended: the ECO's own session
  timed the wires to the new cells as bare pins, so it placed no repeater
  (every timing decision is now made in a session of its own), and its
  routing session, which holds other nets as special wires, did not see
  end-of-line rules between them and new wires (the router's checker now
  reads the new wires on the whole database).
- The 1.0 top's configuration (`signoff/mothwort_eq.toml`, which shares
  its modes, macro, crossings and supply points with the 1.1 configuration)
  on run U's 1.0 database: SIGNOFF PASS, 30 checks with the lock, every
  recorded figure as run T's. Its first run failed levels and record,
  since the tile's GDS had been merged again after the tile's sign-off
  (runs/mothwort_eq_rebuild_U.rst); the tile's sign-off was run again
  (SIGNOFF PASS, 28 checks).
- Open: `make signoff` has not been run end to end on the 1.1 files, so
  its run time with the ECO, and its spread, are not measured. The ECO's
  routing check needed about 31 GB (it now runs in parts, above). The
  router's checker reads 30 markers on single new nets of run W, all by
  the edges of its own 3.99 um squares, which sign-off's routing and DRC
  checks pass. New wires on the track next to nine trunk nets, which the
  trunk's nondefault rule keeps free elsewhere, delay the clock at some
  tiles by coupling (up to 11.9 ps at SS at `u_tile_12`; 3.4 ps on the
  tiles' average; the top's own registers unchanged): every check passes
  with it, flat setup moves from +11.6 to +13.5 ps and flat port skew from
  -20.6 to -22.1 ps (runs/mothwort_eq_drive_W.rst).

The figures below name their run. Release 1.0's come from run T (its ECO
stage and own checks with the files of commit d9e573c, its sign-off with
those of commit 5e7a1fa, its views with those of commit c78cc7f); release
1.1's from run W (the ECO, its sign-off, own checks and views with the
design, flow, check and sign-off files of commit 606f449, which later
commits leave unchanged but for the emptied pending list, read by the
`--release` run, and the Makefile's stamps and `figures` settings, which
the checks were run with).

**RTL freeze** is declared at commit 18f25c0. The RTL has changed since only
at the top: for the sign-off report lines quoted in commit d94139b (tile
chains wired in the top's RTL, `scan_out` held at 0 outside test mode), and
for the LMS step in commit b9c1973 (release 1.1.1). The
outline that 58% tile utilization gives (the specification, Floorplan) is a
bounding box of 602.64 by 301.32 um less its upper-right quarter, an L of
136,190 um2.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Throughput (`bench_symbols_per_cycle`) | at least 16 | 16 (run T sign-off, both levels) | 16 (run W sign-off) |
| Training latency (`bench_training_cycles`) | at most 40 | 35 (run T sign-off) | 35 (run W sign-off) |
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7% (run T sign-off), tile 100% (run Q) | as 1.0: the RTL is the same |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent (run T sign-off, `make proofs`) | mutants check PASS (run W sign-off) |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (tile sign-off, clean checkout) | the same tile |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run Q); `--release` SIGNOFF PASS, 28 checks with the lock (run Q's tile, configuration of commit b0228c3) | SIGNOFF PASS, 28 checks with the lock, on run U's tile (configuration of commit 606f449) |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +40.6 ps (tile sign-off, run Q) | the same tile |
| Hold, tile, SS, TT and FF | at least 0, plan 6 ps | +9.8 ps (TT), +10.1 ps (SS), +10.6 ps (FF) (tile sign-off, clean checkout) | the same tile |
| Static IR drop, tile | at most 1.0% | 0.43% (VDD), 0.40% (VSS) (tile sign-off, clean checkout) | the same tile |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock; `--release` SIGNOFF PASS, 30 checks (run T) | SIGNOFF PASS, 30 checks with the lock; `--release` SIGNOFF PASS, 31 checks (run W, `signoff/mothwort_eq_drive.toml`); the 1.0 configuration still passes on run U (30 checks) |
| Frozen against 1.0 | logic, pins, pin order, outline, clock tree and placement kept | | all kept; 703 cells added, 0 removed, resized or moved, 1,259 nets routed again (run W sign-off) |
| Setup, top, SS, TT and FF, both modes | slack at least 0; the ECO keeps 10 ps | +13.5 ps (func, SS) (run T sign-off) | +13.5 ps (func, SS) (run W sign-off) |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +3.0 ps (FF) (run T sign-off) | +3.0 ps (FF) (run W sign-off) |
| Port skew, top | at most 50 ps | 23.5 ps; flat -20.6 ps at SS (run T) | 23.5 ps; flat -22.1 ps at SS (run W) |
| Clock slew, top | at most 60 ps | 38.3 ps (run T sign-off) | 38.3 ps (run W sign-off) |
| Static IR drop, top | at most 2.0% | 1.85% (VSS), 1.51% (VDD) (run T sign-off) | 1.85% (VSS), 1.51% (VDD) (run W sign-off) |
| Top DRC, LVS, routing | clean | clean; run Q's router 0 violations (run T sign-off) | clean (run W sign-off) |
| Output transition, 10 fF, SS, TT and FF | 1.1: at most 100 ps (the ECO's own target) | 367.8, 330.3 and 309.0 ps; 284 of 556 over 100 ps at SS (`make output-drive-1.0`, run U) | 75.9, 61.4 and 56.8 ps; none over 100 ps (`make output-drive`, run W) |
| Output transition, budget loads, SS | not in the specification; the kit's cells take 320 ps | 312.4 ps (`soft_data[484]`, 5 fF); run Q 331.1 ps (run T output slew ECO) | 65.9 ps at worst (`reg_rdata[13]`, 10 fF), 54.5 ps with 5 fF (run W) |
| Drive stage slew, 10 fF, SS | 1.1: at most 224 ps (the flow's slew margin) | 279.1 ps, 23 outputs over (run U) | 209.2 ps (run W) |
| Output setup and hold, budgets, SS to FF | positive; the ECO keeps 10 and 5 ps | +124.9 ps and +46.5 ps (run U) | +104.1 ps and +55.5 ps (run W) |
| Power at TT, full load | | 207.9 mW (sign-off), 212.35 mW (own workload run, of which 181.00 mW in the tiles) (run T) | 208.3 mW (sign-off), 212.72 mW (own workload run, of which 181.00 mW in the tiles) (run W) |
| SLVT share | at most 32% | 1.29% (`make figures`, run T) | 1.29% (`make figures`, run W) |
| Idle and partial-load power against full load | at most 15% and 40% | 4.35% and 28.10% (`make power`, run T) | 4.35% and 28.10% (`make power`, run W) |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS (run T) | top 9 chains PASS (run W) |
| No control output unknown after reset | none | PASS on the RTL and on run T's netlists | PASS on run W's netlists |
| Flat timing | slack at least 0 | setup +11.6 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF); inside the tiles +10.3 ps at FF (run T) | setup +13.5 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF); inside the tiles +10.3 ps at FF (run W) |
| Placed cells | about 418,000 | 448,013 (16 x 24,236 + 60,237), no fill or taps (run T) | 448,716 (16 x 24,236 + 60,940) (run W) |
| Hand-off read-back | every comparison within 3 ps | all pass: inputs within 0.01 ps, outputs within 0.4 ps of flat timing (run T) | all 92 pass: inputs within 0.01 ps, outputs within 0.3 ps of flat timing (run W) |

Release 1.1.1's top alone (run Y, before its output drive ECO), from
`signoff run signoff/mothwort_eq.toml --record` with the files of commit
00faf5c (runs/mothwort_eq_signoff_Y.txt); the rows of the output drive,
the own checks and the hand-off are open:

| Target | Limit | Release 1.1.1 top (run Y) |
|---|---|---|
| Throughput, training latency | at least 16, at most 40 | 16, 35 |
| Coverage, mutants, bench | as above | coverage, mutants and bench checks PASS; the survivor is the inverter's, proved equivalent |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock, on the tile rebuilt for run Y |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock |
| Setup, top, SS, TT and FF, both modes | slack at least 0 | +19.6 ps (func, SS) |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +0.5 ps (FF, `u_tile_3/coef_data[64]`) |
| Port skew, top | at most 50 ps | 31.5 ps (SS) |
| Clock slew, top | at most 60 ps | 34.0 ps |
| Static IR drop, top | at most 2.0% | 1.99% (VSS), 1.60% (VDD) |
| Top DRC, LVS, routing | clean | clean; sign-off's router check 0 violations |
| Power at TT, full load | | 207.5 mW (sign-off) |
| Synthesized top | | 45,421 cells as sign-off counts them (45,437 in the flow's synthesis report) |

Release 1.1.1's top with its output drive ECO (run Y, the ECO with the
files of commit c815d51), from `signoff run signoff/mothwort_eq_drive.toml
--only frozen,timing` (a partial run, not a sign-off) and the own checks;
the full sign-off, workload power and hand-off rows are open:

| Target | Limit | Release 1.1.1 with its output drive (run Y) |
|---|---|---|
| Frozen against the top | logic, pins, pin order, outline, clock tree and placement kept | all kept; 629 cells added, 0 removed, resized or moved, 1,193 nets routed again (partial run) |
| Setup, top, SS, TT and FF, both modes | slack at least 0; the ECO keeps 10 ps | +19.6 ps (func, SS) (partial run) |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +0.6 ps (FF, `u_tile_3/coef_data[64]`) (partial run) |
| Output setup and hold, SS to FF | positive | +112.3 ps (SS) and +67.5 ps (FF) (partial run) |
| Port skew, clock slew | at most 50 ps, 60 ps | 31.5 ps, 34.0 ps (partial run) |
| Flat timing | slack at least 0 | FAIL: setup -13.8 ps (SS, `scan_in[7]` to `u_tile_14`), hold -6.1 ps (FF, `u_lms.coef_data[64]` to `u_tile_3/coef_q[64]`); flat port skew -20.8 ps at SS |
| Scan shift, every chain | all chains shift | top 9 chains PASS |
| No control output unknown after reset | none | PASS on the netlists |
| SLVT share | at most 32% | 1.59% (`make figures`) |
| Placed cells | about 418,000 | 448,670 (16 x 24,236 + 60,894) (`make figures`) |
| Output transition, 10 fF, SS, TT and FF | at most 100 ps | 74.9, 55.9 and 50.0 ps; none over 100 ps; drive stage slew 167.7 ps at SS (`make output-drive`, PASS) |

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, which is the project's sign-off; only its
  SIGNOFF PASS counts.
- OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with the
  ASAP7 platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
  Verilog, KLayout, and Python 3 with NumPy and pytest.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks and the case check, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile flow through
placement, `signoff run --early` on the placed tile and on the synthesized
top, the flow checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), the floorplan and scan check, and the
proof that the inverter's surviving mutant is equivalent (`make proofs`,
record in runs/inverter_shift.rst).

`make -k -j 4 signoff JOBS=4` rebuilds both levels from a clean checkout to
GDS, applies the output drive ECO to a copy of the top, runs `signoff` on
the tile, the top and the top with its ECO, and then the design's own
checks on the tile and the top with its ECO. Started
again on the same build folder after a cut, it
continues from the last saved stage: the tile's views are written again only
for a newer routed tile, each closing stage starts again from its saved
inputs, and a check that passed on a database is not run again on it. It
runs outside CI. Run Q took about 5.5 hours on 15 cores and 47 GB
(runs/mothwort_eq_clean_Q.rst), and a later rebuild of commit c0c1691 had
not finished after 7.5 hours; run U's stage times are in
runs/mothwort_eq_rebuild_U.rst (the top's detailed routing 1 h 32 min, the
closing stages about 1 h 30 min). On top of the 1.0 build, the ECO took
37 min 35 s (run W), the 1.1 sign-off 36 min 28 s, and the tile's sign-off
5 min 12 s, each beside other work. The whole run at this commit has not
been timed, so its length and spread are not known. Detailed routing of the
top needs about 28 GB, and the routing session of the tile's power ECO up
to 26 GB (run X), so run nothing of that size beside either; the ECOs'
routing check now runs in parts and stays under 5 GB. Thread counts are pinned in the Makefile (tile 6,
top 8 to global routing and 12 from detailed routing, the ECO 8), so that a
rebuild repeats its result.

`make handoff` builds the views that chip integration receives into
`build/handoff` from the released routed databases (unless
`HANDOFF_TOP_RESULTS`, `HANDOFF_TILE_RESULTS` and `HANDOFF_TILE_VIEWS` name
others), and reads them back (about 40
minutes at `HANDOFF_THREADS=6`).

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-final`, `make views` | the tile to GDS, and its abstract and timing views (one corner a session) |
| `make top-final` | the top to GDS on the routed tile's views, then its closing stages once (`eco-all`: setup ECO, port and clock ECO with routing, setup ECO, hold ECO, output slew ECO) |
| `make eco-drive` | release 1.1: a buffer by every output pin on a copy of the 1.0 database, in `build/eco_drive` |
| `make eco-power-tile`, `make views-power`, `make eco-power-top` | release 1.2: the power ECO on a copy of the tile in `build/eco_power_tile`, its views in `build/views_power`, and the 1.2 top in `build/eco_power_top` |
| `make signoff-tile`, `make signoff-top`, `make signoff-drive` | `signoff run` on the tile, the top, or the top with its output drive ECO |
| `make signoff-power-tile`, `make signoff-power-top` | `signoff run` on the 1.2 tile and top |
| `make power-breakdown`, `make clock-compare` | full-load power by level, unit, class and master; clock nets and flat clock arrivals of 1.2 against the released databases |
| `make output-drive`, `make output-drive-1.0` | transition at every output pin with 10 fF and the budget loads at SS, TT and FF, slew inside the output paths, output setup and hold, with or without the output drive ECO |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlists |
| `make four-state` | four-state run after reset, on the RTL and the final netlists |
| `make power` | the three power workloads at TT on the extracted final netlists |
| `make flat-timing`, `make figures` | flat timing across the hierarchy; SLVT share, utilization and port skew |
| `make handoff`, `make handoff-check` | views for chip integration, and their read-back against the layout |
| `make -f flow/eq_tile.mk <stage>`, `make -f flow/mothwort_eq.mk <stage>` | any stage of one level |
| `make -f flow/mothwort_eq.mk eco`, `eco-ports`, `eco-hold`, `eco-outputs` | one closing stage on the filled database: SLVT swaps for setup; trunk balance, port buffers, port path repeaters, far clock wires and hold buffers with routing of the changed nets and their neighbours' nets; capture-side clock buffer swaps for hold; SLVT swaps of the drivers of output pins over 280 ps at SS |
| `make -f flow/mothwort_eq.mk port-path-trial` | the port path repeaters tried on the global routing database, on placement estimates, written nowhere |

`build/` holds every result and is not committed. Point it at a large disk
before a long run, creating the folder first, since a link to a missing
folder stops the first stage:

    mkdir -p /var/cache/mothwort/build
    ln -s /var/cache/mothwort/build build
