# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros. Three late changes (ECO 1, arbitration; ECO 2, minimum match length; ECO 3, forced-slot interrupt) are revisions of the routed base, made in the metal and via layers alone on spare cells that the base carries.

![Placed layout, spare-cell islands marked](runs/images/match_finder_placed.png)

## Release 1.4

Release 1.4 repairs three faults of release 1.3 in every revision: a truncation now cuts the compares of the words already in flight, a reset of `clk` alone no longer reaches `pclk` registers through the crossings that it clears, and the own clock-tree check measures each corner with its capacitance scale (*Design review*, R1 to R3). The base was laid out again and the three ECOs were made again on it, all three by edits on spare cells, with every base cell in its place. Release 1.4 is commit **3d0015f** (its code is that of 0e3a128; later commits are documents). A clean checkout of it with an empty build folder ran `make release THREADS=8` in 42 minutes: the base, the revision with ECO 1 and ECO 2 and the revision with all three each gave **SIGNOFF PASS** with 30 checks (the base with its nine listed faults, record 23 of 23 in each, each ECO revision frozen against the base with placement and base layers, 0 cells added, removed, resized or moved), every own check and the mask-layer check passed, and the views of the three were written. Full sign-offs of the same layouts with all 862 DRC rules passed too, and CI rebuilt them byte for byte. Run record 020 gives the runs, the tests that fail on release 1.3, and the figures.

| target | required | 1.3 base | 1.4 base | 1.4 ECO 1, 2 | 1.4 ECO 1, 2, 3 |
|---|---|---|---|---|---|
| cell power in the workload, typical | <= 50 mW | 47.96 mW | 47.67 mW | 47.70 mW | 47.70 mW |
| setup slack, func, slow / typ / fast | >= 0 at 8 ns | +0.229 / +2.076 / +2.633 ns | +0.125 / +1.830 / +2.570 ns | +0.125 / +1.830 / +2.570 ns | +0.125 / +1.830 / +2.570 ns |
| hold slack, func and shift, slow / typ / fast | >= 0 | +0.323 / +0.193 / +0.111 ns | +0.282 / +0.156 / +0.089 ns | +0.282 / +0.157 / +0.089 ns | +0.282 / +0.157 / +0.089 ns |
| setup slack, shift (40 ns), slow | >= 0 | +6.869 ns | +6.851 ns | +6.851 ns | +6.851 ns |
| port skew (clocks check) | <= 0.5 ns | 0.200 ns | 0.170 ns | 0.172 ns | 0.172 ns |
| clk insertion, skew, slow (own, capacitance scaled) | <= 2.5, 0.35 ns | 2.009, 0.354 ns (fails) | 2.257, 0.312 ns | 2.263, 0.318 ns | 2.263, 0.318 ns |
| idle over workload cell power (own) | <= 15% | 13.9% | 14.9% | 14.9% | 14.9% |
| static IR drop | <= 2% | 0.066% | 0.071% | 0.071% | 0.071% |
| DRC (862 rules), LVS, antennas | clean | clean | clean | clean | clean |
| outline, 414 pins of release 1.0 | kept | kept | kept | kept (frozen) | kept (frozen) |
| scan shift, 16 chains; reset X check | pass | 7,480 flip-flops | 7,489 flip-flops, 50 spares | the same | the same, 10 spares used |
| throughput, unforced stalls | >= 7.96 B/cycle, 0 | 7.996, 0 | 7.996, 0 | 7.981, 0 | 7.981, 0 |
| equivalence with the RTL | proved | proved | proved | proved | proved |
| clk reset across the crossings (own, timed) | no status bit, `irq` or half access | fails (`irq` at 234 of 367 points) | passes | not run | passes, bit 8 included (fails on release 1.3) |
| cells added, moved against the base | 0, 0 | | | 0, 0 | 0, 0 |
| cells placed, of them spares | | 65,222, 773 | 66,021, 773 | the same | the same |
| coverage; mutants | 90%; 85%, 70% | 99.5%; 28, 18 of 30, 20 | 99.5%; 28, 18 | 99.5%; 28, 18 | 99.5%; 28, 18 |

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The 1.4 figures come from the sign-offs and own checks of run record 020, those of 1.3 from its release run (run record 019), but for its clock-tree figure, which the own check with the capacitance scale read on a build of release 1.3's code.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the clock-gate assertions over every bench entry (`make check-gates`), the flow at full size through GDS, the early constraint checks, the floorplan check and its failing case, a routed check against the pending list, the equivalence of the final netlist with the RTL, the three ECO revisions on spares with their equivalence proofs, and the timed checks of a `clk` reset across the crossings in the base and in the revision with ECO 3 (`make check-reset-crossing`, `make check-reset-crossing-eco3`), and ends with `ci: N passed, N failed` (14 passed, 0 failed, 36 minutes, on a clean clone of 3d0015f, whose four layouts came out byte for byte those of the release run). A release is rebuilt from a clean checkout, with `build` linked to an empty folder outside it (for example under `/var/cache`), by:

    make release THREADS=8

which lays out the base, builds ECO 1 on it, ECO 2 on ECO 1 and ECO 3 on ECO 2, signs off the base and the revisions with ECO 1 and 2 and with all three with the release bars beside the own checks of each and the mask-layer check, and writes the hand-off views of the three. `make signoff` does the same without the release bars (all 862 DRC rules), and `make equivalence-eco3`, `make views-compare-eco3`, `make mask-layers`, `make check-reset-crossing`, `make check-reset-crossing-eco3` and `make spare-clock-move` repeat single steps. Stages rerun when the content of their inputs changes; give the same `THREADS` as the build was made with.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the synthesis, layout, simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst).

## Releases

| release | commit | what it is | record |
|---|---|---|---|
| 1.4 | 3d0015f | repairs of the truncation in flight, the clk reset's crossings and the skew check; every ECO by edits | 020 |
| 1.3 | 565fda8 | spare flip-flops by clock and gate; ECO 3 on spare flip-flops | 018, 019 |
| 1.2 | f5bc1b1 | spare cells in the base; ECO 1 and ECO 2 in metal and via layers alone | 016, 017 |
| 1.1 | e29210a | power recovery: 53 more clock gates, a leaner clock tree, 47.6 mW | 013, 014 |
| 1.0 | 994bd3b | first release, 61.1 mW of standard-cell power | 012 |

Each stays rebuildable from its commit with `make release THREADS=8`. Up to release 1.3, ECO 1 was brought in by the layout tool's netlist step with `flow/eco_chains.tcl`, `flow/eco_netlist.tcl` and `tools/hooks/eco_netlist.tcl`, which stay in the tree outside the build and run at 565fda8.

## Status

Closed in release 1.4: the dictionary start after a truncation, with two bench phases that fail on release 1.3 and a sign-off fault entry; the `clk` reset's crossings into `pclk` registers, with a timed check of the routed netlist that fails on release 1.3; the clock-tree figures at each corner's capacitance scale, which read 0.354 ns on release 1.3 and 0.312 to 0.318 ns now; ECO 1 by edits at two modules that the base keeps for it; the documents' rules on forced-slot spacing, window errors found by a search read, the reach of a truncation, injection and forwarding, aliased positions, the rebuild queue and scan, a write that a reset cuts and the hand-off views. The pending list is back in `signoff/pending`, empty. Open:

- The idle ratio is 14.9% against the specification's 15%. Release 1.3 held 14.0%; the trees of the repaired base hold about 180 more buffers, and why the tree builder balanced them more tightly was not found (run record 020).
- The timed reset check finds release 1.3's fault only with pulses kept at full height, and never saw the half access, whose clear order the routed layouts decide (run record 020, own checks).
- The cut that a word held in COMPARE by a stall keeps is not exercised by the bench.
- Release 1.1 is not proved equal to release 1.0 cycle by cycle (run record 015).
- The clock-gate assertions run in `make check-gates` and CI, not in sign-off's bench, whose design check refuses a `bind` (testbench description).
- The 0.5 ns of setup kept at the change sites holds only through the flow's own repairs (run record 018).
- ECO 3's bench cannot tell a crossing that drops a slot cut by a reset from one that lets it through, cannot bring two slots within the crossing's round trip, and asserts each reset at one point (run record 018).
- ECO 1 alone is built by the ECO flow (8 spares, 0 cells added or moved) and was not signed off in release 1.4; it is not handed off.
- The release run's clone has no lock folder beside it, so its lock check was not applicable; the lock check passed in the project's own checkout, in the full sign-offs.
- Smaller known limitations (rebuild wait, compression-cost skips, lost-reset mutants, shared capture gate, edits tied to their start netlists, capture with `test_mode` not timed) are listed under Known limitations in the integration notes.

## Documents

- [Specification](doc/specification.rst): function, match rules, pipeline, clocks and gates, floorplan and spare cells, revisions
- [Interface](doc/interface.rst): ports, registers, resets
- [Memory protocol](doc/memory_protocol.rst) and [design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst): placing, powering, timing and testing an instance, the revisions and the hand-off views
- [Testbench](tb/README.rst), [own checks](scripts/README.rst) and the [run records](runs/)
