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

![Top level routed, run T, with its 16 tiles drawn as boxes](runs/mothwort_eq_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), what chip integration
receives in [doc/integration.rst](doc/integration.rst), and the release note
of version 1.0 in [doc/release-1.0.rst](doc/release-1.0.rst).

## Status

Version 1.0 is signed off at both levels. Its top is run T: run Q's database
through the output slew ECO.

Release 1.1, a buffer by every output pin as an ECO on the 1.0 database
(the specification, Output drive), is written but not yet built on the
routed 1.0 database, and not signed off:

- In place: the ECO script (`eco/drive_outputs.tcl`), the routing of its
  changed nets with every other wire held (`eco/route_changed.tcl`), the own
  check of the output pins (`make output-drive`: at most 100 ps with 10 fF
  at SS, TT and FF, 224 ps inside the output paths, positive output setup
  and hold), and the ECO's sign-off configuration
  (`signoff/mothwort_eq_drive.toml`, `[frozen]` on the 1.0 database).
  `make signoff` builds the 1.0 database, then the ECO, and signs off the
  tile, the 1.0 top and the ECO, with the own checks on the 1.1 database.
- Tried: the ECO's placement and sizing on run U's placed top, without
  routing (placement estimates): 556 pin buffers (364 BUFx2, 128 BUFx3, 10
  BUFx4, 21 BUFx4f, 33 BUFx6f), 45 repeaters, worst pin 74.6 ps with 10 fF
  at SS, worst buffer input 179.0 ps. These figures are estimates. The routing procedure on copies of the
  routed tile: 39 port buffers routed in 12 s with every other wire
  unchanged, where a plain incremental route took 1,110 s and laid 45 other
  nets again, the clock among them.
- The own check on run U's routed top before the closing stages, which
  equals run Q's: 331.1 ps at `soft_data[484]` with 5 fF at SS, as run Q,
  and 389.0 ps with 10 fF; 284 of 556 outputs over 100 ps at SS. It fails,
  as the database that the ECO mends should
  (runs/mothwort_eq_drive_trial_U.rst).
- Run V, the ECO on run U's final 1.0 database (35 min 38 s): 556 pin
  buffers, 1,112 nets routed with 0 violations and every other net's wires
  kept. With 10 fF the worst output pin is now 78.5 ps at SS (1.0: 367.8 ps),
  none over 100 ps at SS, TT or FF, and output setup (+102.5 ps) and hold
  (+55.5 ps) stay positive. It misses the flow's 224 ps at the inputs of 18
  pin buffers at SS (304.9 ps at worst), since the ECO placed no repeater:
  with incremental global routing open, its estimate gave the new wires no
  length (runs/mothwort_eq_drive_V.rst). That decision must be remade.
  Sign-off's frozen check holds logic, pins, clock tree and placement (556
  cells added, none moved), and its routing check finds 8 end-of-line
  markers between held and new wires, which the routing session did not see.
- Not run: the rest of `signoff` on 1.1, the own checks other than the
  output drive, and `make handoff` on 1.1.

- Run Q: `make -k -j 2 signoff JOBS=8` on a fresh clone of commit 40f5a42
  with an empty build folder (about 5.5 hours, runs/mothwort_eq_clean_Q.rst)
  rebuilt the tile and the top from synthesis to GDS, ran `signoff` at each
  level (tile SIGNOFF PASS, 27 checks, byte for byte tile run E; top SIGNOFF
  PASS, 29 checks) and then the design's own checks, all PASS.
- Run T: run Q's top had four `soft_data` pins over the 320 ps that the
  kit's cells take at an input (331.1 ps at SS with the budget's 5 fF),
  since the constraints put no slew limit on the ports. The output slew ECO
  (`make -f flow/mothwort_eq.mk eco-outputs`, the last closing stage since
  commit d9e573c) swapped 13 `soft_data` drivers to their SLVT twins on a
  copy of run Q's results, without moving a wire: 312.4 ps at worst
  (runs/mothwort_eq_outputs_T.rst).
- Top, run T: `signoff run` with `--record`, SIGNOFF PASS, 29 checks with
  the lock compared: setup +13.5 ps at SS, hold +3.0 ps at FF, port skew
  23.5 ps, clock slew 38.3 ps, static drop 1.85%, DRC, LVS and routing
  clean (runs/mothwort_eq_signoff_T.txt). `signoff run --release` against
  that record: SIGNOFF PASS, 30 checks.
- Tile: `signoff run --release` SIGNOFF PASS, 28 checks, the lock compared
  (run E's layout as rebuilt in run Q).
- Own checks on run T, all PASS: flat timing (setup +11.6 ps, hold +10.9 ps
  at SS and +3.0 ps at FF, port skew -20.6 ps), workload power (212.35 mW;
  idle 4.35%, partial 28.10%), scan shift of every chain, four-state after
  reset, SLVT share 1.29%.
- Hand-off: `make handoff` on run T built every view in 33 min 29 s and its
  read-back passes every comparison, every port within 0.4 ps of flat
  timing. The models' output tables are now drawn from flat timing of the
  extracted layout, which closed the `soft_data` miss of runs L to Q (up to
  12.5 ps at FF), and each model has an early twin for the early clock to
  output (runs/handoff_T.rst).
- Open: nothing; `signoff/pending` is empty. The integration notes (Open
  items) list what a user of the block should still know: the models' early
  twins, to be read as minimum libraries, the `soft_data` transition
  (312.4 ps at worst with 5 fF at SS), DRC on the sign-off's sampled windows, one RC corner,
  scan capture not simulated, and the rebuild below.
- Not run: `make signoff` end to end at the release commit. It would repeat
  run Q and then apply the output slew ECO; run T applied that stage to a
  copy of run Q's results instead. Run Q used the files of commit 40f5a42;
  later commits changed the closing stages only by adding the output slew
  ECO, an option that the build does not set (`TOP_ECO_REROUTE_NETS`), a
  log message, and a slew swap in the setup ECO that finds nothing on run
  Q's final database (not checked at the stage where it runs).

Commit 40f5a42 is the first whose tile timing views carry the tile's
extracted wires. Every earlier top run (L to P) was built and signed off
against views written without any wire (runs/tile_views_wires.rst); run P's
SIGNOFF PASS rested on them, and against the corrected views run P misses
hold by 2.9 ps and the slew limit by 4.8 ps. Run P and its records stay as
history.

The figures below come from run T unless a row names another run: its ECO
stage and own checks ran with the files of commit d9e573c, its sign-off
with those of commit 5e7a1fa (the same design and flow files, with the
pending list emptied), and its views with those of commit c78cc7f.

**RTL freeze** is declared at commit 18f25c0. The RTL has changed since only
at the top, for the sign-off report lines quoted in commit d94139b (tile
chains wired in the top's RTL, `scan_out` held at 0 outside test mode). The
outline that 58% tile utilization gives (the specification, Floorplan) is a
bounding box of 602.64 by 301.32 um less its upper-right quarter, an L of
136,190 um2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_symbols_per_cycle`) | at least 16 | 16 | run T sign-off, both levels |
| Training latency (`bench_training_cycles`) | at most 40 | 35 | run T sign-off |
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7%, tile 100% | run T sign-off, tile run Q |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent | run T sign-off, `make proofs` |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | tile sign-off, clean checkout |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks with the lock | run Q; `--release` on run Q's tile, sign-off configuration of commit b0228c3 (since then the pending list only lost the top's hand-off row) |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +40.6 ps | tile sign-off, run Q |
| Hold, tile, SS, TT and FF | at least 0, plan 6 ps | +9.8 ps (TT), +10.1 ps (SS), +10.6 ps (FF) | tile sign-off, clean checkout |
| Static IR drop, tile | at most 1.0% | 0.43% (VDD), 0.40% (VSS) | tile sign-off, clean checkout |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock; `--release` SIGNOFF PASS, 30 checks | run T |
| Setup, top, SS, TT and FF, both modes | slack at least 0 | +13.5 ps (func, SS) | run T sign-off |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +3.0 ps (FF) | run T sign-off |
| Port skew, top | at most 50 ps | 23.5 ps; flat -20.6 ps at SS | run T sign-off, flat timing |
| Clock slew, top | at most 60 ps | 38.3 ps | run T sign-off |
| Static IR drop, top | at most 2.0% | 1.85% (VSS), 1.51% (VDD) | run T sign-off |
| Top DRC, LVS, routing | clean | DRC, LVS and routing clean; run Q's router 0 violations, wires unchanged | run T sign-off |
| Transition at the output pins, SS, budget loads | not in the specification; the kit's cells take 320 ps | 312.4 ps (`soft_data[484]`, 5 fF); run Q 331.1 ps | run T output slew ECO |
| Power at TT, full load | | 207.9 mW (sign-off), 212.35 mW (own workload run, of which 181.00 mW in the tiles) | run T |
| SLVT share | at most 32% | 1.29% | `make figures`, run T |
| Idle and partial-load power against full load | at most 15% and 40% | 4.35% and 28.10% | `make power`, run T |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS | `make scan-shift`, run T |
| No control output unknown after reset | none | PASS on the RTL and on run T's netlists | `make four-state`, run T |
| Flat timing | slack at least 0 | setup +11.6 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF); inside the tiles +10.3 ps at FF | `make flat-timing`, run T |
| Placed cells | about 418,000 | 448,013 (16 x 24,236 + 60,237), no fill or taps | `make figures`, run T |
| Hand-off read-back | every comparison within 3 ps | all pass: inputs within 0.01 ps, outputs within 0.4 ps of flat timing, late from the models and early from their twins | `make handoff`, run T |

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
GDS, applies the 1.1 ECO to a copy of the 1.0 database, runs `signoff` on the
tile, the 1.0 top and the ECO, and then the design's own checks on the 1.1
database. Steps that do not read each other's results run side by side: the
tile's sign-off, scan shift and the four-state run of the RTL beside the
top's flow, the 1.0 top's sign-off beside the ECO, and the own checks beside
the ECO's sign-off. Started again on the same build folder after a cut, it
continues from the last saved stage: the tile's views are written again only
for a newer routed tile, each closing stage starts again from its saved
inputs, and a check that passed on a database is not run again on it. It
runs outside CI. Run Q took about 5.5 hours on 15 cores and 47 GB
(runs/mothwort_eq_clean_Q.rst), and a later rebuild of commit c0c1691 had
not finished after 7.5 hours; run U's stage times are in
runs/mothwort_eq_rebuild_U.rst, and the whole run at this commit has not
been timed. Detailed routing of the top needs about 28 GB, so run nothing
of that size beside it. Thread counts are pinned in the Makefile (tile 6,
top 8 to global routing and 12 from detailed routing, the ECO 8), so that a
rebuild repeats its result.

`make handoff` builds the views that chip integration receives into
`build/handoff` from the routed databases (the top's of 1.1 unless
`HANDOFF_TOP_RESULTS` names another), and reads them back (about 40
minutes at `HANDOFF_THREADS=6`).

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-final`, `make views` | the tile to GDS, and its abstract and timing views (one corner a session) |
| `make top-final` | the top to GDS on the routed tile's views, then its closing stages once (`eco-all`: setup ECO, port and clock ECO with routing, setup ECO, hold ECO, output slew ECO) |
| `make eco-drive` | release 1.1: a buffer by every output pin on a copy of the 1.0 database, in `build/eco_drive` |
| `make signoff-tile`, `make signoff-top`, `make signoff-drive` | `signoff run` on the tile, the 1.0 top or the 1.1 top |
| `make output-drive`, `make output-drive-1.0` | transition at every output pin with 10 fF and the budget loads at SS, TT and FF, slew inside the output paths, output setup and hold, on 1.1 or 1.0 |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlists (the top's of 1.1) |
| `make four-state` | four-state run after reset, on the RTL and the final netlists |
| `make power` | the three power workloads at TT on the extracted final netlists |
| `make flat-timing`, `make figures` | flat timing across the hierarchy; SLVT share, utilization and port skew |
| `make handoff`, `make handoff-check` | views for chip integration, and their read-back against the layout |
| `make -f flow/eq_tile.mk <stage>`, `make -f flow/mothwort_eq.mk <stage>` | any stage of one level |
| `make -f flow/mothwort_eq.mk eco`, `eco-ports`, `eco-hold`, `eco-outputs` | one closing stage on the filled database: SLVT swaps for setup; trunk balance, port buffers, far clock wires and hold buffers with routing of the changed nets; capture-side clock buffer swaps for hold; SLVT swaps of the drivers of output pins over 280 ps at SS |

`build/` holds every result and is not committed. Point it at a large disk
before a long run, creating the folder first, since a link to a missing
folder stops the first stage:

    mkdir -p /var/cache/mothwort/build
    ln -s /var/cache/mothwort/build build
