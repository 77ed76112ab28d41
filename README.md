# Match finder

The match finder is the history memory and match finder of one channel of the Nolina-LZ radiation-tolerant lossless compressor. It takes one 64-bit word of link payload per cycle at 125 MHz, hashes eight 4-byte strings a cycle into eight SEC-DED protected hash banks, verifies candidates against an 8 KB SEC-DED protected window through a two-cycle search loop, and emits literal and length-distance tokens on a 192-bit AXI4-Stream. A scrubber, a rebuild engine and an APB3 register file keep the memories clean. It is one flat level, `match_finder`, on IHP SG13G2 with 14 two-port SRAM macros.

![Placed layout](runs/images/match_finder_placed.png)

## Targets and results

Figures come from commit f5bfc67 (the layout) and d94da57 (the bench), with the full sign-off run of that layout (`signoff run signoff/match_finder.toml`, 47 minutes) and the project's own scripts (`make checks`) unless the row says otherwise. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| target | required | measured | met |
|---|---|---|---|
| clk period, setup slack (func, slow) | 8 ns, >= 0 | +0.225 ns | yes |
| hold slack (func and shift, fast) | >= 0 | +0.120 ns | yes |
| shift mode (40 ns), setup and hold | >= 0 | passes at every corner | yes |
| port budgets, port skew | 3.2 / 4.0 / 9 ns | sign-off clocks check passes, port skew 0.131 ns | yes |
| slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | yes |
| outline | 1.6:1, 55% start, under 7 mm2 | 2929.25 x 1830.78 um, 5.363 mm2 | yes |
| routing layers, router markers | Metal1 to Metal5, 0 | 0 markers | yes |
| DRC, LVS, antennas | clean | clean | yes |
| static IR drop | 2% per rail | 0.08% (fed at every TopMetal1 pin, see Status) | yes, with a caveat |
| TopMetal2 spacing (TM2.bR) | clean | no TopMetal2 shape | yes |
| sustained throughput | >= 7.96 bytes per cycle | 7.996 (`workload` run) | yes |
| stalls that are not forced slots | 0 | 0 (10 stalls, 10 forced slots) | yes |
| clk tree insertion (own target) | <= 2.5 ns, slow | 2.267 ns | yes |
| clk tree skew (own target) | <= 0.35 ns, slow | 0.405 ns | no |
| idle standard-cell power | <= 15% of the workload's | not measured on this layout (see Status); 26.2% on an earlier layout | no |
| scan shift through 16 chains | every chain flushes | 7,419 flip-flops in 16 chains (15 of 479 or 480 on clk, 233 on pclk) | yes |
| no control output unknown after reset | none | none in 1,168 samples | yes |
| equivalence, final netlist to RTL | proved | proved in two steps (`make equivalence`) | yes |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.2% and 97.8%; 27 of 30, 17 of 20 | yes |

The synthesized netlist holds 53,721 cells (7,419 flip-flops, 0.909 mm2 with scan flip-flops) at `LANES = 8`, the largest value the architecture allows, about half the 100,000 cells that were planned. The routed layout holds 66,310 cells.

## Status

The design is **not signed off**. The full sign-off run of the layout built from commit f5bfc67, with the configuration of 2380721, gave **SIGNOFF PASS** (29 checks passed, 48 minutes, recorded in `runs/signoff.csv`; its summary is `runs/reports/signoff_full_2380721.txt`). Two of the project's own scripts still fail, so the block is not signed off. Every miss stands in [signoff/pending](signoff/pending).

Open:
- The clk tree skew of 0.405 ns at the slow corner is over the specification's 0.35 ns, counted over the registers and the SRAM clock pins together, across the gated branches. Sign-off's own skew figure (0.458 ns, path-based) has no limit of its own and its clocks check passes.
- Idle standard-cell power is over 15% of the workload's on the earlier layout (26.2%), and could not be measured on the final one: the four-state netlist simulation that gives its activity diverges from the model at word 4,099 of the workload, while sign-off's gate simulation passes every run on the same netlist, so a zero-delay race in the clock tree of that simulation is suspected and not yet shown. About 2,000 of the 7,400 flip-flops sit on the ungated branch (the scrubber, the counters, the input stage and the capture and parking registers beside the window macros, which load in every cycle without an enable), so their clock pins and the ungated tree toggle while the input is idle. Enables on the capture registers and inferred clock gates are the planned fix.
- The IR drop was computed with the supply fed at every TopMetal1 pin of the block. The specification assumes feeds only at the chip grid's TopMetal2 crossings every 200 um; that run has not been made.
- The memory-protocol models found cases that have no bench test yet (`collision_scrub_invalidate_insert`, `collision_scrub_writeback_rebuild`, `collision_rebuild_write_insert`, `rebuild_starved_by_search`; see the design review). A queued rebuild has no bound on its wait for an idle search port.
- Six mutants survive: five registers whose missing reset cannot be seen at the ports, and one collision path (`u_window.collision_early`) that no planned test can reach. Both mutant bars are met.
- The two late changes (forced-slot threshold 256 and rebuild ahead of scrub; five-byte minimum beyond 4 KB) are ECO revisions of the routed base, each proved equal to its patched RTL and run through the ECO subset of sign-off (run record 009). Neither has had a full sign-off run, and no bench run shows the new rank of rebuild over scrub at the ports.

Closed: specification, interface, design review, memory-protocol models (`make model`), reference model and bench (12 runs, all passing), the full RTL at `LANES = 8`, constraints for `func` and `shift`, the flow from synthesis to GDS with scan and clock gating, the own sign-off scripts, and CI.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through routing and GDS, the early constraint checks on the placed layout, the floorplan check and its failing case, a routed check against `signoff/pending`, and the equivalence of the final netlist with the RTL, and ends with `ci: N passed, N failed`. It takes about 15 minutes on 4 threads. The project needs these tools on the machine: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and GNU make, plus the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS` from `signoff run signoff/match_finder.toml` counts as signed off.

| command | what it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off command |
| `make synth`, `make place`, `make route` | the flow up to that stage, into `build/flow/` |
| `make early` | constraint checks on the placed layout |
| `make check-floorplan` | utilization, halos, pin sides, macro rows, chains and layers of the placed layout |
| `make model` | the Murphi models of the memory protocol (outside CI; needs the `rumur` package) |
| `make signoff` | the full sign-off on the routed layout and the own checks (outside CI, about an hour) |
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
- [Testbench](tb/README.rst) and the run records in [runs/](runs/)
