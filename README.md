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

![Top level routed, run O, with its 16 tiles](runs/mothwort_eq_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), what chip integration
receives in [doc/integration.rst](doc/integration.rst), and the release note
of version 1.0 in [doc/release-1.0.rst](doc/release-1.0.rst).

## Status

The design is **not signed off**. The tile is signed off: its part of `make
signoff`, run on a fresh clone of commit 5078e18 with an empty build folder, rebuilt it
from synthesis byte for byte as tile run E and read SIGNOFF PASS
(runs/eq_tile_clean.txt). The tile's RTL is that of commit edb017e and has
not changed since.

The top is routed to GDS with no router violation (run O, RTL of commit
e4b7636, flow of commit 6c900ed built stage by stage, then the setup ECO of
commit f69209c on its filled database). It has run `signoff` in full with the
files of commit f69209c and run N's open rows, and then in full again with
run O's rows and `--record`: **SIGNOFF OPEN**, 26 checks passed and slack,
clocks and electrical open (runs/mothwort_eq_signoff_O.txt). The figures below
come from run O unless a row names another run.

Run O passes what run N missed on static IR drop (VSS 1.95% and VDD 1.53%
against 2.0%, with the top's M5 straps at half the pitch), slew and
capacitance (no pin over the limit, with the tiles' input pins now limited
too), register equivalence (every register proved), and routing, DRC, LVS,
crossings, equivalence and gate-level simulation as before. The top's misses,
each in [signoff/pending](signoff/pending) with its figure and cause:

- slack: hold at FF on 13 `soft_data` outputs of `u_tile_0`, worst -2.9 ps
  (every other setup and hold check passes in both modes at SS, TT and FF;
  setup +11.3 ps after the ECO).
- electrical: the 9 `scan_out` ports are driven straight by their gating
  AND2 cells, with no buffer before the pin.
- clocks: 106.2 ps of clock slew at TT (60 ps allowed) at
  `u_lms.beat_position[7][1]`, which stands 92 um from its leaf buffer, and
  a second pin of that net just over.
- Own scripts: flat timing fails (setup -57.9 ps at SS on the broadcast to
  `u_tile_15`, hold -23.8 ps at FF on 160 endpoints, flat port skew -55.9 ps
  at `u_tile_0`), the read-back of the hand-off views finds the model's
  `soft_data` clock to output up to 12.5 ps early, and the workload power run
  counts more partly annotated drivers than it allows (4,881 against 4,476;
  its ratios pass).

After routing, the six tiles of the upper-left quarter are clocked about
60 ps before the other ten (409 to 420 ps at their pins at SS, against 465
to 495 ps), where the tree's estimate had them within 8 ps. That is taken to
be the cause of the output hold miss, the flat port skew and the flat hold
misses on the scan links between tiles. The upper-left trunk segments carry
about a third less capacitance than the others at like resistance, which is
read as less coupling in the quieter upper arm; routing the trunk with double
spacing is the next item of work (runs/mothwort_eq_route_O.rst). A
scripted ECO for the port and clock misses routed its changed nets globally
but was stopped in detailed routing, which worked through the whole die.

`make signoff` has not been run end to end on the top: run O was built with
the committed flow stage by stage (8 threads to global routing, 12 for
detailed routing where `make` pins 8), its global routing was run again
after a change to the hook that it sources, and its ECO ran as a stage of its
own.

Records are in [runs/](runs/README.rst): run O in
runs/mothwort_eq_route_O.rst and its sign-off in
runs/mothwort_eq_signoff_O.txt, the clean tile in runs/eq_tile_clean.txt, the
clock trunk in runs/mothwort_eq_trunk.rst, run N in
runs/mothwort_eq_route_N.rst.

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
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7%, tile 100% | top run O sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent | top run O sign-off, `make proofs` |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | tile sign-off from a clean checkout |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile from a clean checkout (= run E) |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +40.6 ps | tile sign-off, clean checkout |
| Hold, tile, SS, TT and FF | at least 0, plan 6 ps | +9.8 ps (TT), +10.1 ps (SS), +10.6 ps (FF) | tile sign-off, clean checkout |
| Static IR drop, tile | at most 1.0% | 0.43% (VDD), 0.40% (VSS) | tile sign-off, clean checkout |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed, slack, clocks and electrical open (listed above) | top run O, full sign-off |
| Setup, top, SS, TT and FF, both modes | slack at least 0 | +11.3 ps at SS | top run O sign-off |
| Hold, top, SS, TT and FF, both modes | slack at least 0 | -2.9 ps at FF on 13 `soft_data` ports; every other check met | top run O sign-off |
| Port skew, top | at most 50 ps | met (sign-off `clocks`); flat -55.9 ps at SS | top run O sign-off, `make figures` |
| Static IR drop, top | at most 2.0% | 1.95% (VSS), 1.53% (VDD) | top run O sign-off |
| Top DRC, LVS, routing | clean | DRC clean on the deck's 379 sampled windows, LVS and routing clean, router 0 violations | top run O sign-off |
| Power at TT, full load | | 207.6 mW (sign-off), 211.5 mW (own workload run, of which 180.6 mW in the tiles) | top run O sign-off, `make power` |
| SLVT share | at most 32% | 1.29% | `make figures`, run O |
| Idle and partial-load power against full load | at most 15% and 40% | 4.31% and 28.07%; the run fails its own count of partly annotated drivers (4,881 against 4,476) | `make power`, run O |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS | `make scan-shift`, run O |
| No control output unknown after reset | none | PASS on the RTL and on run O's netlists | `make four-state`, run O |
| Flat timing | slack at least 0 | setup -57.9 ps (SS), hold -6.8 ps (SS) and -23.8 ps (FF); inside the tiles +10.3 ps at FF | `make flat-timing`, run O |
| Placed cells | about 418,000 | 447,653 (16 x 24,236 + 59,877), no fill or taps | `make figures`, run O |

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
(runs/eq_tile_clean.txt); the top's part has not. Run O was built with the
same stage commands and the committed files, stage by stage, with 12 threads
for detailed routing where `make` pins 8, so a rebuild will not repeat its
routing exactly.

`make handoff` builds the views that chip integration receives into
`build/handoff` from the routed databases, and reads them back.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-final`, `make views` | the tile to GDS, and its abstract and timing views (one corner a session) |
| `make top-final` | the top to GDS on the routed tile's views, then its setup ECO (SLVT swaps on paths under 10 ps at SS) |
| `make signoff-tile`, `make signoff-top` | `signoff run` at one level |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlists |
| `make four-state` | four-state run after reset, on the RTL and the final netlists |
| `make power` | the three power workloads at TT on the extracted final netlists |
| `make flat-timing`, `make figures` | flat timing across the hierarchy; SLVT share, utilization and port skew |
| `make handoff`, `make handoff-check` | views for chip integration, and their read-back against the layout |
| `make -f flow/eq_tile.mk <stage>`, `make -f flow/mothwort_eq.mk <stage>` | any stage of one level |
| `make -f flow/mothwort_eq.mk eco-ports` | port and clock ECO with routing of the changed nets; stopped on run O in detailed routing, not yet completed |

`build/` holds every result and is not committed. Point it at a large disk
(`ln -s /var/cache/mothwort/build build`) before a long run.
