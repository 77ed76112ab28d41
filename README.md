# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window through a two-cycle search loop, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros.

![Placed layout](runs/images/match_finder_placed.png)

## Release 1.0

Release 1.0 is commit **994bd3b**. A clean checkout of it with an empty build folder rebuilds both revisions, the base and the revision with both ECOs, with `make release THREADS=8`: synthesis, layout through GDS, both ECOs on the routed base, a sign-off run of each revision with the release bars (`signoff run ... --release`), the own checks on each, and the hand-off views of both. That run took 34 minutes and gave **SIGNOFF PASS** for the base (30 checks) and for the revision with both ECOs (31 checks, the frozen-base check included), with every own check passing and nothing open in `signoff/pending` or `tb/pending`. On the same build afterwards, `make equivalence equivalence-eco1 equivalence-eco2` proved each final netlist equal to its RTL, the standalone runs `signoff run signoff/match_finder.toml --release` and `signoff run signoff/match_finder_eco2.toml --release` gave SIGNOFF PASS again (30 and 31 checks), and the timing models of both revisions came within 0.022 ns of the block (`make views-compare`, `make views-compare-eco2`). Run record 012 gives the commands, the figures and where each result is written, and `runs/reports/release_994bd3b.txt` the check lines.

### Targets

Every figure is from the release run of commit 994bd3b: the sign-off runs of `make release` and `make checks` on the same build. Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C.

| target | required | base | both ECOs | met |
|---|---|---|---|---|
| clk period, setup slack (func, slow) | 8 ns, >= 0 | +0.277 ns, TNS 0 | +0.193 ns, TNS 0 | yes |
| hold slack (func and shift, fast) | >= 0 | +0.104 ns | +0.104 ns | yes |
| shift mode (40 ns, `scan_en` timed), setup and hold | >= 0 | +6.784 ns and +0.104 ns | +6.784 ns and +0.104 ns | yes |
| port budgets, port skew | 3.2 / 4.0 / 9 ns; 10 of 40 ns in shift | clocks check passes, port skew 0.088 ns | the same | yes |
| slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | 19 of 19 | yes |
| outline | 1.6:1, 55% start, at most 5.365 mm2 | 2929.25 x 1830.78 um, 5.363 mm2 | unchanged | yes |
| routing layers, router markers | Metal1 to Metal5, 0 | 0 markers | 0 markers | yes |
| DRC, LVS, antennas | clean | clean | clean | yes |
| static IR drop | 2% per rail (the block's share of 3%) | 0.069% VDD, 0.074% VSS, fed at a 200 um grid of TopMetal2 crossings | the same | yes |
| TopMetal2 spacing (TM2.bR) | clean | no TopMetal2 shape | no TopMetal2 shape | yes |
| sustained throughput, unforced stalls | >= 7.96 bytes per cycle, 0 | 7.996, 0 (10 stalls, 10 forced slots) | 7.981, 0 (50 stalls, 50 forced slots) | yes |
| clk tree insertion and skew (own targets) | <= 2.5 ns, <= 0.35 ns, slow | 2.123 ns, 0.160 ns | 2.123 ns, 0.159 ns | yes |
| idle standard-cell power | <= 15% of the workload's | 12.2% | 12.2% | yes |
| scan shift through 16 chains | every chain flushes | 7,422 flip-flops in 16 chains (15 of 479 or 480 on clk, 233 on pclk) | the same | yes |
| no control output unknown after reset | none | none in 1,168 samples | the same | yes |
| equivalence, final netlist to RTL | proved | proved (`make equivalence`) | proved for each ECO against its patched RTL | yes |
| frozen base, cells added and moved per ECO | unchanged, <= 150, <= 500 | | 7 of 7 unchanged; ECO 1 39 added, 10 removed, 0 moved; ECO 2 8 added, 0 moved | yes |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.5% and 98.4%; 28 of 30, 18 of 20 | 99.5% and 98.5%; 28 of 30, 18 of 20 | yes |

The synthesized netlist holds 53,192 cells (7,422 flip-flops, 0.798 mm2 of cells, 0.906 mm2 with scan flip-flops) at `LANES = 8`, the largest value the architecture allows. The planned size is 110,000 cells, about twice that count, and nothing is added to reach it. The routed layout holds 66,464 cells by sign-off's count (1.013 mm2), 32.9% of the core's rows. Power in the workload is 110.6 mW at the typical corner, 49.5 mW of it in the macros.

### Hand-off files

`make views` writes the base's views and `make views-eco2` those of the revision with both ECOs. The [integration notes](doc/integration.rst) say how to place, power, time and test an instance from them, and how each corner's parasitics were made.

| file | base | both ECOs |
|---|---|---|
| layout, SRAMs and cells merged | `build/views/match_finder.gds` | `build/eco2/views/match_finder.gds` |
| abstract: outline, pins, TopMetal1 straps, obstructions | `build/views/match_finder.lef` | `build/eco2/views/match_finder.lef` |
| routed netlist with scan chains and clock trees | `build/views/match_finder.v` | `build/eco2/views/match_finder.v` |
| function-mode constraints as timed | `build/views/match_finder_func.sdc` | `build/eco2/views/match_finder_func.sdc` |
| timing models, slow, typical and fast | `build/views/match_finder_{slow,typ,fast}.lib` | `build/eco2/views/match_finder_{slow,typ,fast}.lib` |
| parasitics, slow, typical and fast | `build/views/match_finder_{slow,typ,fast}.spef` | `build/eco2/views/match_finder_{slow,typ,fast}.spef` |

## Status

Closed: specification (with the frozen floorplan and the rebuild engine's specified behaviour), interface, design review, memory-protocol models (`make model`), reference model and bench (12 runs, all passing; the reset runs start from random values), the full RTL at `LANES = 8` with nine clock gates (frozen at commit cdec83f), constraints for `func` and `shift` with `scan_en` timed in shift, the flow from synthesis to GDS with scan, clock gating and a clock tree fed through the channel mouths, the own sign-off scripts, both ECO revisions (`make eco`), the hand-off views of both revisions with the timing-model comparison, the integration notes, CI, and release 1.0.

Open, each with its reason:
- ECO 1 alone had the ECO subset of sign-off, not a full run, and is not handed off. ECO 2 is made by gate edits that hold for this start netlist only (run record 009).
- `collision_scrub_writeback_rebuild` reaches only the re-read of a queued bucket a pass later, not a rebuild write between that read and its write-back, which the ports cannot place. That order is covered by the messages model alone (design review L4).
- A queued rebuild has no bound on its wait for an idle search port in the base. The specification gives what ends a run of search reads, and `rebuild_starved_by_search` shows the wait (design review L5). The bound of about 129,528 cycles that ECO 1 gives with scrubbing enabled is derived, not tested.
- Weaknesses that cost compression only stay as specified behaviour, with the RTL unchanged, because a base RTL change would rebuild the signed-off base and move the start netlist of both ECOs: a rebuild skips a bucket that any write reached after it began, the scrubber's write-back included (`rebuild_skips_written_bucket`); `REBUILDS_DONE` counts every bucket a rebuild finishes, skipped ones included; a scan held back for more than 16 words pairs overwritten rows with word numbers 1,024 words too old, and no token is built from them (`rebuild_scan_overtaken`).
- Four mutants survive in each revision, all registers whose missing reset cannot be seen at the ports (`u_stream_in.window_write_valid`, `u_hash.u_return.truncate_pending`, `u_regs.u_access_handshake.acknowledged`, `u_scrubber.rebuild_push_valid`), also with the reset runs started from random values, because the clock runs during every reset (testbench description, Limits of the bench). Both mutant bars are met.
- Synthesis warns (SV-265) that `test_mode` reaches reset pins through the reset bypass in two ways; the interface requires `test_mode` to change only while both resets are asserted. Capture at the function-mode period with `test_mode` high is not a timed mode (run record 011).
- The sign-off bench allows 12 runs, so each reset test runs from one random start in sign-off; three more seeds of each passed by hand.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through routing and GDS, the early constraint checks on the placed layout, the floorplan check and its failing case, a routed check against `signoff/pending`, the equivalence of the final netlist with the RTL, and both ECO revisions with the equivalence of each with its patched RTL, and ends with `ci: N passed, N failed`. It took 14 minutes on 4 threads from an empty build folder at commit 994bd3b (10 passed, 0 failed). The project needs these tools on the machine: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS` from `signoff run signoff/match_finder.toml` counts as signed off.

| command | what it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off command |
| `make synth`, `make place`, `make route` | the flow up to that stage, into `build/flow/` |
| `make early` | constraint checks on the placed layout |
| `make check-floorplan` | utilization, halos, pin sides, macro rows, chains and layers of the placed layout |
| `make views`, `make views-eco2` | the hand-off views of the base into `build/views/` and of the revision with both ECOs into `build/eco2/views/`: GDS, abstract LEF, netlist, function-mode SDC, and a Liberty timing model and SPEF for the slow, typical and fast corners, each corner in a session of its own |
| `make views-compare`, `make views-compare-eco2` | the timing models against the block's own timing on a few port arcs at each corner |
| `make model` | the Murphi models of the memory protocol (outside CI; needs the `rumur` package) |
| `make signoff` | the full sign-off of the base and of the revision with both ECOs, each followed by the own checks (outside CI, about half an hour; `SIGNOFF_ARGS=--release` adds the release bars) |
| `make release` | `make signoff` with the release bars, then the views of both revisions (give `THREADS=8`, the count that the release was built with) |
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
