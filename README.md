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
receives in [doc/integration.rst](doc/integration.rst), the release notes
of versions 1.0 and 1.1 in [doc/release-1.0.rst](doc/release-1.0.rst) and
[doc/release-1.1.rst](doc/release-1.1.rst), and the draft note of 1.1.1,
which is not released, in [doc/release-1.1.1.rst](doc/release-1.1.1.rst).
The runs and their records are in [runs/README.rst](runs/README.rst).

## Status

- **Release 1.1 is the last finished layout.** It is signed off at both
  levels: run W, the 1.0 database through the output drive ECO, with the
  files of commit 606f449 (doc/release-1.1.rst). Its layout is of the RTL
  before commit b9c1973, so it keeps the LMS step `(g * 256) >>> mu`,
  which for `mu` above 8 floors every small negative gradient sum to -1
  and lets the taps drift on a clean channel.
- **Release 1.1.1 is not finished.** It mends the LMS step
  (`step(g) = sgn(g) * ((|g| * 256) >> mu)`; the specification, LMS engine)
  in the RTL, the model and the tests (commits b9c1973 and 4d330d6); the
  tile is unchanged. Its last layout, run Y with its output drive ECO
  (files of commit c815d51), fails flat timing:

  | Check | Limit | Run Y with its output drive ECO |
  |---|---|---|
  | Flat setup, SS | slack at least 0 | FAIL, -13.8 ps, `scan_in[7]` to `u_tile_14/coef_q[19]` (SI) |
  | Flat hold, FF | slack at least 0 | FAIL, -6.1 ps, `u_lms.coef_data[64]` to `u_tile_3/coef_q[64]` (D) |
  | Full sign-off, `signoff/mothwort_eq_drive.toml` | SIGNOFF PASS | not run (only `--only frozen,timing`, all 9 checks pass) |
  | Workload power, `make power` | idle at most 15%, partial at most 40% | not run |
  | Hand-off views and read-back, `make handoff` | every comparison within 3 ps | not run |

  Run Y's databases are no longer on the build machine. Run AA
  (runs/mothwort_eq_run_AA.rst) builds both levels again from committed
  files (files of commit d69d29a for the closing stages): its tile signs
  off as run Y's (SIGNOFF PASS, 28 checks), and its 1.0 database of the
  top has finished all closing stages, with two that run Y did not have:
  the port and clock ECO relaid the repeaters of `scan_in[7]` to
  `u_tile_14` (its routing ended with 0 violations), and the flat timing
  ECO (`make -f flow/mothwort_eq.mk eco-flat`) swapped five clock trunk
  buffers ahead of `u_tile_3` to SLVT. On that database the project's flat
  timing check (`scripts/flat_timing.sh` with the files of commit b91ab91,
  run on the 1.0 database with `FLAT_OUT=build/flat_1.0`;
  runs/flat_timing_AA.txt) reads Flat timing
  PASS: setup +19.5 ps at SS, hold +13.2 ps at SS and +2.2 ps at FF
  (`u_tile_3/coef_q[64]`), port skew -25.9 ps. The output drive ECO on
  it, the full sign-off, `make flat-timing` and the other own checks on
  the output drive database, workload power and `make handoff` have not
  finished on run AA, so both misses above, of the last finished output
  drive database, still stand, in `signoff/pending` too.
- **Release 1.2** (power recovery; the specification, Power recovery) is
  not released and its work has stopped: its tile's views move port
  timing by up to 4.2 ps against the 1 ps that the top's budgets allow
  (`signoff/pending`, runs/eq_tile_power_X.rst). Its scripts stay in the
  tree outside `make signoff` and CI (`make eco-power-tile`, `views-power`,
  `eco-power-top`, `signoff-power-tile`, `signoff-power-top`,
  `clock-compare`), and last ran with the files of commit 2f9b47d.

**RTL freeze** is declared at commit 18f25c0. The RTL has changed since only
at the top: for the sign-off report lines quoted in commit d94139b (tile
chains wired in the top's RTL, `scan_out` held at 0 outside test mode), and
for the LMS step in commit b9c1973 (release 1.1.1). The outline that 58%
tile utilization gives (the specification, Floorplan) is a bounding box of
602.64 by 301.32 um less its upper-right quarter, an L of 136,190 um2.

## Targets

Each figure names its run. Release 1.0's come from run T (its ECO stage and
own checks with the files of commit d9e573c, its sign-off with those of
commit 5e7a1fa, its views with those of commit c78cc7f). Release 1.1's come
from run W (the ECO, its sign-off, own checks and views with the files of
commit 606f449). Release 1.1.1's come from run Y: the tile rebuilt for it
and the top's sign-off with the files of commit 00faf5c, the output drive
ECO, its partial sign-off (`--only frozen,timing`, not a sign-off) and the
own checks on its database with those of commit c815d51.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.1.1 (not finished) |
|---|---|---|---|---|
| Throughput (`bench_symbols_per_cycle`) | at least 16 | 16 (run T sign-off, both levels) | 16 (run W sign-off) | 16 (run Y top sign-off) |
| Training latency (`bench_training_cycles`) | at most 40 | 35 (run T sign-off) | 35 (run W sign-off) | 35 (run Y top sign-off) |
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7% (run T sign-off), tile 100% (run Q) | as 1.0: the RTL is the same | coverage check PASS (run Y top sign-off) |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent (run T sign-off, `make proofs`) | mutants check PASS (run W sign-off) | mutants check PASS; the survivor is the same, proved equivalent (run Y top sign-off) |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (tile sign-off, clean checkout) | the same tile | the same tile RTL |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (run Q); `--release` SIGNOFF PASS, 28 checks with the lock (run Q's tile, configuration of commit b0228c3) | SIGNOFF PASS, 28 checks with the lock, on run U's tile (configuration of commit 606f449) | SIGNOFF PASS, 28 checks with the lock, on run Y's tile |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +40.6 ps (tile sign-off, run Q) | the same tile | +40.6 ps (run Y's tile) |
| Hold, tile, SS, TT and FF | at least 0, plan 6 ps | +9.8 ps (TT), +10.1 ps (SS), +10.6 ps (FF) (tile sign-off, clean checkout) | the same tile | +9.81 ps (run Y's tile) |
| Static IR drop, tile | at most 1.0% | 0.43% (VDD), 0.40% (VSS) (tile sign-off, clean checkout) | the same tile | within the limit (run Y's tile sign-off) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock; `--release` SIGNOFF PASS, 30 checks (run T) | SIGNOFF PASS, 30 checks with the lock; `--release` SIGNOFF PASS, 31 checks (run W, `signoff/mothwort_eq_drive.toml`); the 1.0 configuration still passes on run U (30 checks) | top alone (`signoff/mothwort_eq.toml --record`) SIGNOFF PASS, 29 checks with the lock; with its output drive (`signoff/mothwort_eq_drive.toml`) not run |
| Frozen against the top | logic, pins, pin order, outline, clock tree and placement kept | | all kept; 703 cells added, 0 removed, resized or moved, 1,259 nets routed again (run W sign-off) | all kept; 629 cells added, 0 removed, resized or moved, 1,193 nets routed again (partial run) |
| Setup, top, SS, TT and FF, both modes | slack at least 0; the ECO keeps 10 ps | +13.5 ps (func, SS) (run T sign-off) | +13.5 ps (func, SS) (run W sign-off) | +19.6 ps (func, SS) (top sign-off and partial run) |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +3.0 ps (FF) (run T sign-off) | +3.0 ps (FF) (run W sign-off) | +0.5 ps (FF, `u_tile_3/coef_data[64]`) (top sign-off); +0.6 ps (partial run) |
| Output setup and hold, SS to FF | positive | | +104.2 ps and +55.5 ps (run W sign-off) | +112.3 ps (SS) and +67.5 ps (FF) (partial run) |
| Port skew, top | at most 50 ps | 23.5 ps; flat -20.6 ps at SS (run T) | 23.5 ps; flat -22.1 ps at SS (run W) | 31.5 ps (top sign-off and partial run); flat -20.8 ps at SS |
| Clock slew, top | at most 60 ps | 38.3 ps (run T sign-off) | 38.3 ps (run W sign-off) | 34.0 ps (top sign-off and partial run) |
| Static IR drop, top | at most 2.0% | 1.85% (VSS), 1.51% (VDD) (run T sign-off) | 1.85% (VSS), 1.51% (VDD) (run W sign-off) | 1.99% (VSS), 1.60% (VDD) (top sign-off); with the output drive not run |
| Top DRC, LVS, routing | clean | clean; run Q's router 0 violations (run T sign-off) | clean (run W sign-off) | clean (top sign-off); with the output drive not run |
| Output transition, 10 fF, SS, TT and FF | 1.1: at most 100 ps (the ECO's own target) | 367.8, 330.3 and 309.0 ps; 284 of 556 over 100 ps at SS (`make output-drive-1.0`, run U) | 75.9, 61.4 and 56.8 ps; none over 100 ps (`make output-drive`, run W) | 74.9, 55.9 and 50.0 ps; none over 100 ps (`make output-drive`) |
| Output transition, budget loads, SS | not in the specification; the kit's cells take 320 ps | 312.4 ps (`soft_data[484]`, 5 fF); run Q 331.1 ps (run T output slew ECO) | 65.9 ps at worst (`reg_rdata[13]`, 10 fF), 54.5 ps with 5 fF (run W) | |
| Drive stage slew, 10 fF, SS | 1.1: at most 224 ps (the flow's slew margin) | 279.1 ps, 23 outputs over (run U) | 209.2 ps (run W) | 167.7 ps (`make output-drive`) |
| Power at TT, full load | | 207.9 mW (sign-off), 212.35 mW (own workload run, of which 181.00 mW in the tiles) (run T) | 208.3 mW (sign-off), 212.72 mW (own workload run, of which 181.00 mW in the tiles) (run W) | 207.5 mW (top sign-off); own workload run not run |
| SLVT share | at most 32% | 1.29% (`make figures`, run T) | 1.29% (`make figures`, run W) | 1.59% (`make figures`) |
| Idle and partial-load power against full load | at most 15% and 40% | 4.35% and 28.10% (`make power`, run T) | 4.35% and 28.10% (`make power`, run W) | not run |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS (run T) | top 9 chains PASS (run W) | top 9 chains PASS |
| No control output unknown after reset | none | PASS on the RTL and on run T's netlists | PASS on run W's netlists | PASS on the netlists |
| Flat timing | slack at least 0 | setup +11.6 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF); inside the tiles +10.3 ps at FF (run T) | setup +13.5 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF); inside the tiles +10.3 ps at FF (run W) | FAIL: setup -13.8 ps (SS), hold -6.1 ps (FF), as above; hold +13.4 ps (SS); inside the tiles +10.4 ps at FF. Run AA's 1.0 database, before its output drive: PASS, setup +19.5 ps (SS), hold +13.2 ps (SS) and +2.2 ps (FF), inside the tiles +10.4 ps at FF (runs/flat_timing_AA.txt) |
| Placed cells | about 418,000 | 448,013 (16 x 24,236 + 60,237), no fill or taps (run T) | 448,716 (16 x 24,236 + 60,940) (run W) | 448,670 (16 x 24,236 + 60,894) (`make figures`) |
| Synthesized top | | 45,084 cells as sign-off counts them (run T) | the same netlist | 45,421 cells as sign-off counts them (run Y top sign-off) |
| Hand-off read-back | every comparison within 3 ps | all pass: inputs within 0.01 ps, outputs within 0.4 ps of flat timing (run T) | all 92 pass: inputs within 0.01 ps, outputs within 0.3 ps of flat timing (run W) | not run |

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
checks on the tile and the top with its ECO. It runs outside CI. Started
again on the same build folder after a cut, it continues from the last
saved stage: the tile's views are written again only for a newer routed
tile, each closing stage starts again from its saved inputs, and a check
that passed on a database is not run again on it. Its length at this
commit has not been measured. Among run Y's stages
(runs/mothwort_eq_run_Y.rst), each beside other work, the top's global
routing and repair took 2 h 18 min, its detailed routing 2 h 26 min, the port and clock
ECO 3 h 38 min, the output drive ECO 3 h 38 min and the top's sign-off
3 h 8 min. Detailed routing of the top peaked at 31.2 GB and the port and
clock ECO at 34.5 GB (run Y), so run nothing of that size beside them.
Thread counts are pinned in the Makefile (tile 6, top 8 to global routing
and 12 from detailed routing, the ECO 8), so that a rebuild repeats its
result.

`make handoff` builds the views that chip integration receives into
`build/handoff` from the released routed databases (unless
`HANDOFF_TOP_RESULTS`, `HANDOFF_TILE_RESULTS` and `HANDOFF_TILE_VIEWS` name
others), and reads them back (about 40
minutes at `HANDOFF_THREADS=6`).

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-final`, `make views` | the tile to GDS, and its abstract and timing views (one corner a session) |
| `make top-final` | the top to GDS on the routed tile's views, then its closing stages once (`eco-all`: setup ECO, port and clock ECO with routing, setup ECO, hold ECO, output slew ECO, flat timing ECO) |
| `make eco-drive` | the output drive ECO of release 1.1: a buffer by every output pin on a copy of the top's final database, in `build/eco_drive` |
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
| `make -f flow/mothwort_eq.mk eco`, `eco-ports`, `eco-hold`, `eco-outputs`, `eco-flat` | one closing stage on the filled database: SLVT swaps for setup; trunk balance, port buffers, port path repeaters, far clock wires and hold buffers with routing of the changed nets and their neighbours' nets; capture-side clock buffer swaps for hold; SLVT swaps of the drivers of output pins over 280 ps at SS; threshold voltage swaps of the top's cells chosen on the design timed flat |
| `make -f flow/mothwort_eq.mk port-path-trial` | the port path repeaters tried on the global routing database, on placement estimates, written nowhere |

`build/` holds every result and is not committed. Point it at a large disk
before a long run, creating the folder first, since a link to a missing
folder stops the first stage:

    mkdir -p /var/cache/mothwort/build
    ln -s /var/cache/mothwort/build build
