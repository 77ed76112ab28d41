Release 1.1: both revisions from a clean checkout
=================================================

Release 1.1 is commit e29210a, the power-recovery revision of run record 013. A clean clone of it, with
``build`` linked to an empty folder (``/var/cache/match_finder/release11``), ran::

    make release THREADS=8
    make equivalence equivalence-eco1 equivalence-eco2 THREADS=8
    make views-compare views-compare-eco2 THREADS=8
    signoff run signoff/match_finder.toml --release -j 6 --out build/signoff/release_match_finder
    signoff run signoff/match_finder_eco2.toml --release -j 6 --out build/signoff/release_match_finder_eco2

``make release`` synthesized the base, laid it out through routing and GDS, built ECO 1 on the routed base
and ECO 2 on ECO 1, then ran the two sign-offs with the release bars and the own checks of both revisions
side by side, and wrote the views of both, in 27 minutes. The equivalence proofs and the model comparison then ran on the same build, and the two standalone release runs
signed off the same layouts once more, side by side, each into a folder of its own, so that a release run of
each configuration after ``make release`` stands as well.

The flow reproduced the layouts of run record 013 C: the final DEF and netlist of the base are byte for byte
those that its recorded sign-off read (``cmp``), and the record check found every recorded figure of both
configurations within its tolerance. Nothing is open in ``tb/pending``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - base
     - both ECOs
   * - ``make release``, sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, frozen, rebuilt, levels and faults not applicable
     - SIGNOFF PASS, 31 checks (frozen included), rebuilt, levels and faults not applicable
   * - ``make release``, own checks (``make checks``)
     - pass: TopMetal2, scan shift, reset X check, clock trees in both modes at both corners, idle power
     - pass, the same five
   * - equivalence of the final netlist with its RTL
     - proved
     - proved for ECO 1 and for ECO 2 against their patched RTL
   * - standalone ``signoff run --release``
     - SIGNOFF PASS, 30 checks, 21 minutes
     - SIGNOFF PASS, 31 checks, 24 minutes
   * - ``make views-compare``, ``make views-compare-eco2``
     - largest difference of model and block 0.016 ns (``clk`` arcs 0.003 ns)
     - largest difference 0.016 ns

Figures
-------

.. list-table:: Sign-off figures of ``make release`` (ns; slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   :header-rows: 1

   * - figure
     - base
     - both ECOs
   * - standard-cell power in the workload, typical (goal at most 50 mW)
     - 47.644 mW
     - 47.669 mW
   * - power in the workload, macros, total
     - 49.49 mW, 97.13 mW
     - 49.34 mW, 97.01 mW
   * - func setup WNS slow, typical, fast (TNS 0 at each)
     - +0.101, +1.975, +2.568
     - +0.100, +1.975, +2.571
   * - func hold WNS slow, typical, fast
     - +0.302, +0.196, +0.116
     - +0.302, +0.196, +0.116
   * - shift setup WNS slow, typical, fast (TNS 0 at each)
     - +6.858, +7.304, +7.563
     - +6.858, +7.304, +7.563
   * - shift hold WNS slow, typical, fast
     - +0.302, +0.196, +0.116
     - +0.302, +0.196, +0.116
   * - endpoints timed, port skew, clock slew
     - 40,420, 0.156, 78.4 ps
     - 40,420, 0.156, 78.4 ps
   * - router markers, DRC (590 rules), LVS, antennas
     - 0, clean, clean, clean
     - 0, clean, clean, clean
   * - static IR drop VDD, VSS (limit 2%)
     - 0.068%, 0.065%
     - 0.068%, 0.065%
   * - cells synthesized, placed and routed, cell area
     - 50,818, 63,763, 0.997 mm2
     - 50,962, 63,793, 0.997 mm2
   * - bytes per cycle, stalls, forced slots
     - 7.996, 10, 10
     - 7.981, 50, 50
   * - coverage of lines, branches
     - 99.50%, 98.41%
     - 99.50%, 98.42%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - frozen base, cells added and moved by ECO 2
     - 
     - 7 of 7 unchanged, 8 added, 0 moved
   * - clk insertion and skew slow, fast (own check)
     - 1.869 and 0.256, 0.910 and 0.159
     - 1.869 and 0.256, 0.910 and 0.159
   * - idle standard-cell power (own check, limit 15%)
     - 13.9% (5.49 of 39.38 mW)
     - 13.9% (5.49 of 39.41 mW)

The release sign-offs ran 590 DRC rules, because a release of over 10,000 cells leaves out the kit's extra
rules. The recorded sign-off of the base (run record 013 C, the same DEF and GDS) ran all 862 and found
nothing. A full sign-off without ``--release`` of this build's revision with both ECOs
(``--out build/signoff/eco2_full``) ran all 862 rules and gave SIGNOFF PASS, 31 checks, in 56 minutes, nearly all of
them in DRC, beside the ECO 1 checks. ECO 1 added 29 cells, removed 7,
resized 1 and moved none, and ECO 2 added 8, with the routed repair after each ECO's routing. The four
mutants that survive in each revision are the registers without a reset that the testbench description
lists. The check lines of both runs are in ``runs/reports/release_e29210a.txt``.

On the same build, ECO 1 alone had the checks that follow an ECO (``signoff run signoff/match_finder_eco1.toml
--only ...`` into ``build/signoff/eco1``). Without the power check the goals check ended in an error, because the
cell-power goal reads ``power_mw``; with it, 11 checks passed in 13 minutes, ``cell_power_mw`` 47.668, setup
+0.100 ns, hold +0.116 ns, 29 cells added, 0 moved. ``ECO_CHECKS`` in the Makefile now holds ``power``.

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
   * - flow reports
     - ``build/flow/reports``
     - ``build/eco2/reports``, with ``eco_cells.rpt``
   * - sign-off reports and logs of ``make release``
     - ``build/signoff/match_finder``, ``build/signoff/match_finder.log``
     - ``build/signoff/match_finder_eco2``, ``build/signoff/match_finder_eco2.log``
   * - own checks
     - ``build/checks``, log in ``build/signoff/checks.log``
     - ``build/checks_eco2``
   * - hand-off views and the model comparison
     - ``build/views``
     - ``build/eco2/views``
