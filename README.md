# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros. Three late changes (ECO 1, arbitration; ECO 2, minimum match length; ECO 3, forced-slot interrupt) are revisions of the routed base, made in the metal and via layers alone on spare cells that the base carries.

![Placed layout, spare-cell islands marked](runs/images/match_finder_placed.png)

## Release 1.5

Release 1.5 repairs a fault of release 1.4 in every revision: a reset of `clk` alone cleared the `pclk` half of each crossing at once, so `pclk` registers that it leaves alone (`access_pending`, `pready_q`, `prdata_q`, `irq_status`, `irq_q`) could take the clear in flight at their edge and end a read with wrong data, drop or half-complete an access, or raise `irq` for a cycle with no status bit (*Design review*, R4). The `clk` reset now reaches `pclk` only as data: a synchronizer of `pclk` takes it and clears the `pclk` halves at a `pclk` edge, and its output asserts the `clk` halves' link reset, whose changes that clear takes before them. A reply that the `clk` side gives while `rst_n` is low is marked and the access is issued again after the resend. ECO 3's bit 8 takes the same clear. The base was laid out again and the three ECOs were made again on it by edits on spare cells, with every base cell in its place. Release 1.5 is commit **83bb55f** (its code is that of 11758c8, whose netlists are those of 1f15bc7; later commits are documents). A clean checkout of it with an empty build folder ran `make release THREADS=8` in 46 minutes: the base, the revision with ECO 1 and ECO 2 and the revision with all three each gave **SIGNOFF PASS** with 30 checks (the base with its nine listed faults, record 23 of 23 in each, each ECO revision frozen against the base with placement and base layers, 0 cells added, removed, resized or moved), every own check and the mask-layer check passed, and the views of the three were written. Full sign-offs of the same layouts with all 862 DRC rules passed too, and CI rebuilt them byte for byte. Run record 021 gives the runs, the tests that fail on release 1.4, and the figures.

| target | required | 1.4 base | 1.5 base | 1.5 ECO 1, 2 | 1.5 ECO 1, 2, 3 |
|---|---|---|---|---|---|
| cell power in the workload, typical | <= 50 mW | 47.67 mW | 48.03 mW | 48.06 mW | 48.06 mW |
| setup slack, func, slow / typ / fast | >= 0 at 8 ns | +0.125 / +1.830 / +2.570 ns | +0.262 / +1.869 / +2.446 ns | +0.100 / +1.869 / +2.445 ns | +0.100 / +1.868 / +2.445 ns |
| hold slack, func and shift, slow / typ / fast | >= 0 | +0.282 / +0.156 / +0.089 ns | +0.296 / +0.187 / +0.117 ns | +0.296 / +0.187 / +0.117 ns | +0.296 / +0.187 / +0.117 ns |
| setup slack, shift (40 ns), slow | >= 0 | +6.851 ns | +6.791 ns | +6.791 ns | +6.191 ns |
| port skew (clocks check) | <= 0.5 ns | 0.170 ns | 0.168 ns | 0.169 ns | 0.169 ns |
| clk insertion, skew, slow (own, capacitance scaled) | <= 2.5, 0.35 ns | 2.257, 0.312 ns | 2.030, 0.293 ns | 2.031, 0.294 ns | 2.031, 0.294 ns |
| idle over workload cell power (own) | <= 15% | 14.9% | 14.0% | 14.0% | 14.0% |
| static IR drop | <= 2% | 0.071% | 0.073% | 0.073% | 0.073% |
| DRC (862 rules), LVS, antennas | clean | clean | clean | clean | clean |
| outline, 414 pins of release 1.0 | kept | kept | kept | kept (frozen) | kept (frozen) |
| scan shift, 16 chains; reset X check | pass | 7,489 flip-flops | 7,491 flip-flops, 50 spares | the same | the same, 10 spares used |
| throughput, unforced stalls | >= 7.96 B/cycle, 0 | 7.996, 0 | 7.996, 0 | 7.981, 0 | 7.981, 0 |
| equivalence with the RTL | proved | proved | proved | proved | proved |
| reset-domain crossings (own, structural) | none | 135 (fails) | none | none | none (136 on release 1.4) |
| clk reset across the crossings (own, timed) | no status bit, `irq` or half access | fails (307 of 1,511 points) | passes (1,430 points) | not run | passes (1,574 points; fails on release 1.4) |
| cells added, moved against the base | 0, 0 | | | 0, 0 | 0, 0 |
| cells placed, of them spares | | 66,021, 773 | 65,015, 773 | the same | the same |
| coverage; mutants | 90%; 85%, 70% | 99.5%; 28, 18 of 30, 20 | 99.5%; 27, 19 | 99.5%; 27, 19 | 99.5%; 27, 19 |

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The 1.5 figures come from the full sign-offs and own checks of run record 021, on one build of 1f15bc7, those of 1.4 from its sign-offs (run record 020) but for the two reset checks, which ran on a kept build of release 1.4's code. The cell power rose by 0.36 mW, 0.27 mW of it in the clock tree's buffers (sign-off's power by group), with the workload's stimulus unchanged.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the clock-gate assertions over every bench entry (`make check-gates`), the flow at full size through GDS, the early constraint checks, the floorplan check and its failing case, a routed check against the pending list, the equivalence of the final netlist with the RTL, the three ECO revisions on spares with their equivalence proofs, the reset-domain check of the base and of the revision with ECO 3 (`make check-reset-domains`, `make check-reset-domains-eco3`), and the timed checks of a `clk` reset across the crossings in both (`make check-reset-crossing`, `make check-reset-crossing-eco3`), and ends with `ci: N passed, N failed` (16 passed, 0 failed, in about 30 minutes on a clean clone of 11758c8, whose four layouts came out byte for byte those of the signed-off build). A release is rebuilt from a clean checkout, with `build` linked to an empty folder outside it (for example under `/var/cache`), by:

    make release THREADS=8

which lays out the base, builds ECO 1 on it, ECO 2 on ECO 1 and ECO 3 on ECO 2, signs off the base and the revisions with ECO 1 and 2 and with all three with the release bars beside the own checks of each and the mask-layer check, and writes the hand-off views of the three. `make signoff` does the same without the release bars (all 862 DRC rules), and `make equivalence-eco3`, `make views-compare-eco3`, `make mask-layers`, `make check-reset-domains`, `make check-reset-crossing`, `make check-reset-crossing-eco3` and `make spare-clock-move` repeat single steps. Stages rerun when the content of their inputs changes; give the same `THREADS` as the build was made with.

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the synthesis, layout, simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst).

## Releases

| release | commit | what it is | record |
|---|---|---|---|
| 1.5 | 83bb55f | the clk reset taken into pclk at a pclk edge | 021 |
| 1.4 | 3d0015f | repairs of the truncation in flight, the clk reset's crossings and the skew check; every ECO by edits | 020 |
| 1.3 | 565fda8 | spare flip-flops by clock and gate; ECO 3 on spare flip-flops | 018, 019 |
| 1.2 | f5bc1b1 | spare cells in the base; ECO 1 and ECO 2 in metal and via layers alone | 016, 017 |
| 1.1 | e29210a | power recovery: 53 more clock gates, a leaner clock tree, 47.6 mW | 013, 014 |
| 1.0 | 994bd3b | first release, 61.1 mW of standard-cell power | 012 |

Each stays rebuildable from its commit with `make release THREADS=8`. Up to release 1.3, ECO 1 was brought in by the layout tool's netlist step with `flow/eco_chains.tcl`, `flow/eco_netlist.tcl` and `tools/hooks/eco_netlist.tcl`, which stay in the tree outside the build and run at 565fda8.

## Status

Closed in release 1.5: the `clk` reset into `pclk` registers that it leaves alone, with an own reset-domain check and a reworked timed check, both failing on release 1.4, sign-off's crossings entry of the link narrowed so that it fails on release 1.4, and two bench phases of a `clk` reset across an APB access; the specification's "one case left" and ECO 3's `irq` note are gone. The idle ratio, open in release 1.4 at 14.9%, is 14.0% on the new layout. The pending list (`signoff/pending`) is empty. Open:

- Sign-off's crossings check does not judge reset-domain crossings and stops at the first flip-flop, so on release 1.4 it lists the synchronized `clk` reset reaching `u_link_reset_pclk` rather than the five registers; the own check `make check-reset-domains` names them (run record 021). No pending row is needed, because nothing fails.
- The bench phases of a `clk` reset across an access pass on the RTL before the reply's mark too, because without delays the clear always comes in time; they fail only on a copy whose clear comes two `pclk` edges late (testbench description).
- The mutant that releases the `clk` halves' link reset without its synchronizer survives the full sign-offs' mutants check (23 in the base, 24 in ECO 3), because no port shows it (testbench description). Sign-off's crossings check fails on a placed layout of it (37 unlisted crossings), run by hand and not part of any target (run record 021).
- The ECO revisions keep +0.100 ns of setup at the slow corner, on a path through ECO 1's spare priority gate behind a 1 mm net that the base drives with a `buf_1`; the change sites' 0.5 ns margin did not cover it (run record 021).
- The workload's cell power rose by 0.36 mW against release 1.4, 0.27 mW of it in the clock tree, which has 213 fewer buffers; the cause was not traced.
- The timed reset check runs one corner and one clock phase, and a synchronizer that resolves late is covered by its second window, not simulated. ECO 3's slots part has no arrival point for a slot.
- The cut that a word held in COMPARE by a stall keeps is not exercised by the bench.
- Release 1.1 is not proved equal to release 1.0 cycle by cycle (run record 015).
- The clock-gate assertions run in `make check-gates` and CI, not in sign-off's bench, whose design check refuses a `bind` (testbench description).
- ECO 3's bench cannot tell a crossing that drops a slot cut by a reset from one that lets it through, cannot bring two slots within the crossing's round trip, and asserts each reset at one point (run record 018).
- ECO 1 alone is built by the ECO flow (8 spares, 0 cells added or moved) and was not signed off; it is not handed off.
- The release run's clone has no lock folder beside it, so its lock check was not applicable; the lock check passed in the project's own checkout, in the full sign-offs.
- In Verilator a bench run that fails from its main process prints `BENCH PASS` after `BENCH FAIL`, so a failing log's last line can read `BENCH PASS`; sign-off fails such a run on the `BENCH FAIL` line.
- The testbench description's forced row says the bench checks slots at least 1,025 (ECO 1: 257) cycles apart, which is what the test asserts; the specification's spacing is 1,024 (256).
- Smaller known limitations (rebuild wait, compression-cost skips, lost-reset mutants, shared capture gate, edits tied to their start netlists, capture with `test_mode` not timed) are listed under Known limitations in the integration notes.

## Documents

- [Specification](doc/specification.rst): function, match rules, pipeline, clocks and gates, floorplan and spare cells, revisions
- [Interface](doc/interface.rst): ports, registers, resets
- [Memory protocol](doc/memory_protocol.rst) and [design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst): placing, powering, timing and testing an instance, the revisions and the hand-off views
- [Testbench](tb/README.rst), [own checks](scripts/README.rst) and the [run records](runs/)
