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

![Top level routed, run P, with its 16 tiles](runs/mothwort_eq_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), what chip integration
receives in [doc/integration.rst](doc/integration.rst), and the release note
of version 1.0 in [doc/release-1.0.rst](doc/release-1.0.rst).

## Status

`make signoff` has run from a clean checkout for both levels: one
`make -k -j 2 signoff JOBS=8` on a fresh clone of commit 40f5a42 with an
empty build folder (run Q, about 5.5 hours on this machine,
runs/mothwort_eq_clean_Q.rst) rebuilt the tile and the top from synthesis to
GDS, ran `signoff` at each level and then the design's own checks.

- Tile: **SIGNOFF PASS**, 27 checks; its DEF and netlist are byte for byte
  those of tile run E.
- Top (run Q): **SIGNOFF PASS**, 29 checks: setup +13.5 ps at SS, hold
  +3.0 ps at FF, port skew 23.5 ps, clock slew 38.3 ps, static drop 1.85%,
  DRC, LVS and routing clean (runs/mothwort_eq_signoff_Q.txt).
- Own checks on run Q, all PASS: flat timing (setup +11.6 ps, hold +10.9 ps
  at SS and +3.0 ps at FF, port skew -20.6 ps), workload power (212.3 mW;
  idle 4.35%, partial 28.10%), scan shift of every chain, four-state after
  reset, SLVT share 1.28%.
- Not run on run Q: `signoff run --release`, `make handoff` and its
  read-back (last run on run P, where it failed on the `soft_data` clock to
  output, see signoff/pending), and a new layout picture (the picture above
  is run P's).

Commit 40f5a42 is the first whose tile timing views carry the tile's
extracted wires. Every earlier top run (L to P) was built and signed off
against views written without any wire (the view script extracted the tile
but never read the result back), which gave the tile's pins hold times about
26 ps short and its clock tree path about 22 ps short at FF
(runs/tile_views_wires.rst). That was the cause of the gap between flat
timing and the views at the tile pins. Run P's SIGNOFF PASS rested on those
views: read against the corrected views, run P misses hold by 2.9 ps on the
scan link from `scan_in[4]` into `u_tile_8` (flat timing: -6.2 ps) and the
slew limit by 4.8 ps at one window pin of `u_tile_5`. A fourth ECO round on
run P (run S) stopped in detailed routing on the `clk` net, as the second
and third had (runs/mothwort_eq_route_P.rst). Run P and its records stay as
history; run Q replaces it.

The figures below come from run Q (files of commit 40f5a42) unless a row
names another run. Later commits change records and documents, fix a log
message of the port ECO, add an option that the build does not set
(`TOP_ECO_REROUTE_NETS`), and let the setup ECO also swap drivers over the
slew limit, which run Q's final database has none of.

**RTL freeze** is declared at commit 18f25c0. The RTL has changed since only
at the top, for the sign-off report lines quoted in commit d94139b (tile
chains wired in the top's RTL, `scan_out` held at 0 outside test mode). The
outline that 58% tile utilization gives (the specification, Floorplan) is a
bounding box of 602.64 by 301.32 um less its upper-right quarter, an L of
136,190 um2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_symbols_per_cycle`) | at least 16 | 16 | run Q sign-off, both levels |
| Training latency (`bench_training_cycles`) | at most 40 | 35 | run Q sign-off |
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7%, tile 100% | top run P sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent | top run P sign-off, `make proofs`; run Q: PASS with the same survivor |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | tile sign-off, clean checkout |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` PASS, 28 checks (run E) | run Q; `--release` on run E, the same layout |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +40.6 ps | tile sign-off, clean checkout |
| Hold, tile, SS, TT and FF | at least 0, plan 6 ps | +9.8 ps (TT), +10.1 ps (SS), +10.6 ps (FF) | tile sign-off, clean checkout |
| Static IR drop, tile | at most 1.0% | 0.43% (VDD), 0.40% (VSS) | tile sign-off, clean checkout |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` not run | run Q |
| Setup, top, SS, TT and FF, both modes | slack at least 0 | +13.5 ps (func, SS) | run Q sign-off |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +3.0 ps (FF) | run Q sign-off |
| Port skew, top | at most 50 ps | 23.5 ps; flat -20.6 ps at SS | run Q sign-off, flat timing |
| Clock slew, top | at most 60 ps | 38.3 ps | run Q sign-off |
| Static IR drop, top | at most 2.0% | 1.85% (worst rail) | run Q sign-off |
| Top DRC, LVS, routing | clean | DRC, LVS and routing clean, router 0 violations | run Q sign-off |
| Power at TT, full load | | 207.9 mW (sign-off), 212.3 mW (own workload run, of which 181.0 mW in the tiles) | run Q |
| SLVT share | at most 32% | 1.28% | `make figures`, run Q |
| Idle and partial-load power against full load | at most 15% and 40% | 4.35% and 28.10% | `make power`, run Q |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS | `make scan-shift`, run Q |
| No control output unknown after reset | none | PASS on the RTL and on run Q's netlists | `make four-state`, run Q |
| Flat timing | slack at least 0 | setup +11.6 ps (SS), hold +10.9 ps (SS) and +3.0 ps (FF); inside the tiles +10.3 ps at FF | `make flat-timing`, run Q |
| Placed cells | about 418,000 | 448,013 (16 x 24,236 + 60,237), no fill or taps | `make figures`, run Q |
| Hand-off read-back | every comparison within 3 ps | 80 pass; `soft_data` clock to output up to 12.5 ps early at FF | `make handoff`, run P |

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

`make -k -j 2 signoff JOBS=8` rebuilds both levels from a clean checkout to
GDS, runs `signoff` at each level and then the design's own checks. It runs
outside CI and took about 5.5 hours on 15 cores and 47 GB (run Q,
runs/mothwort_eq_clean_Q.rst); detailed routing of the top needs about 30 GB.
Thread counts are pinned in the Makefile (tile 6, top 8 to global routing
and 12 from detailed routing), so that a rebuild repeats its result.

`make handoff` builds the views that chip integration receives into
`build/handoff` from the routed databases, and reads them back.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-final`, `make views` | the tile to GDS, and its abstract and timing views (one corner a session) |
| `make top-final` | the top to GDS on the routed tile's views, then its closing stages once (`eco-all`: setup ECO, port and clock ECO with routing, setup ECO, hold ECO) |
| `make signoff-tile`, `make signoff-top` | `signoff run` at one level |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlists |
| `make four-state` | four-state run after reset, on the RTL and the final netlists |
| `make power` | the three power workloads at TT on the extracted final netlists |
| `make flat-timing`, `make figures` | flat timing across the hierarchy; SLVT share, utilization and port skew |
| `make handoff`, `make handoff-check` | views for chip integration, and their read-back against the layout |
| `make -f flow/eq_tile.mk <stage>`, `make -f flow/mothwort_eq.mk <stage>` | any stage of one level |
| `make -f flow/mothwort_eq.mk eco`, `eco-ports`, `eco-hold` | one closing stage on the filled database: SLVT swaps for setup; trunk balance, port buffers, far clock wires and hold buffers with routing of the changed nets; capture-side clock buffer swaps for hold |

`build/` holds every result and is not committed. Point it at a large disk
(`ln -s /var/cache/mothwort/build build`) before a long run.
