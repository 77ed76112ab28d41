# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros. Three late changes (ECO 1, arbitration; ECO 2, minimum match length; ECO 3, forced-slot interrupt) are revisions of the routed base, made in the metal and via layers alone on spare cells that the base carries.

![Placed layout, spare-cell islands marked](runs/images/match_finder_placed.png)

## Release 1.3

Release 1.3 is commit **565fda8**. The base carries 773 spare cells in 34 islands, its 50 spare flip-flops placed by the clock and gate of each site, and ECO 3 is wired on nine of them and 57 spare gates, with every base cell in its place. A clean checkout of it with an empty build folder rebuilt the three revisions with `make release THREADS=8` in 71 minutes: each gave **SIGNOFF PASS** with 31 checks (the base with its eight listed faults, each ECO revision frozen against the base with placement and base layers, 0 cells added, removed, resized or moved), and every own check and the mask-layer check passed. Full sign-offs of the three with all 862 DRC rules passed too, on layouts byte for byte the same. Run records 018 and 019 give the commands, figures and attempts.

| target | required | 1.2 base / both ECOs | 1.3 base | 1.3 ECO 1, 2 | 1.3 ECO 1, 2, 3 |
|---|---|---|---|---|---|
| cell power in the workload, typical | <= 50 mW | 48.84 / 48.88 mW | 47.96 mW | 48.00 mW | 48.00 mW |
| setup slack, func, slow / typ / fast | >= 0 at 8 ns | +0.209 / +1.911 / +2.501 ns, ECOs +0.111 | +0.229 / +2.076 / +2.633 ns | +0.229 / +2.075 / +2.633 ns | +0.229 / +2.075 / +2.632 ns |
| hold slack, func and shift, slow / typ / fast | >= 0 | +0.231 / +0.131 / +0.072 ns | +0.323 / +0.193 / +0.111 ns | the same | +0.322 / +0.193 / +0.111 ns |
| setup slack, shift (40 ns), slow | >= 0 | +6.844 ns | +6.869 ns | +6.869 ns | +6.869 ns |
| port skew (clocks check) | <= 0.5 ns | 0.178 / 0.181 ns | 0.200 ns | 0.200 ns | 0.200 ns |
| clk insertion, skew, slow (own) | <= 2.5, 0.35 ns | 1.965, 0.316 ns | 1.924, 0.337 ns | 1.925, 0.338 ns | 1.925, 0.338 ns |
| idle over workload cell power (own) | <= 14.0% in 1.3 (15% limit) | 14.9% | 13.9% | 13.9% | 13.9% |
| static IR drop | <= 2% | 0.077% | 0.066% | 0.065% | 0.065% |
| DRC (862 rules in a full run), LVS, antennas | clean | clean | clean | clean | clean |
| outline, 414 pins of release 1.0 | kept | kept | kept | kept (frozen) | kept (frozen) |
| scan shift, 16 chains; reset X check | pass | 7,462 flip-flops | 7,480 flip-flops, 50 spares | the same | the same, 9 spares used |
| throughput, unforced stalls | >= 7.96 B/cycle, 0 | 7.996 / 7.981, 0 | 7.996, 0 | 7.981, 0 | 7.981, 0 |
| equivalence with the RTL | proved | proved | proved | proved | proved |
| cells added, moved against the base | 0, 0 | 0, 0 | | 0, 0 | 0, 0 |
| cells placed, of them spares | | 65,565, 672 | 65,222, 773 | the same | the same |
| coverage; mutants | 90%; 26/30, 14/20 | 99.5%; 28, 18 | 99.5%; 28, 18 | 99.5%; 28, 18 | 99.5%; 28, 18 |

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The 1.3 figures come from the sign-offs and own checks of run record 019, those of 1.2 from its release run of f5bc1b1.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the clock-gate assertions over every bench entry (`make check-gates`), the flow at full size through GDS, the early constraint checks, the floorplan check and its failing case, a routed check against the pending list, the equivalence of the final netlist with the RTL, and the three ECO revisions on spares with their equivalence proofs, and ends with `ci: N passed, N failed` (12 passed, 0 failed, 22 minutes, on a clean clone of eab4ec3). A release is rebuilt from a clean checkout, with `build` linked to an empty folder outside it (for example under `/var/cache`), by:

    make release THREADS=8

which lays out the base, builds ECO 1 on it, ECO 2 on ECO 1 and ECO 3 on ECO 2, signs off the base and the revisions with ECO 1 and 2 and with all three with the release bars beside the own checks of each and the mask-layer check, and writes the hand-off views of the three. `make signoff` does the same without the release bars (all 862 DRC rules), and `make equivalence-eco3`, `make views-compare-eco3`, `make mask-layers` and `make spare-clock-move` repeat single steps. Stages rerun when the content of their inputs changes; give the same `THREADS` as the build was made with.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the synthesis, layout, simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst).

## Releases

| release | commit | what it is | record |
|---|---|---|---|
| 1.3 | 565fda8 | spare flip-flops by clock and gate; ECO 3 on spare flip-flops | 018, 019 |
| 1.2 | f5bc1b1 | spare cells in the base; ECO 1 and ECO 2 in metal and via layers alone | 016, 017 |
| 1.1 | e29210a | power recovery: 53 more clock gates, a leaner clock tree, 47.6 mW | 013, 014 |
| 1.0 | 994bd3b | first release, 61.1 mW of standard-cell power | 012 |

Each stays rebuildable from its commit with `make release THREADS=8`.

## Status

Closed in release 1.3: the spare flip-flops by clock and gate, with the idle ratio back to 13.9%; ECO 3 on spare flip-flops, with its own sign-off, equivalence proof, own checks and mask-layer check; the ECO stage's count of cells left without a function; the `stream_in_fill_reset` fault entry, caught by the bench; the design review of the plan (*Design review*, S1 to S12). The testbench is held as released in 1.2 (`tb/pending`), and ECO 3's tests live in its patch. Open:

- Release 1.1 is not proved equal to release 1.0 cycle by cycle (run record 015).
- The clock-gate assertions run in `make check-gates` and CI, not in sign-off's bench, whose design check refuses a `bind` (testbench description).
- The idle ratio keeps 0.1 point and the clock skew 13 ps to their targets, and the 0.5 ns of setup kept at the change sites holds only through the flow's own repairs (run record 018).
- ECO 3's bench cannot tell a crossing that drops a slot cut by a reset from one that lets it through, cannot bring two slots within the crossing's round trip, and asserts each reset at one point (run record 018).
- ECO 1 alone has had the checks that follow an ECO, not a full sign-off, and is not handed off.
- Release sign-offs run 590 DRC rules; the full runs of the three revisions ran all 862 (run record 019).
- Smaller known limitations (rebuild wait, compression-cost skips, lost-reset mutants, shared capture gate, edits tied to their start netlists, capture with `test_mode` not timed) are listed under Known limitations in the integration notes.

## Documents

- [Specification](doc/specification.rst): function, match rules, pipeline, clocks and gates, floorplan and spare cells, revisions
- [Interface](doc/interface.rst): ports, registers, resets
- [Memory protocol](doc/memory_protocol.rst) and [design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst): placing, powering, timing and testing an instance, the revisions and the hand-off views
- [Testbench](tb/README.rst), [own checks](scripts/README.rst) and the [run records](runs/)
