Release 1.3
===========

Release 1.3 plans the spare flip-flops by the clock and gate of each site and adds ECO 3, the forced-slot
interrupt, as a third revision on spare flip-flops (run record 018). Every figure below comes from one build of
the release commit or of a commit whose layouts are byte for byte the same, with ``THREADS=8``.

Release run
-----------

A first clean clone of 96473d4 with an empty build folder ran ``make release THREADS=8`` from 03:10 to 03:58
beside other runs on the same machine: the base gave SIGNOFF PASS with 31 checks and the revision with all three
ECOs SIGNOFF PASS with 31, but the sign-off of the revision with ECO 1 and ECO 2 was killed by the out-of-memory
killer 22 minutes in (three release sign-offs of 7 to 10 GB each, and a bench-only sign-off of ECO 3, on 47
GB), and the target failed. Its final DEFs of all four layouts were byte for byte those of the build of
782f750. A second clean clone, of 04ae40a (documents and run reports apart, the same as 96473d4), was started alone at
03:58, but the disk filled up with the builds of earlier runs while it signed off: the base's coverage and mutant
builds and the ECO 3 revision's power and IR checks could not write their files, and the run was stopped at
04:28. Old sign-off folders were removed, and the release was run a third time alone.

The third run, on a clean clone of dd75829 with an empty build folder, started at 04:29 and ran alone::

    make release THREADS=8

Its layouts came out byte for byte those of the other builds (final DEFs of the base and the three ECO
revisions compared by hash). The base and the revision with ECO 1 and ECO 2 passed with the release bars
(590 DRC rules each)::

    SIGNOFF PASS match_finder: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS match_finder_eco2: 31 passed; not applicable: rebuilt, levels, faults

The base's faults check caught all eight faults again, both record checks passed (23 of 23 figures within 2% of
``runs/signoff.csv``), and the frozen check of the ECO revision passed 9 of 9. The own checks passed for all
three revisions (TopMetal2, scan shift, reset X check, the clock-gate assertions in all 12 bench entries, clock
trees, idle ratio 13.9% in each), and ``make mask-layers`` found Metal1 to Metal5 and Via1 to Via4 changed in
each ECO revision and no front-end layer. The sign-off of the revision with all three ECOs, which ran beside the
other two, was stopped by the out-of-memory killer after 19 minutes, with every check it had finished passing
(three release sign-offs took more than the machine's 47 GB). It was run again alone on the same build at
05:10::

    signoff run signoff/match_finder_eco3.toml --release -j 6 --out build/signoff/match_finder_eco3_rerun
    SIGNOFF PASS match_finder_eco3: 31 passed; not applicable: rebuilt, levels, faults

Its frozen check passed 9 of 9 against the base with 0 cells added, removed, resized or moved, and its record
check 23 of 23. ``runs/reports/release_dd75829.txt`` holds the summary lines of the run.

The sign-off target now starts the third sign-off once the base's has ended (eab4ec3). The views of the three revisions were written by the same run. CI on a clean clone of eab4ec3 passed 12
steps and failed none in 22 minutes.

Full sign-offs
--------------

The three revisions were signed off without ``--release``, so that every one of the 862 DRC rules ran, on the
build of 782f750, each with ``--record``. The revision with all three ECOs ran with an earlier state of ECO 3's
tests, so its function checks ran again on the final patch (below)::

    SIGNOFF PASS match_finder: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS match_finder_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS match_finder_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

On the final patch (96473d4, the same layout), ``signoff run signoff/match_finder_eco3.toml --only
design,bench,coverage,mutants,gatesim,goals,power`` passed design, bench (16 of 16), gatesim (24 of 24),
power, coverage (99.5% of lines, 98.4% of branches) and mutants (28 of 30, 18 of 20); its goals check could not
judge the figures of the checks that it left out, as expected of such a run. Together with the full run, every
check of the configuration has passed on this layout with the final bench.

The base's faults check caught all eight listed faults, ``stream_in_fill_reset`` by the ``resets`` run with
``+seed=8``. ``runs/reports/signoff_full_782f750.txt`` and ``signoff_full_eco3_782f750.txt`` hold the summary
lines. The frozen checks of both ECO revisions against the base passed with 0 cells added, removed, resized or
moved, and 133 and 274 nets routed again. Each revision's mutants check caught 28 of 30 and 18 of 20.

Release run of 565fda8
----------------------

A fourth clean clone, of 565fda8 (documents, run reports and the sequenced sign-off target apart, the same as
dd75829), ran ``make release THREADS=8`` alone from 05:43 to 06:54, views included, and ended with exit 0, with the third sign-off started after
the base's. Every revision passed with the release bars::

    SIGNOFF PASS match_finder: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS match_finder_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS match_finder_eco3: 31 passed; not applicable: rebuilt, levels, faults

The own checks and ``make mask-layers`` passed for all three revisions, the views of the three were written,
and the final DEFs were byte for byte those of the earlier builds. ``runs/reports/release_565fda8.txt`` holds
the summary lines. Release 1.3 is this commit.

Hand-off views
--------------

``make views-compare``, ``views-compare-eco2`` and ``views-compare-eco3`` on the views of the first release
build (96473d4, the layouts of the second) time each model against its block at the three corners: the
``clk`` arcs agree within 0.006 ns and the ``pclk`` arcs within 0.016 ns (``prdata`` clock to output at the
fast corner) in each revision.

Before and after
----------------

.. list-table:: Release 1.2 against release 1.3 (sign-off WNS; hold at each corner)
   :header-rows: 1

   * - figure
     - 1.2 base
     - 1.2 both ECOs
     - 1.3 base
     - 1.3 ECO 1 and ECO 2
     - 1.3 all three ECOs
   * - func setup, slow / typical / fast
     - +0.209 / +1.911 / +2.501 ns
     - +0.111 / +1.909 / +2.499 ns
     - +0.229 / +2.076 / +2.633 ns
     - +0.229 / +2.075 / +2.633 ns
     - +0.229 / +2.075 / +2.632 ns
   * - func and shift hold, slow / typical / fast
     - +0.231 / +0.131 / +0.072 ns
     - the same
     - +0.323 / +0.193 / +0.111 ns
     - the same
     - +0.322 / +0.193 / +0.111 ns
   * - shift setup, slow / typical / fast
     - +6.844 / +7.297 / +7.558 ns
     - the same
     - +6.869 / +7.312 / +7.566 ns
     - the same
     - the same
   * - cell power in the workload
     - 48.84 mW
     - 48.88 mW
     - 47.96 mW
     - 48.00 mW
     - 48.00 mW
   * - by group: flip-flops, clock tree, gates, other buffers, other logic
     - 26.31, 11.08, 0.25, 6.83, 4.36 mW
     - 
     - 26.36, 10.31, 0.25, 6.68, 4.36 mW
     - 26.38, 10.33, 0.25, 6.70, 4.35 mW
     - 26.37, 10.33, 0.25, 6.70, 4.35 mW
   * - idle ratio (own check)
     - 14.9% (6.04 of 40.54 mW)
     - 14.9%
     - 13.9% (5.53 of 39.65 mW)
     - 13.9% (5.53 of 39.70 mW)
     - 13.9% (5.54 of 39.70 mW)
   * - clk insertion, skew, slow (own check)
     - 1.965, 0.316 ns
     - 1.968, 0.319 ns
     - 1.924, 0.337 ns
     - 1.925, 0.338 ns
     - 1.925, 0.338 ns
   * - port skew, static IR drop
     - 0.178 ns, 0.077%
     - 0.181 ns, 0.077%
     - 0.200 ns, 0.066%
     - 0.200 ns, 0.065%
     - 0.200 ns, 0.065%
   * - spare flip-flops: gated, free ``clk``, ``pclk`` (used)
     - 0, 31, 1
     - 0, 31, 1 (none used)
     - 30, 10, 10
     - 30, 10, 10 (none used)
     - 30, 10, 10 (4 ``clk`` and 5 ``pclk`` used)
   * - spare gates (used), tie cells
     - 480, 160
     - 480 (44 used)
     - 540, 183
     - 540 (46 used)
     - 540 (103 used)
   * - cells placed, registers
     - 65,565, 7,430 + 32 spares
     - the same
     - 65,222, 7,430 + 50 spares
     - the same
     - the same

The power groups come from ``scripts/power_groups.py`` on each sign-off's power folder. The clock tree takes
0.77 mW less than in release 1.2, because the gated spares sit in their gates' clusters and the root branch
needs no cells to reach spares across the die.

Left open
---------

Release sign-offs run 590 DRC rules, and the full sign-offs ran all 862. ECO 1 alone had no sign-off of its
own in this release. The margins named in run record 018 (idle ratio, clock skew, the change-site setup
margin) stand.
