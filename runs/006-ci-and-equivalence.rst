CI and equivalence
==================

``make ci`` runs these steps in order. Every step runs whatever the ones before gave, and the target fails
if any of them failed.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Fails on
   * - ``ci-bench``
     - sign-off's lock, design and bench checks, into ``$(BUILD)/signoff/ci_bench``
     - a verdict other than PASS, OPEN or PARTIAL
   * - ``route``
     - the flow at full size through detailed routing, fill, GDS and the routed report
     - any stage that stops
   * - ``early``
     - sign-off's early checks on the placed DEF
     - a failed check
   * - ``check-floorplan``
     - the floorplan and scan check on the placed DEF
     - any failed check, or an input it cannot read
   * - ``check-floorplan-bad``
     - the same check with ``tests/cases/floorplan_bad_settings.tcl``
     - a pass, an exit other than 1, or a missed gap, channel or chain plan failure
   * - ``check-routed``
     - ``flow/check_routed.tcl`` on the routed report and ``signoff/pending``
     - a router marker, or negative setup or hold at either corner, unless a row ``routed_drc``,
       ``routed_setup`` or ``routed_hold`` stands open, and such a row under which nothing fails
   * - ``equivalence``
     - the final netlist against the RTL (``tools/README.rst``, Equivalence)
     - any exit of the checker other than 0

The routed check reads the rows of the pending file whose key has no colon, which are the project's own,
and leaves sign-off's rows to sign-off. A missing pending file has no rows.

Run
---

From an empty build folder on 4 threads, with a full sign-off running beside it, the whole target took
5 minutes::

    ci: check-routed
    check_routed: pass routed_setup (0.164 ns at slow, TNS 0.000 ns)
    check_routed: pass routed_hold (0.122 ns at fast)
    check_routed: pass routed_drc (0 router markers)
    ci: equivalence
    equivalence: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    equivalence: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict ...
    equivalence: the final netlist is equal to the RTL
    ci: all steps passed

The steps took these times, as sign-off printed them or as measured in runs of their own.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - bench checks (sign-off's figure)
     - 50 s
   * - synthesis to GDS and the routed report
     - 2 min 26 s
   * - early checks (sign-off's figure)
     - 45 s
   * - floorplan check, and its failing case
     - 8 s and 7 s
   * - routed check
     - 1 s
   * - equivalence, both jobs
     - 14 s

Equivalence
-----------

A single job from the RTL to the routed netlist, with the stages of synthesis as hints, used up its search
budget after 499 s without an answer (exit 2, 5,473 registers of the RTL left unknown), because the layout's
repairs rebuilt logic that the hints do not cover. Split in two, the RTL against the synthesized netlist
took 13 s and the synthesized netlist against the routed one, register by register, took 3 s. Both hold
``scan_en`` at 0, so the scan paths and the gates on ``scan_out`` are not proved, and glitches on the two
clocks are not looked for.

Not checked
-----------

CI was run here with ``BUILD=build/flow2_ci``, not through ``.ci/run``, which also needs ``tclsh`` for the
routed check.
