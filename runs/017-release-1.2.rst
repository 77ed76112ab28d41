Release 1.2: both revisions from a clean checkout
=================================================

Release 1.2 is commit f5bc1b1: the base with spare cells and both ECOs made in the metal and via layers alone
(run record 016), the scrub write-back phase and the clock-gate assertions of the testbench, and the recorded
figures of the new layouts. A clean clone of it, with ``build`` linked to an empty folder
(``/var/cache/match_finder/rel12``), ran::

    make release THREADS=8
    make equivalence equivalence-eco1 equivalence-eco2 THREADS=8
    make views-compare views-compare-eco2 THREADS=8
    make signoff-eco1 THREADS=8

``make release`` synthesized the base, laid it out through routing and GDS with the spare cells, built ECO 1 on
the routed base and ECO 2 on ECO 1 in spares, ran the two sign-offs with the release bars, the own checks of
both revisions and the mask-layer check side by side, and wrote the views of both, in 30 minutes.

A first clean clone of the same code (commit 3b9d6a2) ran ``make release`` beside the two full sign-offs below.
Its base sign-off passed (31 checks), but the sign-off of the revision with both ECOs was stopped by the
kernel's out-of-memory killer after 9 checks had passed, since four sign-offs of about 8.5 GB each and the own
checks ran together on 47 GB. The release was run again alone, from a new clone.

The final DEF and netlist of both revisions are byte for byte those of the full sign-offs below (``cmp``). The full sign-offs without ``--release`` ran with ``make signoff THREADS=8 SIGNOFF_JOBS=4 CHECK_THREADS=4`` on
the project's own build of commit 3b9d6a2, whose layouts are those of the release (the commits between change
documents only). Both ran all 862 DRC rules.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - base
     - both ECOs
   * - ``make release``, sign-off with ``--release``
     - SIGNOFF PASS, 31 checks (faults 7 of 7); frozen, rebuilt and levels not applicable
     - SIGNOFF PASS, 31 checks (frozen 9 of 9 with ``placement`` and ``base_layers``, 0 cells added or moved); rebuilt, levels and faults not applicable
   * - ``make release``, own checks and mask layers
     - pass: TopMetal2, scan shift, reset X check, clock-gate assertions in all 12 bench entries, clock trees, idle power
     - pass, the same six; Metal1 to Metal5 and Via1 to Via4 differ from the base, no front-end layer (ECO 1 alone the same)
   * - full sign-off, 862 DRC rules (3b9d6a2)
     - SIGNOFF PASS, 31 checks, faults 7 of 7
     - SIGNOFF PASS, 31 checks, frozen 9 of 9 with ``placement`` and ``base_layers``
   * - equivalence of the final netlist with its RTL
     - proved (32 free spare flip-flops bypassed in the tool's copy)
     - proved for ECO 1 and for ECO 2 against their patched RTL
   * - ``make signoff-eco1``, the checks that follow an ECO
     - 
     - ECO 1 alone: 11 checks passed (design, bench, equiv, rtl, frozen 9 of 9 with ``placement`` and ``base_layers``, placement, goals, slack, electrical, routing, power); ``cell_power_mw`` 48.864, setup +0.117 ns (slow), hold +0.072 ns (fast), 0 cells added, removed, resized or moved, 64 nets rerouted
   * - ``make views-compare``, ``make views-compare-eco2``
     - largest difference of model and block 0.024 ns (``pwdata`` earliest arrival, slow), ``clk`` arcs within 0.004 ns
     - largest difference 0.024 ns, ``clk`` arcs within 0.004 ns

Figures
-------

.. list-table:: Sign-off figures, release 1.1 against release 1.2 (ns and mW; slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   :header-rows: 1

   * - figure
     - 1.1 base
     - 1.1 both ECOs
     - 1.2 base
     - 1.2 both ECOs
   * - func setup WNS slow, typical, fast (TNS 0 at each)
     - +0.101, +1.975, +2.568
     - +0.100, +1.975, +2.571
     - +0.209, +1.911, +2.501
     - +0.111, +1.909, +2.499
   * - func hold WNS slow, typical, fast
     - +0.302, +0.196, +0.116
     - +0.302, +0.196, +0.116
     - +0.231, +0.131, +0.072
     - +0.231, +0.131, +0.072
   * - shift setup WNS slow, typical, fast
     - +6.858, +7.304, +7.563
     - +6.858, +7.304, +7.563
     - +6.844, +7.297, +7.558
     - +6.844, +7.297, +7.558
   * - shift hold WNS slow, typical, fast
     - +0.302, +0.196, +0.116
     - +0.302, +0.196, +0.116
     - +0.231, +0.131, +0.072
     - +0.231, +0.131, +0.072
   * - standard-cell power in the workload, typical (goal 50)
     - 47.644
     - 47.669
     - 48.835
     - 48.879
   * - flip-flops, clock tree, clock gates, other buffers, other logic
     - 26.25, 10.30, 0.25, 6.49, 4.35
     - 26.26, 10.31, 0.25, 6.51, 4.34
     - 26.31, 11.08, 0.25, 6.83, 4.36
     - 26.32, 11.10, 0.25, 6.85, 4.35
   * - macros, total
     - 49.49, 97.13
     - 49.34, 97.01
     - 49.49, 98.33
     - 49.34, 98.22
   * - port skew, clock slew
     - 0.156, 78.4 ps
     - 0.156, 78.4 ps
     - 0.178, 84.5 ps
     - 0.181, 84.5 ps
   * - static IR drop VDD, VSS (limit 2%)
     - 0.068%, 0.065%
     - 0.068%, 0.065%
     - 0.075%, 0.077%
     - 0.075%, 0.077%
   * - cells placed, of them spares; spares used
     - 63,763, 0
     - 63,793, 0
     - 65,565, 672
     - 65,565, 672; 44
   * - cells added, removed, resized, moved against the base
     - 
     - 37, 7, 1, 0
     - 
     - 0, 0, 0, 0
   * - nets rerouted against the base
     - 
     - 
     - 
     - 130
   * - clk insertion and skew, slow (own check)
     - 1.869, 0.256
     - 1.869, 0.256
     - 1.965, 0.316
     - 1.968, 0.319
   * - idle standard-cell power (own check, limit 15%)
     - 13.9%
     - 13.9%
     - 14.9% (6.04 of 40.54)
     - 14.9% (6.05 of 40.59)
   * - bytes per cycle, stalls, forced slots
     - 7.996, 10, 10
     - 7.981, 50, 50
     - 7.996, 10, 10
     - 7.981, 50, 50
   * - coverage of lines, branches; mutants, all and control
     - 99.50%, 98.41%; 28, 18
     - 99.50%, 98.42%; 28, 18
     - 99.50%, 98.41%; 28, 18
     - 99.50%, 98.42%; 28, 18

The release sign-offs ran 590 DRC rules, because a release of over 10,000 cells leaves out the kit's extra
rules; the full sign-offs above ran all 862 on the same layouts and found nothing. The check lines of the release
runs are in ``runs/reports/release_f5bc1b1.txt`` and those of the full runs in
``runs/reports/signoff_full_3b9d6a2.txt``.

CI ran ``.ci/run`` on a clean clone of commit 564f117 (the code of the release, with the full sign-off excerpt
added) with an empty ``HOME``: 11 passed, 0 failed, in 16 minutes.

Where the results are
---------------------

Every path is under the build folder of the clean clone.

.. list-table::
   :header-rows: 1

   * - result
     - base
     - both ECOs
   * - routed database, DEF, GDS, netlist
     - ``build/flow/final/match_finder.{odb,def,gds,v}``
     - ``build/eco2/final/match_finder.{odb,def,gds,v}`` (ECO 1 alone in ``build/eco1/final``)
   * - spare cells, ECO figures and spares used
     - ``build/flow/reports/spare_cells.rpt``
     - ``build/eco{1,2}/reports/eco_cells.rpt`` and ``eco_spares.rpt``
   * - sign-off reports and logs of ``make release``
     - ``build/signoff/match_finder``, ``build/signoff/match_finder.log``
     - ``build/signoff/match_finder_eco2``, ``build/signoff/match_finder_eco2.log``
   * - own checks and mask layers
     - ``build/checks``, ``build/signoff/checks.log``
     - ``build/checks_eco2``, ``build/checks/mask_layers_eco{1,2}.txt``
   * - views
     - ``build/views``
     - ``build/eco2/views``
