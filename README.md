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

Both levels read **SIGNOFF PASS** from `signoff`, on databases built stage
by stage; `make signoff` from a clean checkout has run for the tile but not
for the top.

- Tile: its part of `make signoff`, run on a fresh clone of commit 5078e18
  with an empty build folder, rebuilt it from synthesis byte for byte as tile
  run E and read SIGNOFF PASS (runs/eq_tile_clean.txt); `signoff run
  --release` on it passes too (28 checks, runs/eq_tile_release.txt). The
  tile's RTL is that of commit edb017e.
- Top: run P is run O's routed database (RTL of commit e4b7636, flow of
  commit 6c900ed, built stage by stage) taken through the closing ECO stages
  (scripts of commits 3cc9d4e and 8be5761; the port and clock ECO ran with an
  earlier state of its script, see Use): a trunk balance on the extracted wires,
  buffers on the 9 `scan_out` ports, clock buffers on two far register clock
  wires, hold buffers, the setup ECO with a 70 ps margin into tile pins, and
  one capture-side clock buffer swapped for hold (runs/mothwort_eq_route_P.rst).
  `signoff run` in full with `--record` on run P, files of commit 8be5761:
  **SIGNOFF PASS**, 29 checks passed (runs/mothwort_eq_signoff_P.txt), and
  `signoff run --release` on it passes too (30 checks,
  runs/mothwort_eq_release.txt). The figures below come from run P unless a
  row names another run.

Run P answers run O's three open sign-off checks: output hold on the
`soft_data` ports of `u_tile_0` (-2.9 ps, now every hold check is met, worst
+0.9 ps), the unbuffered `scan_out` ports, and the clock slew at
`u_lms.beat_position[7][1]` (106.2 ps at TT). After routing, run O's six
upper-left tiles were clocked 67 ps before the top's registers at SS; the
upper-left trunk segments carry 0.1 to 5.7 fF of coupling (three of five
about 2 fF), against 4.2 to 4.9 fF in the lower-left arm at like length. Three delay stages in front of the upper-left
quarter and eight SLVT trunk buffers took the spread between the tiles' and
the top's mean register arrivals from 85.7 to 23.0 ps at SS and from 60.9
to 18.5 ps at FF.

The design's own checks on run P, each named in
[signoff/pending](signoff/pending) where it misses:

- Flat timing: setup +10.4 ps (run O: -57.9 ps), hold +12.1 ps at SS, port
  skew -18.2 ps (run O: -55.9 ps), hold inside the tiles +10.3 ps at FF; one
  miss, **hold -6.2 ps at FF on the scan link from `scan_in[4]` into
  `u_tile_8`**, where the tile's view reads +23 ps. Two ECO rounds that
  would have delayed it (the second without touching the trunk) stopped in
  detailed routing (DRT-0206 on the `clk` net).
- Workload power at TT: 212.2 mW at full load, idle 4.34% and partial load
  28.09% of it, no driver without or partly without parasitics: PASS (the
  run O failure came from reading the tiles' parasitics before the top's).
- Scan shift (9 chains of the top, the tile's chain), four-state after reset
  (RTL and netlists), SLVT share 1.43%, placed cells, utilization and port
  skew: PASS.
- Hand-off read-back on run P: 80 comparisons pass (abstract, GDS,
  constraints, every input); the models give the late clock to output of
  `soft_data` up to 12.5 ps earlier than flat timing at FF, against the
  check's 3 ps, as on run O: FAIL, in signoff/pending.

Open: `make signoff` from a clean checkout for the top, the flat hold miss
and the models' `soft_data` clock to output above. Closed by run P: the
top's sign-off, flat setup and port skew, the workload power run.

Records are in [runs/](runs/README.rst): run P in runs/mothwort_eq_route_P.rst
with its sign-off and release runs (runs/mothwort_eq_signoff_P.txt,
runs/mothwort_eq_release.txt), run O in runs/mothwort_eq_route_O.rst, the
clean tile in runs/eq_tile_clean.txt, the clock trunk in
runs/mothwort_eq_trunk.rst.

**RTL freeze** is declared at commit 18f25c0. The RTL has changed since only
at the top, for the sign-off report lines quoted in commit d94139b (tile
chains wired in the top's RTL, `scan_out` held at 0 outside test mode). The
outline that 58% tile utilization gives (the specification, Floorplan) is a
bounding box of 602.64 by 301.32 um less its upper-right quarter, an L of
136,190 um2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_symbols_per_cycle`) | at least 16 | 16 | bench `workload`, `signoff --only bench`, both levels |
| Training latency (`bench_training_cycles`) | at most 40 | 35 | bench `training` |
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7%, tile 100% | top run P sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent | top run P sign-off, `make proofs` |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | tile sign-off from a clean checkout |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` PASS, 28 checks | tile from a clean checkout (= run E) |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +40.6 ps | tile sign-off, clean checkout |
| Hold, tile, SS, TT and FF | at least 0, plan 6 ps | +9.8 ps (TT), +10.1 ps (SS), +10.6 ps (FF) | tile sign-off, clean checkout |
| Static IR drop, tile | at most 1.0% | 0.43% (VDD), 0.40% (VSS) | tile sign-off, clean checkout |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` PASS, 30 checks | top run P, full sign-off |
| Setup, top, SS, TT and FF, both modes | slack at least 0 | +11.4 ps (func, SS) | top run P sign-off |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | +0.9 ps (FF); output hold +30.9 ps | top run P sign-off |
| Port skew, top | at most 50 ps | 24.6 ps (SS), 18.7 ps (TT), 16.2 ps (FF); flat -18.2 ps at SS | top run P sign-off, `make figures` |
| Clock slew, top | at most 60 ps | 27.6 ps (TT) | top run P sign-off |
| Static IR drop, top | at most 2.0% | 1.95% (VSS), 1.53% (VDD) | top run P sign-off |
| Top DRC, LVS, routing | clean | DRC clean on the deck's 379 sampled windows, LVS and routing clean, router 0 violations | top run P sign-off |
| Power at TT, full load | | 207.7 mW (sign-off), 212.2 mW (own workload run, of which 181.0 mW in the tiles) | top run P sign-off, `make power` |
| SLVT share | at most 32% | 1.43% | `make figures`, run P |
| Idle and partial-load power against full load | at most 15% and 40% | 4.34% and 28.09% | `make power`, run P |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS | `make scan-shift`, run P |
| No control output unknown after reset | none | PASS on the RTL and on run P's netlists | `make four-state`, run P |
| Flat timing | slack at least 0 | setup +10.4 ps (SS), hold +12.1 ps (SS) and -6.2 ps (FF, one scan link into `u_tile_8`); inside the tiles +10.3 ps at FF | `make flat-timing`, run P |
| Placed cells | about 418,000 | 447,689 (16 x 24,236 + 59,913), no fill or taps | `make figures`, run P |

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

`make -k signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` at each level and then the design's own checks. It takes several
hours and runs outside CI. Its tile part has run from a clean checkout
(runs/eq_tile_clean.txt); the top's part has not. Run P was built with the
same stage commands and the committed files, stage by stage: run O to its
filled database (12 threads for detailed routing where `make` pins 8), then
the closing stages. Its port and clock ECO ran with an earlier state of the
script than the one committed (the trial stages then dropped the parasitics
of the quarter's input net, and tile pins had no hold margin of their own),
its second round stopped in routing, and the setup ECO after its first round
read run O's SPEF for the 70 changed nets before it was run again on the
round's own extraction (runs/mothwort_eq_route_P.rst). A rebuild will
therefore not repeat run P exactly.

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
