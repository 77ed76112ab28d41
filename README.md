# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window through a two-cycle search loop, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros.

![Placed layout](runs/images/match_finder_placed.png)

## Release 1.1

Release 1.1 is commit **e29210a**, a power-recovery revision that the chip takes in place of release 1.0, with the same outline, pins, supply straps and function. Standard-cell power in the sustained workload fell from 61.1 mW to 47.6 mW (goal at most 50 mW in both revisions), because 53 new clock gates stop the registers that hold their value, and the clock tree was rebuilt with 1,492 buffers where it had 2,015 (run record 013). A clean checkout of it with an empty build folder rebuilt both revisions with `make release THREADS=8` in 27 minutes: synthesis, layout through GDS, both ECOs on the routed base, the two sign-offs with the release bars (`signoff run ... --release`) and the own checks of both revisions side by side, and the hand-off views of both. The base gave **SIGNOFF PASS** with 30 checks and the revision with both ECOs **SIGNOFF PASS** with 31 (the frozen-base check included), with `cell_power_mw` 47.644 and 47.669 mW, every own check passing and nothing open in `tb/pending`. On the same build afterwards, `make equivalence equivalence-eco1 equivalence-eco2` proved each final netlist equal to its RTL, the standalone runs `signoff run signoff/match_finder.toml --release` and `signoff run signoff/match_finder_eco2.toml --release`, side by side, gave SIGNOFF PASS again (30 checks in 21 minutes, 31 in 24), and the timing models of both revisions came within 0.016 ns of the block (`make views-compare`, `make views-compare-eco2`). Run record 014 gives the commands, the figures and where each result is written, and `runs/reports/release_e29210a.txt` the check lines.

### Targets

Release 1.0 figures are those of its release run (commit 994bd3b), release 1.1 figures those of the release run of commit e29210a. Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C.

| target | required | 1.0 base | 1.1 base | 1.1 both ECOs | met |
|---|---|---|---|---|---|
| standard-cell power in the workload, typical | at most 50 mW | 61.1 mW | 47.6 mW | 47.7 mW | yes |
| power in the workload, macros included | | 110.6 mW | 97.1 mW | 97.0 mW | |
| clk period, setup slack (func, slow) | 8 ns, >= 0 | +0.277 ns, TNS 0 | +0.101 ns, TNS 0 | +0.100 ns, TNS 0 | yes |
| hold slack (func and shift, fast) | >= 0 | +0.104 ns | +0.116 ns | +0.116 ns | yes |
| shift mode (40 ns, `scan_en` timed), setup and hold | >= 0 | +6.784 and +0.104 ns | +6.858 and +0.116 ns | +6.858 and +0.116 ns | yes |
| port budgets, port skew | 3.2 / 4.0 / 9 ns; 10 of 40 ns in shift | clocks check, 0.088 ns | clocks check, 0.156 ns | clocks check, 0.156 ns | yes |
| slew, capacitance, fanout | Liberty and SDC | 19 of 19 | 19 of 19 | 19 of 19 | yes |
| outline | 1.6:1, 55% start, at most 5.365 mm2 | 2929.25 x 1830.78 um, 55% start | unchanged with its pins, 54.5% start | unchanged | yes, outline of 1.0 kept |
| routing layers, router markers | Metal1 to Metal5, 0 | 0 | 0 | 0 | yes |
| DRC, LVS, antennas | clean | clean | clean (862 rules in the recorded run, 590 in the release run) | clean (862 rules in a full run, 590 in the release run) | yes |
| static IR drop | 2% per rail | 0.069% VDD, 0.074% VSS | 0.068% VDD, 0.065% VSS | 0.068% VDD, 0.065% VSS | yes |
| sustained throughput, unforced stalls | >= 7.96 bytes per cycle, 0 | 7.996, 0 | 7.996, 0 | 7.981, 0 | yes |
| clk tree insertion and skew, slow (own) | <= 2.5 ns, <= 0.35 ns | 2.123, 0.160 ns | 1.869, 0.256 ns | 1.869, 0.256 ns | yes |
| idle standard-cell power (own) | <= 15% of the workload's | 12.2% | 13.9% | 13.9% | yes |
| scan shift through 16 chains | every chain flushes | 7,422 flip-flops | 7,430 flip-flops | 7,430 flip-flops | yes |
| no control output unknown after reset | none | none | none | none | yes |
| equivalence, final netlist to RTL | proved | proved | proved | proved for each ECO | yes |
| frozen base, cells added and moved per ECO | unchanged, <= 150, <= 500 | ECO 1 39 added, 10 removed; ECO 2 8 added; none moved | | ECO 1 29 added, 7 removed, 1 resized, 0 moved; ECO 2 8 added, 0 moved | yes |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.5%, 98.4%; 28, 18 | 99.5%, 98.4%; 28, 18 | 99.5%, 98.4%; 28, 18 | yes |

The synthesized netlist holds 50,818 cells by sign-off's count (7,430 flip-flops, 61 clock gates), 2,360 fewer than release 1.0's 53,178, since the gated registers lost their hold multiplexers. The routed layout holds 63,763 cells (0.997 mm2). The planned size is 110,000 cells, and nothing is added to reach it.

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

## Release 1.0

Release 1.0 is commit **994bd3b**. It stays rebuildable from a clean checkout of that commit with `make release THREADS=8` (34 minutes then, both revisions SIGNOFF PASS with the release bars). Run record 012 gives its figures, and the table above repeats its main ones. Its standard-cell power in the workload, 61.1 mW, is over the goal of 50 mW that the limits have held since.

## Status

Closed: specification (with the frozen floorplan, the rebuild engine's specified behaviour and every clock gate with its enable and open share), interface, design review, memory-protocol models (`make model`), reference model and bench (12 runs, all passing), the clock gate assertions in every bench run (`make check-gates`), the full RTL at `LANES = 8` with 61 clock gates, constraints for `func` and `shift` with `scan_en` timed in shift, the flow from synthesis to GDS with scan, clock gating, a lean clock tree fed through the channel mouths and the outline and pins of release 1.0, the placed power estimate (`make power-placed`) and the wire report (`make wire-report`), the own sign-off scripts, both ECO revisions (`make eco`) with a routed timing repair, the hand-off views of both revisions with the timing-model comparison, the integration notes, CI, and releases 1.0 and 1.1.

Open, each with its reason:
- ECO 1 alone had only the checks that follow an ECO, on the release build of e29210a (11 of them, power included, all passing, `cell_power_mw` 47.668), not a full sign-off, and is not handed off. The first such run, without the power check, ended in a goals error, since the cell-power goal needs it; `ECO_CHECKS` now holds it. ECO 2 is made by gate edits found by function in ECO 1's netlist (run record 009).
- `collision_scrub_writeback_rebuild` reaches only the re-read of a queued bucket a pass later, not a rebuild write between that read and its write-back, which the ports cannot place. That order is covered by the messages model alone (design review L4).
- A queued rebuild has no bound on its wait for an idle search port in the base. The specification gives what ends a run of search reads, and `rebuild_starved_by_search` shows the wait (design review L5). The bound of about 129,528 cycles that ECO 1 gives with scrubbing enabled is derived, not tested.
- Weaknesses that cost compression only stay as specified behaviour: a rebuild skips a bucket that any write reached after it began, the scrubber's write-back included (`rebuild_skips_written_bucket`); `REBUILDS_DONE` counts every bucket a rebuild finishes, skipped ones included; a scan held back for more than 16 words pairs overwritten rows with word numbers 1,024 words too old, and no token is built from them (`rebuild_scan_overtaken`).
- Four mutants survive in each revision, all registers whose missing reset cannot be seen at the ports (`u_stream_in.window_write_valid`, `u_hash.u_return.truncate_pending`, `u_regs.u_access_handshake.acknowledged`, `u_scrubber.rebuild_push_valid`), because the clock runs during every reset (testbench description, Limits of the bench). With an intermediate netlist of this revision the sample also held `u_maintenance_arbiter.scrub_write_here` stuck at 0 and the rebuild park's gate enable (`u_window.rebuild_fresh` stuck at 0), which survived. As drawn, both change nothing at the ports, and the mutants check proves them equivalent: the first sits at the select of the codeword alone, and the rebuild engine never reads the park. The broader faults that they stand for are caught: `hash_scrub_write_back` in `hash_errors` finds a scrub write-back that misses its entry, and the clock gate checks find a park that fails to load (testbench description, Scrub write-back and Clock gate checks). A missed write-back shows as a single error counted twice, not as an uncorrectable one, because every write replaces the whole codeword.
- No formal proof shows release 1.1 equal to release 1.0 cycle by cycle. A settled-mode equivalence run of 1.0's synthesized netlist against an early gated one ended undecided (exit 2). A run from reset against 1.1's netlist (mode reset, unreset registers coupled by name) reported a difference at `prdata` after 1,478 cycles with an incomplete witness: its diagnosis starts from `u_stream_in.window_write_valid`, which has no reset, writing the input entries' power-up contents into the window, and those entries are renamed in 1.1 (a packed array), so their power-up values were not coupled. It was not taken further, so the argument for unchanged register values is the gates' enables, each the load condition of its registers or a condition whose safety the clock gate checks assert (specification, Clocks, resets and test), and the bench, which passes in both revisions.
- The register file's handshake registers (92 on `clk`) stay ungated, and the held token slots load in the nine slots that take the arriving word whether or not the token changes (run record 013).
- The own idle check simulates in four states, and reads the held-token slot gates that never open as running half the time, because those slots have no reset (run record 013). Sign-off's two-state run shows them closed.
- Placing each hash bank's logic towards its bank saved 0.27 mW at placement and cost hold, so the flow has no bank regions (run record 013).
- The outline and pins are those of release 1.0, so that the chip can take release 1.1 in its place. With 1.1's fewer cells they give 54.5% starting utilization, not the 55% by which the outline was sized; a die sized afresh would have been 2917.15 x 1823.22 um with new pin positions.
- The release sign-offs run 590 DRC rules, since a release of over 10,000 cells leaves out the kit's extra rules. The recorded base sign-off of the same layout ran all 862 and found nothing, and a full sign-off without `--release` of the release build's revision with both ECOs ran all 862 too: SIGNOFF PASS, 31 checks, 56 minutes (run record 014).
- Synthesis warns (SV-265) that `test_mode` reaches reset pins through the reset bypass in two ways; the interface requires `test_mode` to change only while both resets are asserted. Capture at the function-mode period with `test_mode` high is not a timed mode (run record 011).
- The sign-off bench allows 12 runs, so each reset test runs from one random start in sign-off.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the clock gate checks, the flow at full size through routing and GDS, the early constraint checks on the placed layout, the floorplan check and its failing case, a routed check against `tb/pending`, the equivalence of the final netlist with the RTL, and both ECO revisions with the equivalence of each with its patched RTL, and ends with `ci: N passed, N failed`. It took 17 minutes on 4 threads from an empty build folder at commit e29210a, while the release run used the other cores (10 passed, 0 failed), before the clock gate checks joined it. The project needs these tools on the machine: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS` from `signoff run signoff/match_finder.toml` counts as signed off.

| command | what it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off command |
| `make check-gates` | every bench entry on the RTL in the simulator, with the clock gate assertions of `tb/tb_gate_checks.sv` bound in (`GATE_TESTS=PATTERN` for some entries) |
| `make synth`, `make place`, `make route` | the flow up to that stage, into `build/flow/` |
| `make early` | constraint checks on the placed layout |
| `make power-placed` | standard-cell power of the placed layout on the workload and idle runs, with estimated wires and ideal clocks |
| `make wire-report`, `make wire-report-placed` | signal nets by switching power, with their lengths, by group and length class |
| `make check-floorplan` | utilization, halos, pin sides, macro rows, chains and layers of the placed layout |
| `make views`, `make views-eco2` | the hand-off views of the base into `build/views/` and of the revision with both ECOs into `build/eco2/views/`: GDS, abstract LEF, netlist, function-mode SDC, and a Liberty timing model and SPEF for the slow, typical and fast corners, each corner in a session of its own |
| `make views-compare`, `make views-compare-eco2` | the timing models against the block's own timing on a few port arcs at each corner |
| `make model` | the Murphi models of the memory protocol (outside CI; needs the `rumur` package) |
| `make signoff` | the full sign-off of the base and of the revision with both ECOs and the own checks of both, side by side (outside CI; `SIGNOFF_ARGS=--release` adds the release bars). Measured: 27 minutes for `make release` from an empty build at 8 threads, whose release sign-offs leave out the kit's extra DRC rules; a sign-off without `--release` runs them and took 67 minutes for the base beside other runs, 53 of them in DRC |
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
