The two late changes as ECOs on the routed base
===============================================

Both late changes of the statement of work are now revisions of the routed base, each with its own layout,
equivalence proof and sign-off configuration. ECO 1 forces a scrub slot after 256 refused cycles and ranks a
pending rebuild above scrub on the search port. ECO 2 asks 5 bytes of a match more than 4096 back. The base
was rebuilt with ``make route THREADS=4`` from commit fcad4e5 (its RTL and stage scripts are unchanged), and
``make eco`` builds both revisions from it in under two minutes. Build folder: ``build/`` linked to
``/var/cache/match_finder/wt-eco``.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - base
     - ECO 1
     - ECO 2
   * - cells added, removed, resized (sign-off's frozen check)
     - 
     - 39, 10, 0
     - 8, 0, 0
   * - kept cells moved
     - 
     - 0
     - 0
   * - nets rerouted (sign-off's frozen check)
     - 
     - 112
     - 39
   * - flow setup, hold after routing (hold at the fast corner)
     - +0.175, +0.105 ns
     - +0.146, +0.106 ns
     - +0.146, +0.106 ns
   * - sign-off setup, hold
     - not run on this build (+0.277, +0.104 ns in run record 008)
     - +0.193, +0.104 ns
     - +0.193, +0.104 ns
   * - router markers
     - 0
     - 0
     - 0
   * - equivalence with the patched RTL (``make equivalence-eco1``, ``-eco2``)
     - 
     - proved, both jobs exit 0
     - proved, both jobs exit 0

How each revision is made
-------------------------

Each patch in ``eco/`` is applied with ``patch -p1`` to a copy of ``rtl/`` and ``tb/`` under the revision's
build folder, ECO 2 on top of ECO 1, and a copy of the design description names the patched files. The copy
is synthesized with the project's script, as the base is. The ECO stage (``flow/eco.tcl``) reads the start
layout, takes the fill out, opens an incremental global route, brings the netlist in, locks every kept cell,
legalizes the rest, takes the wires off every net whose pins changed, routes those nets globally and in
detail, and fills the rows again. Macros, pins, the power grid and the clock tree are left alone, and sign-off's
frozen check confirms it.

ECO 1 gives the synthesized netlist to the layout tool's netlist step (``tools/hooks/eco_netlist.tcl``). That
step refuses to change a net under ``dont_touch``, such as the ``scan_in`` port nets, so the new netlist first
takes the base's scan swap and the base's chains, read flop by flop from the routed base through its buffers,
delay cells and inverter pairs. A check run with the base's own netlist changed nothing (0 cells, 0 nets).
ECO 1 brought 34 cells and removed 10. It paired every register by name and changed none, so every flip-flop
kept its chain place.

Two faults showed on the way. The netlist step put a new XNOR of the refusal compare 125 um from its loads, and
setup fell to -1.676 ns on a 0.162 pF wire. Each added cell is now pulled to the median of the pins it
connects before legalization, which gave +0.140 ns. Sign-off's electrical check then failed on fanout: one new
inverter drove 24 loads (the new scrub select) and a kept gate 16, against Liberty's limit of 8::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst eco42512/Y 24 (at most 8), _065990_/X 16 (at most 8)

The stage now splits every changed net over a fanout of 8 with buffers on runs of loads sorted by place. Five
buffers mended both nets, and setup rose to +0.146 ns.

ECO 2 could not go the same way. On the synthesized netlist the netlist step added 229 cells (over 40 of them
XNOR gates) and removed 44, over the limit of 150, and setup was -0.946 ns. Given the start netlist with the
change patched in, it added only 5 cells, but it took the new "distance over 4096" term from a ripple chain of
ten gates on the distance bits, and setup was -0.719 ns. ECO 2 is therefore made by edits (``eco/eco2_min_length.tcl``):
``eco/eco2_min_length.py`` finds the net of the TOKEN stage's match flag in the start netlist by its function
(``token_start ? token_length >= 4 : token_active``, 256 random cycles), and eight gates clear it for a
4-byte start more than 4096 back. Both equivalence jobs prove the result equal to the patched RTL, so no other
copy of the flag was missed.

Sign-off
--------

``make signoff-eco1`` and ``make signoff-eco2`` run design, bench, equiv, rtl, frozen, goals, slack,
electrical and routing into ``build/signoff/eco1`` and ``build/signoff/eco2``. The bench runs on the patched
RTL and bench, through the revision's own design description.

Each run passed design, bench (16 of 16), equiv, rtl (7 of 7, by proof), frozen (7 of 7), slack (36 of 36),
electrical (19 of 19) and routing (6 of 6), and failed only ``goals``, because the locked goal on the die area
needs the placement check, which the subset left out::

    PASS  rtl          7 of 7 items passed, 713 s
    ERROR goals        4 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

The targets now run ``placement`` too. A second run of bench, frozen, placement and goals on each revision
(``--out build/signoff/eco1_goals`` and ``eco2_goals``) passed all four, goals 5 of 5, with
``SIGNOFF PARTIAL``. The whole target subset with ``placement`` in it was not run again.

The bench patches change the forced run, because the base bench read 31 stall cycles against 32 forced slots
with a threshold of 256: a slot came while the output was held, where no stall is counted. The run now reads
the count just after its first counted slot, and bounds the closest gap from above too (512 cycles), so that
it fails on the base's threshold (closest 1,033 cycles). The patched bench failed on the unpatched RTL of each
revision, in ``forced`` and in ``long_matches``, and passed all twelve runs on its own, in the simulator and in
sign-off's bench. The scan shift check (``make check-scan`` with ``CHECK_FINAL`` set) passed on both final
netlists, 7,422 flip-flops in 16 chains.

Full sign-off of the revision with both ECOs
--------------------------------------------

The bench of the base gained the memory-protocol phases after these patches were written. The ECO 1 patch no
longer applied without fuzz, and in the ECO 1 revision ``collision_scrub_writeback_rebuild`` failed as its
description said it would::

    fail run/test=collision,seed=5: BENCH FAIL ... collision: the rebuild finished before the scrubber read its bucket again

The patch was made again against the merged bench (commit 87ad788), and in the ECO revisions the phase now
checks the opposite order: ``REBUILDS_DONE`` must rise while ``HASH_CORRECTED`` is still 0. This is the first
bench run that shows the new rank of rebuild over scrub at the ports, and it fails on the base's order. The
synthesized netlists did not change, so neither layout did.

``signoff run signoff/match_finder_eco2.toml --record`` on that build gave **SIGNOFF PASS** with 30 checks in
67 minutes (summary in ``runs/reports/signoff_full_eco2_87ad788.txt``, figures in ``runs/signoff.csv``)::

    PASS  frozen       7 of 7 items passed, 412 s
    PASS  drc          3 of 3 items passed, 3991 s
    SIGNOFF PASS match_finder_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - base (run record 008)
     - both ECOs
   * - sign-off setup, func slow
     - +0.277 ns
     - +0.193 ns
   * - sign-off hold, fast
     - +0.104 ns
     - +0.104 ns
   * - cells added, moved (against ECO 1), frozen items
     - 
     - 8, 0, 7 of 7 unchanged
   * - IR drop, VDD and VSS
     - 0.069%, 0.074%
     - 0.069%, 0.074%
   * - bytes per cycle, stalls, forced slots
     - 7.996, 10, 10
     - 7.981, 50, 50
   * - coverage, lines and branches
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - mutants (bars 26 of 30, 14 of 20)
     - 28, 18
     - 26, 18
   * - idle power, clk skew and insertion (``make checks``)
     - 12.2%, 0.160 ns, 2.123 ns
     - 12.2%, 0.159 ns, 2.123 ns

The own checks (``make checks`` with ``CHECK_FINAL=build/eco2/final`` and the revision's design description)
passed too: scan shift through 16 chains of 7,422 flip-flops, no unknown control output of the patched RTL
after reset, no TopMetal2 shape. The mutant score of the revision meets its bar of 26 with nothing to spare.

Tests for the two surviving mutants
-----------------------------------

The mutant check of the full sign-off met its bar of 26 with nothing to spare. Two of its survivors sat
in the logic that the ECOs changed, and each now has a test in the bench part of its patch. The RTL parts
of both patches are unchanged, and both patches still apply with ``--fuzz=0``, ECO 2 on top of ECO 1.

Survivor 20 inverts bit 7 of the distance in the 4 KB compare of ``mf_min_length.sv``, so the compare
sees the distance XOR 128. That changes the minimum only at 4,096 (5 bytes instead of 4) and at 4,224
(4 bytes instead of 5), and no test had a 4-byte copy at either. ``long_matches`` now sends copies of 5
and 4 bytes at 3,968, 4,095, 4,096, 4,097, 4,224 and 4,225 bytes. Each copy starts at lane 0 of its
word, the filler keeps off the bucket of its source, and the 5-byte frame must give a match in the
model, so the 4-byte frame tests the minimum alone. With the mutant put into a copy of the ECO 2 RTL by
hand, the run fails at the first 4-byte copy, and with 4,096 left out of the list it fails at 4,224::

    long_matches: first difference at token 49327, word 7767: expected match L=4 d=4096 (800fff), got literal 0d (00000d)
    long_matches: first difference at token 66164, word 1681: expected literal e3 (0000e3), got match L=4 d=4224 (80107f)

Survivor 22 holds ``scrub_request && !rebuild_request`` at 1 in the scrub grant of
``mf_search_priority.sv``. The scrubber is then granted beside a rebuild read and takes the rebuild's
row. The new phase ``window_scrub_behind_rebuild`` at the end of ``window_errors`` holds the scrubber at
bank 0 bucket 0, gives that bucket a double error and rows 4 to 19 one single error each, then enables
scrubbing. The invalidation starts the rebuild scan before the scrubber reaches the window. In the ECO
RTL the scrub reads wait for the scan, and all 16 errors are counted 150 cycles after the rebuild ends.
With the mutant the scrubber passes the rows during the scan, and the count stays at 0::

    window_errors: REBUILDS_DONE reached 1 after 520 cycles
    window_errors: WINDOW_CORRECTED is still 0 after 1500 cycles, expected 16

The two phases add 0.7 s to ``long_matches`` and 1.4 s to ``window_errors``, and the twelve runs took
15.2 s together. ``signoff run signoff/match_finder_eco2.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/eco2_mutants`` gave:

::

    PASS  bench        16 of 16 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 527 s

.. list-table::
   :header-rows: 1

   * - Figure
     - full sign-off (commit 87ad788)
     - with the two tests
   * - mutants over all modules (bar 26 of 30)
     - 26
     - 28, survivors 14 and 28 (a register that is never reset)
   * - mutants in control logic (bar 14 of 20)
     - 18
     - 18, survivors 100 and 107 (a register that is never reset)
   * - coverage, lines and branches
     - 99.2%, 98.1%
     - 99.2%, 98.1%

Mutant 20 is now caught by ``long_matches`` and mutant 22 by ``window_errors``. The bench of the ECO 1
patch passed all twelve runs on the ECO 1 RTL too (``--only lock,design,bench``, 16 of 16 items), with
the 16 errors counted 150 cycles after the rebuild there as well. The four survivors left
are lost resets, which the bench cannot see for the reason given in its limits. The RTL of both
patches is unchanged. ``make eco THREADS=4`` synthesized both revisions again from the new patches
(53,225 cells for ECO 2, as before) and found both layouts up to date, so the equivalence proofs and the
other checks of sign-off were not run again.

Not checked
-----------

- ECO 1 alone had only the ECO subset of sign-off, not a full run. The revision with both ECOs had the full run.
- The ECO netlist step repeats the base's scan swap and port lookup, because the base's stage scripts stay as
  they were at the freeze.
- ECO 2's edits hold for this start netlist only: the match flag is found by its function, but the gates that
  clear it are written for this change. A new flip-flop in an ECO stops the netlist step, because the stage
  has no rule for its chain place. Neither revision needed one.
- The figures of ECO 2 are against ECO 1. Against the base the two add 47 cells.
