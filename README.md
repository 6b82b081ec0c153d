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

![Top level routed, run N, with its 16 tiles](runs/mothwort_eq_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
receives in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The tile passes sign-off (SIGNOFF PASS, run
D, flow of commit bfc9746 on the tile RTL of edb017e, which has not changed
since). The top is routed to GDS with no router violation (run N, RTL of
commit e4b7636, flow of commit 2ebf7f0 with the final report of commit
5f77e23) and has run `signoff` in full on the files of commit 5f77e23.
Its verdict is SIGNOFF FAIL. The figures below come from run N unless a row
names another run, and sign-off's own figures are in runs/signoff.csv.

Run N passes sign-off's routing, LVS, DRC, slack (setup and hold in both
modes at SS, TT and FF on the tile views, setup +7.1 ps and hold +0.03 ps at
worst), crossings, equivalence, gate-level simulation and port skew, where run
L failed most of them. The full run read SIGNOFF FAIL with routing, DRC, LVS
and slack failed only on pending rows of run L that it then found nothing
under; those rows are removed. The top's misses, each in
[signoff/pending](signoff/pending) with its figure and cause:

- electrical: 234 pins over the 320 ps slew limit at SS, on the window and
  broadcast nets of the upper arm, where extraction reads up to 457 ps on
  wires that the repair after global routing had met on its estimates.
- ir: 2.47% (VSS) and 2.23% (VDD) against 2.0%, at clock buffers in the
  sample register strip at the west edge.
- clocks: one clock pin (`u_lms.sum_exact[0]`) at 65.7 ps of slew at TT
  against 60 ps.
- rtl, registers: run N's netlist was synthesized before the synthesis fix of
  commit b7e6c41, so 224 correlator and multiplier flops still carry the
  names of other words and bits. On a netlist synthesized with the fix the
  check proves 5,318 of 5,322 registers.
- Own scripts: flat timing fails (setup -87.0 ps at SS on 32 broadcast
  endpoints in `u_tile_14` and `u_tile_15`, hold -9.9 ps at FF on 7 scan
  endpoints in `u_tile_8`), the tile keeps 4.2 ps of hold margin against
  the plan's 6 ps, and the read-back of the hand-off views finds the timing
  model's `soft_data` clock to output up to 10.4 ps earlier than flat timing
  (3 ps allowed).

Commits after run N change its inputs: the synthesis fix (b7e6c41), a second
repair after global routing in the flow itself (run N had it on its saved
database, runs/mothwort_eq_trunk.rst), a 30% slew margin and the slew ECO
in that repair. They are not yet placed or routed, and `make signoff` has not
been run from end to end.

Records are in [runs/](runs/README.rst): the clock trunk in
runs/mothwort_eq_trunk.rst, run N's routing in runs/mothwort_eq_route_N.rst,
run L's in runs/mothwort_eq_route.rst.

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
| Coverage, lines and branches | at least 90% | top 99.6% and 99.7%, tile 100% | top run N sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (`shift_s` loading on every step but 9) is proved equivalent | top run N sign-off, `make proofs` |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, in CI |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off run D, runs/signoff.csv |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps, tile | slack at least 0 | +45.4 ps | tile sign-off run D |
| Hold, tile, SS and FF | at least 0, plan 6 ps | +4.2 ps at FF (one scan shift path) | tile sign-off run D |
| Static IR drop, tile | at most 1.0% | 0.44% | tile sign-off run D |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (misses listed above) | top run N, full sign-off |
| Setup and hold, top, SS, TT and FF, both modes | slack at least 0 | met (sign-off `slack` passes) | top run N sign-off |
| Port skew, top | at most 50 ps | met (sign-off `clocks`); flat, worst -44.5 ps at SS | top run N sign-off, `make figures` |
| Static IR drop, top | at most 2.0% | 2.47% (VSS), 2.23% (VDD) | top run N sign-off |
| Top DRC, LVS, routing | clean | DRC clean on the deck's 379 sampled windows, LVS and routing clean, router 0 violations | top run N sign-off |
| Power at TT, full load | | 205.5 mW (sign-off), 209.5 mW (own workload run) | top run N sign-off, `make power` |
| SLVT share | at most 32% | 1.31% | `make figures`, run N |
| Idle and partial-load power against full load | at most 15% and 40% | 4.22% and 28.00% | `make power`, run N |
| Scan shift, every chain | all chains shift | tile PASS; top 9 chains PASS | `make scan-shift`, run N |
| No control output unknown after reset | none | PASS on the RTL and on run N's netlists | `make four-state`, run N |
| Flat timing | slack at least 0 | setup -87.0 ps (SS), hold +1.7 ps (SS) and -9.9 ps (FF) | `make flat-timing`, run N |
| Placed cells | about 418,000 | 442,117 (16 x 24,071 + 56,981), no fill or taps | `make figures`, run N |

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
hours and runs outside CI, and it has not yet been run from end to end. Run N
was built stage by stage: its second repair after global routing ran on the
saved global routing database (`flow/scripts/top_grt_repair_run.tcl`), where
the flow now runs it inside the global routing step, and its final report was
made again once a slew ECO had been taken out of that step. A rebuild
therefore will not repeat run N's figures exactly.

`make handoff` builds the views that chip integration receives into
`build/handoff` from the routed databases, and reads them back.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-final`, `make views` | the tile to GDS, and its abstract and timing views (one corner a session) |
| `make top-final` | the top to GDS on the routed tile's views |
| `make signoff-tile`, `make signoff-top` | `signoff run` at one level |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlists |
| `make four-state` | four-state run after reset, on the RTL and the final netlists |
| `make power` | the three power workloads at TT on the extracted final netlists |
| `make flat-timing`, `make figures` | flat timing across the hierarchy; SLVT share, utilization and port skew |
| `make handoff`, `make handoff-check` | views for chip integration, and their read-back against the layout |
| `make -f flow/eq_tile.mk <stage>`, `make -f flow/mothwort_eq.mk <stage>` | any stage of one level |

`build/` holds every result and is not committed. Point it at a large disk
(`ln -s /var/cache/mothwort/build build`) before a long run.
