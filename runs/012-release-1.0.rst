Release 1.0: both revisions from a clean checkout
=================================================

Release 1.0 is commit 994bd3b. A clean clone of it, with ``build`` linked to an empty folder
(``/var/cache/match_finder/release``), ran::

    make release THREADS=8
    make equivalence equivalence-eco1 equivalence-eco2 THREADS=8
    signoff run signoff/match_finder.toml --release --out build/signoff/release_match_finder
    signoff run signoff/match_finder_eco2.toml --release --out build/signoff/release_match_finder_eco2
    make views-compare views-compare-eco2 THREADS=8

``make release`` is ``make signoff`` with both sign-off runs given the release bars, followed by ``make views``
and ``make views-eco2``. From the empty folder it synthesized the base, laid it out through routing and GDS,
built ECO 1 on the routed base and ECO 2 on ECO 1, signed off each with the release bars, ran the own checks on
each and wrote the views of both, in 34 minutes. The two standalone release runs then signed off the same
build once more, each into a folder of its own, so that the sequence of ``make signoff``, ``make views`` and a
release run of each configuration stands as well.

The flow reproduced the signed-off layouts exactly. The final DEF and netlist of each revision are byte for
byte equal to those of the build that the full sign-offs of run records 008 and 009 read (``cmp``), and the
record check found every recorded figure of both configurations within its tolerance. Nothing is open in ``signoff/pending`` or ``tb/pending``.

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
     - SIGNOFF PASS, 30 checks, 13 minutes
     - SIGNOFF PASS, 31 checks, 14 minutes
   * - ``make views-compare``, ``make views-compare-eco2``
     - largest difference of model and block 0.022 ns
     - largest difference 0.022 ns

Figures
-------

.. list-table:: Sign-off figures of ``make release`` (ns; slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   :header-rows: 1

   * - figure
     - base
     - both ECOs
   * - func setup WNS slow, typical, fast (TNS 0 at each)
     - +0.277, +2.019, +2.667
     - +0.193, +2.019, +2.667
   * - func hold WNS slow, typical, fast
     - +0.300, +0.199, +0.104
     - +0.301, +0.201, +0.104
   * - shift setup WNS slow, typical, fast (TNS 0 at each)
     - +6.784, +7.267, +7.541
     - +6.784, +7.267, +7.541
   * - shift hold WNS slow, typical, fast
     - +0.300, +0.199, +0.104
     - +0.301, +0.201, +0.104
   * - endpoints timed, port skew, clock slew
     - 40,216, 0.088, 54.6 ps
     - 40,216, 0.088, 54.6 ps
   * - router markers, DRC (862 rules), LVS, antennas
     - 0, clean, clean, clean
     - 0, clean, clean, clean
   * - static IR drop VDD, VSS (limit 2%)
     - 0.069%, 0.074%
     - 0.069%, 0.074%
   * - power in the workload
     - 110.6 mW
     - 110.5 mW
   * - cells synthesized, placed and routed, cell area
     - 53,178, 66,464, 1.013 mm2
     - 53,211, 66,501, 1.013 mm2
   * - bytes per cycle, stalls, forced slots
     - 7.996, 10, 10
     - 7.981, 50, 50
   * - coverage of lines, branches
     - 99.50%, 98.45%
     - 99.50%, 98.46%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - frozen base, cells added and moved by ECO 2
     - 
     - 7 of 7 unchanged, 8 added, 0 moved
   * - clk insertion and skew slow, fast (own check)
     - 2.123 and 0.160, 0.986 and 0.117
     - 2.123 and 0.159, 0.984 and 0.115
   * - idle standard-cell power (own check, limit 15%)
     - 12.2%
     - 12.2%

The port skew rose from 0.073 ns to 0.088 ns, because shift mode now times ``scan_en``, whose flip-flops spread
further round the mean arrival than the other ports' (limit 0.5 ns). The four mutants that survive in each
revision are the registers without a reset that the testbench description lists, and survive the random start
of the two reset runs too. The check lines and report items of both runs are in
``runs/reports/release_994bd3b.txt``.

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
   * - sign-off reports of ``make release``
     - ``build/signoff/match_finder``
     - ``build/signoff/match_finder_eco2``
   * - standalone release runs
     - ``build/signoff/release_match_finder``
     - ``build/signoff/release_match_finder_eco2``
   * - own checks
     - ``build/checks``
     - ``build/checks_eco2``
   * - equivalence proofs
     - ``build/flow/equivalence``
     - ``build/eco1/equivalence`` and ``build/eco2/equivalence``, each against its patched RTL
   * - hand-off views and the model comparison
     - ``build/views``, ``build/views/compare``
     - ``build/eco2/views``, ``build/eco2/views/compare``

Not covered
-----------

ECO 1 alone has no full sign-off and is not handed off. The equivalence proofs, the standalone release runs and
the model comparisons ran after ``make release`` on its build, not within it. The capture of function-mode data
at 8 ns with ``test_mode`` high is not a timed mode (run record 011).
