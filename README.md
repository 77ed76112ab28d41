# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window through a two-cycle search loop, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros.

![Placed layout](runs/images/match_finder_placed.png)

## Targets and results

Figures come from the layout built from commit 9c3abae, with the full sign-off run of that layout (`signoff run signoff/match_finder.toml --record`, 56 minutes, summary in `runs/reports/signoff_full_9c3abae.txt`) and the project's own scripts (`make checks`) on the same build, unless the row says otherwise. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| target | required | measured | met |
|---|---|---|---|
| clk period, setup slack (func, slow) | 8 ns, >= 0 | +0.277 ns, TNS 0 | yes |
| hold slack (func and shift, fast) | >= 0 | +0.104 ns | yes |
| shift mode (40 ns), setup and hold | >= 0 | +6.78 ns and +0.104 ns | yes |
| port budgets, port skew | 3.2 / 4.0 / 9 ns | sign-off clocks check passes, port skew 0.070 ns | yes |
| slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | yes |
| outline | 1.6:1, 55% start, at most 5.365 mm2 | 2929.25 x 1830.78 um, 5.363 mm2 | yes |
| routing layers, router markers | Metal1 to Metal5, 0 | 0 markers | yes |
| DRC, LVS, antennas | clean | clean | yes |
| static IR drop | 2% per rail (the block's share of 3%) | 0.069% VDD, 0.074% VSS, fed at a 200 um grid of TopMetal2 crossings | yes |
| TopMetal2 spacing (TM2.bR) | clean | no TopMetal2 shape | yes |
| sustained throughput | >= 7.96 bytes per cycle | 7.996 (`workload` run) | yes |
| stalls that are not forced slots | 0 | 0 (10 stalls, 10 forced slots) | yes |
| clk tree insertion (own target) | <= 2.5 ns, slow | 2.123 ns | yes |
| clk tree skew (own target) | <= 0.35 ns, slow | 0.160 ns | yes |
| idle standard-cell power | <= 15% of the workload's | 12.2% (5.98 of 48.84 mW) | yes |
| scan shift through 16 chains | every chain flushes | 7,422 flip-flops in 16 chains (15 of 479 or 480 on clk, 233 on pclk) | yes |
| no control output unknown after reset | none | none in 1,168 samples | yes |
| equivalence, final netlist to RTL | proved | proved in two steps (`make equivalence`) | yes |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.2% and 98.1%; 28 of 30, 18 of 20 | yes |

The revision with both ECOs (forced scrub slot after 256 refusals with rebuild ranked above scrub, and five bytes for matches more than 4 KB back) was built on that routed base from commit 87ad788 and meets the same targets: its full sign-off (`signoff run signoff/match_finder_eco2.toml --record`, 67 minutes, summary in `runs/reports/signoff_full_eco2_87ad788.txt`) and `make checks` on it give these figures where they differ.

| target | required | measured, both ECOs | met |
|---|---|---|---|
| setup slack (func, slow), hold (fast) | >= 0 | +0.193 ns, +0.104 ns | yes |
| frozen base: ports, pins, outline, clock tree, TopMetal1 and TopMetal2 | unchanged | 7 of 7 unchanged | yes |
| cells added, moved, per ECO | <= 150, <= 500 | ECO 1: 39 added, 10 removed, 0 moved; ECO 2: 8 added, 0 moved | yes |
| equivalence with the patched RTL | proved | proved for each revision (`make equivalence-eco1`, `-eco2`) | yes |
| sustained throughput, unforced stalls | >= 7.96, 0 | 7.981 (50 stalls, 50 forced slots), 0 | yes |
| idle power, clk skew | <= 15%, <= 0.35 ns | 12.2%, 0.159 ns | yes |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (26 of 30 in the full sign-off run, before two tests were added; see run record 009) | yes |

The synthesized netlist holds 53,192 cells (7,422 flip-flops, 0.798 mm2 of cells, 0.906 mm2 with scan flip-flops) at `LANES = 8`, the largest value the architecture allows. The planned size is 110,000 cells, about twice that count, and nothing is added to reach it. The routed layout holds 66,477 cells (1.013 mm2), 32.9% of the core's rows.

## Status

Both revisions pass sign-off. The base's layout, built from commit 9c3abae, gave **SIGNOFF PASS** in the full sign-off (29 checks), and the revision with both ECOs, built from commit 87ad788, gave **SIGNOFF PASS** (30 checks, the frozen-base check included); both runs are recorded in `runs/signoff.csv`. The own scripts of `make checks` pass on each (TopMetal2, scan shift, reset X check, clock-tree figures in both modes at both corners, idle power). Each sign-off and its scripts ran on the build that `make` made from the commit named, one after the other, and not as one `make signoff` from a clean checkout. [signoff/pending](signoff/pending) has no open row.

The RTL is frozen at commit cdec83f. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Open:
- ECO 1 alone had the ECO subset of sign-off (design, bench, equivalence, frozen, placement, goals, slack, electrical, routing), not a full run; the revision with both ECOs had the full run. ECO 2 is made by gate edits that hold for this start netlist only (run record 009).
- The four memory-protocol cases of the design review (L3 to L5) are bench phases now, but `collision_scrub_writeback_rebuild` reaches only the re-read of a queued bucket a pass later, not a rebuild write between that read and its write-back, which the ports cannot place. That order is covered by the messages model alone. A queued rebuild still has no bound on its wait for an idle search port (the specification gives what ends it), and `rebuild_starved_by_search` shows that it gets no read under 800 words of matches and then needs its whole scan. Two phases are aimed by this revision's pipeline depths and arbitration order; in the ECO revisions `collision_scrub_writeback_rebuild` checks the opposite order, which shows the new rank of rebuild over scrub at the ports (see the testbench description, Limits of the bench).
- The change of `scan_en` between shift and capture is not timed in either mode (design review G4).
- Weaknesses seen while writing the bench are now specified behaviour, each with a phase of the `collision` run, and the RTL is unchanged: the rebuild engine skips a bucket that any write reached after it began, the scrubber's own write-back included (`rebuild_skips_written_bucket`); `REBUILDS_DONE` counts skipped buckets as done (both phases); a rebuild scan held back for more than 16 words pairs overwritten rows with word numbers 1,024 words too old, and those entries are never eligible (`rebuild_scan_overtaken`, exact tokens). The same phase makes a collision on a hash bank, a window data and a window check macro whatever the seed, where the random frames of `collision` found none on a check macro with `+seed=11`.
- In the revision with both ECOs, the full sign-off run left two mutants in the changed logic (bit 7 of the distance in the compare against 4096, and the scrub grant stuck high beside a rebuild grant). The ECO patches now carry a test for each (copies at 3968 to 4225 bytes back in `long_matches`, planted window errors behind a rebuild scan in `window_errors`), both catch their mutant, and the score is 28 of 30; the full run was not repeated.
- Four mutants survive in the base, all registers whose missing reset cannot be seen at the ports (`u_stream_in.window_write_valid`, `u_hash.u_return.truncate_pending`, `u_regs.u_access_handshake.acknowledged`, `u_scrubber.rebuild_push_valid`). They survive too with the `resets` and `reset_sweep` runs started from random values (`+verilator+rand+reset+2`), because the clock runs during every reset (28 of 30 and 18 of 20, `signoff run signoff/match_finder.toml --only lock,design,bench,coverage,mutants` on the branch tb-weak). Both mutant bars are met.
- Synthesis still warns (SV-265) that `test_mode` reaches reset pins through the reset bypass in two ways; the interface requires `test_mode` to change only while both resets are asserted.

Closed: specification, interface, design review (with the review of the clock gates), memory-protocol models (`make model`), reference model and bench (12 runs, all passing in Verilator and in the four-state simulator), the full RTL at `LANES = 8` with nine clock gates, constraints for `func` and `shift`, the flow from synthesis to GDS with scan, clock gating and a clock tree fed through the channel mouths, the own sign-off scripts, the full sign-off of the base and of the revision with both ECOs, the ECO scripts and patches (`make eco`), the hand-off views (`make views`), and CI.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through routing and GDS, the early constraint checks on the placed layout, the floorplan check and its failing case, a routed check against `signoff/pending`, the equivalence of the final netlist with the RTL, and both ECO revisions with the equivalence of each with its patched RTL, and ends with `ci: N passed, N failed`. It takes about 25 minutes on 4 threads from an empty build folder. The project needs these tools on the machine: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS` from `signoff run signoff/match_finder.toml` counts as signed off.

| command | what it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off command |
| `make synth`, `make place`, `make route` | the flow up to that stage, into `build/flow/` |
| `make early` | constraint checks on the placed layout |
| `make check-floorplan` | utilization, halos, pin sides, macro rows, chains and layers of the placed layout |
| `make views` | the hand-off views into `build/views/`: GDS, abstract LEF, netlist, function-mode SDC, and a Liberty timing model and SPEF for the slow, typical and fast corners, each corner in a session of its own |
| `make model` | the Murphi models of the memory protocol (outside CI; needs the `rumur` package) |
| `make signoff` | the full sign-off of the base and of the revision with both ECOs, each followed by the own checks (outside CI, about two hours) |
| `make checks`, `make checks-cases` | the own checks, and each of them failing on its bad input |
| `make eco1`, `make eco2`, `make eco` | the ECO revisions on the routed base, into `build/eco1/` and `build/eco2/` (ECO 2 on ECO 1) |
| `make equivalence-eco1`, `make equivalence-eco2` | the equivalence of each revision's final netlist with its patched RTL |
| `make signoff-eco1`, `make signoff-eco2` | the sign-off checks that follow an ECO, on each revision (outside CI, about 15 minutes each) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). Every stage reruns when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): function, exact match rules, pipeline, budgets, clocks and floorplan
- [Interface](doc/interface.rst): ports, registers, outcomes where requests meet, resets
- [Memory protocol](doc/memory_protocol.rst): the Murphi models and the rules they settled
- [Design review](doc/design_review.rst): failing cases found in the plan, their fixes and the tests that cover them
- [Integration](doc/integration.rst): outline, pins, supply, clocks, port budgets, test, power and the hand-off views for the chip
- [Testbench](tb/README.rst) and the run records in [runs/](runs/)
