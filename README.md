# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros. Two late changes (ECO 1, arbitration; ECO 2, minimum match length) are revisions of the routed base, made in the metal and via layers alone on spare cells that the base carries.

![Placed layout, spare-cell islands marked](runs/images/match_finder_placed.png)

## Release 1.2

Release 1.2 is commit **f5bc1b1**. The base carries 672 spare cells in 32 islands, and both ECOs are wired into spares with every base cell, fill included, in its place, so that either can be applied after the front-end masks are made. A clean checkout of it with an empty build folder rebuilt both revisions with `make release THREADS=8` in 30 minutes: the base gave **SIGNOFF PASS** with 31 checks (the seven listed faults included) and the revision with both ECOs **SIGNOFF PASS** with 31 (frozen base with placement and base layers, 0 cells added, removed, resized or moved), every own check and the mask-layer check passed, and nothing is open in `signoff/pending`. Full sign-offs of both revisions with all 862 DRC rules passed too, on layouts byte for byte the same. Run record 017 gives the commands and figures, and run record 016 the spare cells and the two attempts that brought both ECOs to timing.

| target | required | 1.1 base | 1.2 base | 1.2 both ECOs | met |
|---|---|---|---|---|---|
| standard-cell power in the workload, typical | at most 50 mW | 47.64 mW | 48.84 mW | 48.88 mW | yes |
| setup slack, func, slow / typical / fast | >= 0 at 8 ns | +0.101 / +1.975 / +2.568 ns | +0.209 / +1.911 / +2.501 ns | +0.111 / +1.909 / +2.499 ns | yes |
| hold slack, func and shift, slow / typical / fast | >= 0 | +0.302 / +0.196 / +0.116 ns | +0.231 / +0.131 / +0.072 ns | +0.231 / +0.131 / +0.072 ns | yes |
| setup slack, shift (40 ns), slow / typical / fast | >= 0 | +6.858 / +7.304 / +7.563 ns | +6.844 / +7.297 / +7.558 ns | +6.844 / +7.297 / +7.558 ns | yes |
| port budgets, port skew | clocks check | 0.156 ns | 0.178 ns | 0.181 ns | yes |
| clk tree insertion and skew, slow (own check) | <= 2.5 ns, <= 0.35 ns | 1.869, 0.256 ns | 1.965, 0.316 ns | 1.968, 0.319 ns | yes |
| idle standard-cell power (own check) | <= 15% of the workload's | 13.9% | 14.9% | 14.9% | yes |
| static IR drop | <= 2% per rail | 0.068% | 0.077% | 0.077% | yes |
| DRC, LVS, antennas, router markers | clean | clean | clean (590 rules in the release run, 862 in a full run) | clean (590 rules in the release run, 862 in a full run) | yes |
| outline and pins | those of release 1.0 (2929.25 x 1830.78 um, 414 pins) | kept | kept | kept (frozen) | yes |
| scan shift through 16 chains, reset X check | pass | 7,430 flip-flops | 7,462 flip-flops, 32 of them spares | the same | yes |
| sustained throughput, unforced stalls | >= 7.96 bytes per cycle, 0 | 7.996, 0 | 7.996, 0 | 7.981, 0 | yes |
| equivalence of the final netlist with its RTL | proved | proved | proved | proved for ECO 1 and for ECO 2 | yes |
| ECO cells added, moved against the base (goals 150, 500) | 0 and 0 for a metal-only change | 37 and 0 in the ECO revision | | 0 and 0, placement and base layers frozen | yes |
| cells placed, of them spares | | 63,763 | 65,565, 672 | 65,565, 672 | |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5%, 98.4%; 28, 18 | 99.5%, 98.4%; 28, 18 | 99.5%, 98.4%; 28, 18 | yes |

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The 1.2 figures come from the release run of f5bc1b1 (sign-off with `--release`, own checks), release 1.1's from that of e29210a.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the clock-gate assertions over every bench entry (`make check-gates`), the flow at full size through GDS, the early constraint checks, the floorplan check and its failing case, a routed check against `signoff/pending`, the equivalence of the final netlist with the RTL, and both ECO revisions on spares with their equivalence proofs, and ends with `ci: N passed, N failed` (11 passed, 0 failed, 16 minutes, on a clean clone of 564f117). A release is rebuilt from a clean checkout, with `build` linked to an empty folder outside it (for example under `/var/cache`), by:

    make release THREADS=8

which synthesizes and lays out the base, builds ECO 1 on it and ECO 2 on ECO 1, signs off the base and the revision with both ECOs with the release bars side by side with the own checks of both and the mask-layer check, and writes the hand-off views of both. `make signoff` does the same without the release bars (all 862 DRC rules), `make signoff-eco1` runs the checks that follow an ECO on ECO 1 alone, and `make equivalence-eco1 equivalence-eco2`, `make views-compare views-compare-eco2` and `make mask-layers` repeat single steps. Every stage reruns when the content of its inputs changes; give the same `THREADS` as the build was made with.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the synthesis, layout, simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst).

## Releases

| release | commit | what it is | record |
|---|---|---|---|
| 1.2 | f5bc1b1 | spare cells in the base; both ECOs in metal and via layers alone | 016, 017 |
| 1.1 | e29210a | power recovery: 53 more clock gates, a leaner clock tree, 47.6 mW | 013, 014 |
| 1.0 | 994bd3b | first release, 61.1 mW of standard-cell power | 012 |

Each stays rebuildable from its commit with `make release THREADS=8`.

## Status

Closed in release 1.2: spare cells in the base, both ECOs as metal-only changes with their frozen, equivalence and mask-layer checks, the scrub write-back phase, the clock-gate assertions and their seven listed faults, and this README. Everything earlier is closed as its run record says. Open, one line each, with where it is detailed:

- Release 1.1 is not proved equal to release 1.0 cycle by cycle: a difference under free SRAM outputs, undecided with held ones (run record 015).
- The clock-gate assertions run in `make check-gates` and CI, not in sign-off's bench, whose design check refuses a `bind` (testbench description).
- The scrub write-back test shows a lost write-back through the corrected-error count, since two single errors never add up in one entry; the rebuild park is never read, so only an assertion sees its gate (testbench description).
- ECO 1 alone had the 11 checks that follow an ECO (all passing, frozen base included), not a full sign-off, and is not handed off (run record 017).
- A change that needs a spare flip-flop has no script yet, and ECO 2's edits hold for ECO 1's netlist only (integration notes, Revisions).
- Standard-cell power keeps 1.17 mW to the goal in the base and 1.12 mW with both ECOs, 1.19 mW less than in release 1.1, and fast-corner hold slack fell to +0.072 ns (run record 016).
- Idle power is 14.9% of the workload's against the 15% limit, because the spare flip-flops on ungated leaves took 41 more root-tree cells; a closed gate ahead of them was not tried (run record 016).
- `collision_scrub_writeback_rebuild` reaches only the state its case starts from (integration notes, Known limitations).
- A queued rebuild's wait for the search port has no bound in the base (integration notes, Known limitations).
- Rebuild skips, `REBUILDS_DONE` counting and overtaken scans cost compression only (integration notes, Known limitations).
- Four lost-reset mutants survive, invisible at the ports (integration notes, Known limitations).
- The register file's handshake registers stay ungated, and the own idle check reads never-opened slot gates as X (run record 013).
- Bank regions for the hash logic were tried and dropped (run record 013).
- The outline and pins are release 1.0's, at 54.5% starting utilization (run record 014).
- Release sign-offs run 590 DRC rules; the full runs of both revisions ran all 862 (run record 017).
- `test_mode` reaches reset pins through the reset bypass (SV-265), and capture at 8 ns with `test_mode` high is not timed (run record 011).
- Each reset test runs from one random start within the bench's 12 runs (testbench description).

## Documents

- [Specification](doc/specification.rst): function, match rules, pipeline, clocks and gates, floorplan and spare cells
- [Interface](doc/interface.rst): ports, registers, resets
- [Memory protocol](doc/memory_protocol.rst) and [design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst): placing, powering, timing and testing an instance, the revisions and the hand-off views
- [Testbench](tb/README.rst), [own checks](scripts/README.rst) and the [run records](runs/)
