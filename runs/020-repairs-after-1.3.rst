Repairs after release 1.3
=========================

Three faults of release 1.3 were repaired in one new layout of each revision: a stale dictionary start in the
compares of the words in flight after a truncation, a ``clk`` reset whose clears reached ``pclk`` registers
that it leaves alone, and the own clock-tree check, which judged the slow corner on nominal wires (*Design
review*, R1 to R3). The base RTL changed, so the base was laid out again and the three ECOs were made again on
it. Every run below used ``THREADS=8`` on this machine, and the commits are named where a figure comes from.

The faults on release 1.3
-------------------------

A build of 14412ad (release 1.3's code) gave the layouts that the new tests were first run on.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - release 1.3
     - repaired
   * - R1, stale dictionary start
     - phases ``truncation_at_search`` and ``truncation_at_compare`` of ``window_errors``
     - word 14 gave ``M(5, 96)`` from before the new start in both (first difference at token 4083)
     - eight literals for word 14, exact tokens
   * - R2, ``clk`` reset into ``pclk`` registers
     - ``make check-reset-crossing``, slow corner, 5 ps steps, pulse limit 0
     - ``irq`` rose at 234 of 367 points of the all-kinds sweep and ``IRQ_STATUS`` stayed set at 70 (bit 2 from 2.895 to 3.145 ns before the edge, bits 0, 1, 3 and 7 between 3.075 and 3.240 ns); 172 of 367 points of the injection sweep
     - 0 points fail (321 of each event sweep, 548 of the access sweep)
   * - R3, skew on nominal wires
     - ``make check-clock-tree`` with each corner's capacitance scale
     - ``clk`` skew 0.354 ns at the slow corner, FAIL against 0.35 ns (0.337 ns on nominal wires)
     - see the table of layouts below

The access part of ``check-reset-crossing`` never failed, on either layout. Routed, the link reset reaches
``pready_q`` 90 ps (release 1.3) and 355 ps (repaired) before ``access_pending``, so a split can only clear the
pending access alone, and the transfer, still on the bus, is then taken again. The setup checks at these two
registers fail at about 75 points of each sweep, and the check's report tries both values at each and finds
neither could complete an access in half. Bits 4 to 6 were provoked but never set on release 1.3, because their
two flip-flops clear only 2 to 7 ps apart. At the simulator's own pulse limit (100%), release 1.3 passes every
point too, so the check runs with pulses kept at full height (``RESET_CROSSING_PULSE_PERCENT=0``), which is
pessimistic where a gate's rise and fall delays differ.

Dictionary start
----------------

The selector formed each compare's limit in SEARCH from the dictionary start of that cycle, and the start
takes a truncation one edge after it is registered. A truncation registered in a cycle now cuts the compares of
the words then in SEARCH and in COMPARE as well, each of the two truncations (the selector's own and the
scrubber's) by a subtraction of its own, and a word that a stall holds in COMPARE keeps the cut. Synthesis
estimated the worst path at -1.60 ns with one subtraction behind the merge of the two truncations, and at
-1.49 ns with one for each, the same path from ``search_source`` to ``compare_full`` that release 1.3 had at
-1.38 ns. Layout closes it.

The model takes the new start from the word after the one whose read finds the error. In
``truncation_at_search`` that read (word 12) compares bytes of the bad row alone, none of them verified, so the
model takes the new start before word 12. A cut kept through an output stall is not exercised: the phases hold
``m_tready`` high.

Crossings
---------

The event crossing's output is now a register (``destination_event``) and the completion of a ``clk``-domain
access is taken into one (``access_done``), both cleared by the link reset, and the APB copies of the controls
take a write when it is accepted. Events set their bit one ``pclk`` cycle later, within 9 cycles, and
``clk``-domain accesses answer one cycle later. ECO 3's bit 8 takes the same register, one more ``pclk`` spare
flip-flop.

ECO 1 on the new base
---------------------

ECO 1 had been brought in by the layout tool's netlist step. On the new base it took far more cells than the
spares hold, and each try stopped in the spare wiring (no free ``a22oi_1`` or ``xnor2_1`` was left):

.. list-table::
   :header-rows: 1

   * - try
     - netlist step
     - new cells
   * - ECO 1 synthesized afresh
     - 1 input changed, solver gave up on 1 net, 155 gates brought
     - 228
   * - built like the base's synthesis (``choices.txt``)
     - 2 inputs changed, 157 gates brought
     - 210
   * - search priority kept as a module in place
     - 2 inputs changed, 134 gates brought
     - 216
   * - threshold kept too
     - 0 inputs changed, solver gave up on 2 nets, 180 gates brought
     - 255

The two modules stay kept in place, and the layout holds their cells from global placement on, so ECO 1 is now
made by edits like the other two: ``eco/eco1_arbitration.py`` names the priority's inputs by the truth tables
of its outputs (repair had fed its cells from five copies of the three requests) and takes the threshold's tie
bits from the revision's synthesis, and ``eco/eco1_arbitration.tcl`` drives the three outputs from five new
gates and ties two threshold buffers anew. The ECO stage had to release held cells where it rewires, splits or
ties their pins, and now counts a cell whose output the change took off its net as left without a function (the
priority's four old cells).

On that base, ECO 2's gates on the match flag read +0.007 ns at ``u_selector.place_count[3]`` in the own routed
report, because the change sites' 0.5 ns of extra setup covered the TOKEN registers but not the PLACE registers
behind the flag. They are change-site registers now, and the revisions read +0.123 ns.

Clock tree
----------

The scale costs 0.034 ns of skew at the slow corner (0.316 ns nominal, 0.350 ns scaled, on a trial layout).
The routed tree repair of the layout tool extracts without the scale, and on the trial layout its only round made
the skew worse and was undone. There the two latest pins, the B clocks of hash banks 6 and 7, stood behind a
``buf_2`` driving 647 um of south-channel trunk, 0.2 ns after the rest of their branch. The flow now gives a
``buf_2`` on a tree net over 400 um the next size, bounds the routed repair by 0.33 ns over the slow scale, and
judges its rounds by skew:

.. list-table:: Trial layouts (the RTL of this record with release 1.3's synthesis settings)
   :header-rows: 1

   * - run
     - change
     - skew slow / fast (ns)
     - insertion (ns)
     - setup / hold (ns)
     - tree buffers
   * - 0
     - as release 1.3
     - 0.350 / 0.125
     - 2.252
     - +0.042 / +0.066
     - 1,487
   * - 2
     - tree builder bounded by ``-max_skew`` 0.30
     - 0.237 / 0.099
     - 2.262
     - +0.192 / +0.117
     - 1,666
   * - 4
     - strengthened buffer, repair bound 0.33 / 1.12
     - 0.313 / 0.158
     - 2.202
     - +0.184 / +0.119
     - 1,487, 412 resized by the repair
   * - 5
     - as 4, rounds judged by skew
     - 0.264 / 0.149
     - 2.168
     - +0.176 / +0.124
     - 1,487

The bounded tree builder balanced the whole tree at 179 more buffers and 25% more clock power, and was not kept.

Layouts of the repaired base
----------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - ``clk`` skew, insertion, slow (own check)
     - setup slow / hold fast (own routed report)
   * - 4
     - held change-site cells, ECO 1 by edits
     - 0.231 ns, 2.136 ns
     - +0.129 / +0.091 ns
   * - 5
     - tree changes above
     - 0.297 ns, 2.153 ns
     - +0.118 / +0.120 ns (ECO 2 +0.007)
   * - 6
     - PLACE registers among the change sites
     - 0.313 ns, 2.258 ns
     - +0.123 / +0.095 ns
   * - 7
     - slew and load repaired on the scaled extraction
     - 0.312 ns, 2.257 ns (ECO revisions 0.318 ns, 2.263 ns)
     - +0.123 / +0.091 ns

Sign-off of layout 6 failed the electrical check on one pin: ``rebuffer16209/Y`` drove 312.7 fF at the slow
corner against 300 fF, which the tool's routed repair had passed on unscaled wires. Layout 7 repairs slew and
load again on the scaled extraction, ahead of the last setup repair, and passed sign-off's electrical and slack
checks.

The tree builder made 1,640 ``clk`` buffers on the repaired base against 1,454 on release 1.3 and 1,418 on the
trial layouts, at 107 ps of estimated skew against 168 ps, with 1,240 leaves against 1,129. The tree of the idle
run took 2.995 mW against 2.662 mW in release 1.3, and the idle ratio rose from 13.9% to 14.9% (5.846 of
39.286 mW on layout 6), everything else within 0.02 mW of release 1.3. The own check's limit is now the
specification's 15%, where release 1.3 held 14.0%. Why the tree builder balanced this tree more tightly was not
found.

Sign-off of release 1.4
-----------------------

Layout 7 is release 1.4's (code 0e3a128). On its build, full sign-offs with ``--record`` ran::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 THREADS=8

    SIGNOFF PASS match_finder: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS match_finder_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The base's faults check caught all nine faults (the new ``selector_stale_start`` among them), and the frozen
check of the ECO revision passed 9 of 9. The first ECO 3 sign-off failed the crossings check: the ECO stage had
given ``request_seen[8]``'s long output net a spare buffer and left the register's name on the buffer's net, so
the check read the spare as an unlisted synchronizer source. The stage now keeps the name on the register's own
net. ECO 3 was made again (ECO 1 and ECO 2 came out byte for byte the same), its own checks run again, and its
sign-off run alone::

    signoff run signoff/match_finder_eco3.toml --record -j 6
    SIGNOFF PASS match_finder_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The first own checks of the ECO 3 revision failed ``forced`` in ``make check-gates``: its ``irq_clear_sweep``
started its clears 0 to 5 ``clk`` cycles after a slot, and with the event a ``pclk`` edge later no clear came
after it. The patch starts them 2 to 8 cycles after, and the ECO 3 bench passed 16 of 16. ``make mask-layers``
found Metal1 to Metal5 and Via1 to Via4 alone changed in each revision, and ``make views views-eco2
views-eco3`` and the three ``views-compare`` runs put the models within 0.023 ns of the block. CI on a clean
clone of 0e3a128 passed 14 steps in 34 minutes, the timed reset checks of the base and of ECO 3 among them, and
its four final DEFs and netlists were byte for byte those of the signed-off build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 base
     - release 1.4 base
     - ECO 1 and ECO 2
     - ECO 1, 2 and 3
   * - setup slow / typ / fast (ns)
     - +0.229 / +2.076 / +2.633
     - +0.125 / +1.830 / +2.570
     - +0.125 / +1.830 / +2.570
     - +0.125 / +1.830 / +2.570
   * - hold slow / typ / fast (ns)
     - +0.323 / +0.193 / +0.111
     - +0.282 / +0.156 / +0.089
     - +0.282 / +0.157 / +0.089
     - +0.282 / +0.157 / +0.089
   * - cell power, workload (mW)
     - 47.96
     - 47.67
     - 47.70
     - 47.70
   * - clock tree, workload (sign-off groups)
     - 10.31 mW, 1,532 cells
     - 10.16 mW, 1,711 cells
     - 10.17 mW
     - 10.17 mW
   * - idle ratio (own)
     - 13.9%
     - 14.9%
     - 14.9%
     - 14.9%
   * - ``clk`` insertion, skew, slow, scaled (own)
     - 2.009, 0.354 ns
     - 2.257, 0.312 ns
     - 2.263, 0.318 ns
     - 2.263, 0.318 ns
   * - port skew, IR drop
     - 0.200 ns, 0.066%
     - 0.170 ns, 0.071%
     - 0.172 ns, 0.071%
     - 0.172 ns, 0.071%
   * - spares used, nets routed again
     - 
     - 
     - 30 gates, 72 nets
     - 80 gates, 10 flip-flops, 189 nets

``runs/signoff.csv`` holds the recorded figures, ``runs/reports/signoff_full_0e3a128.txt`` the check lines and
``runs/reports/eco_spares_0e3a128.txt`` the ECO stage's reports.

Release run
-----------

A clean clone of 3d0015f (the code of 0e3a128 with these documents) with an empty build folder ran, from 18:49
to 19:31, beside a CI run of the same commit::

    make release THREADS=8

    SIGNOFF PASS match_finder: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS match_finder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS match_finder_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

The faults check caught nine of nine, the record checks passed 23 of 23 in each revision against the figures
recorded above, the frozen checks 9 of 9, the own checks of the three revisions and the mask-layer check passed
(idle 14.9% in each), and the views of the three were written. The clone has no lock folder beside it, so its
lock check was not applicable; the lock check passed in the project's checkout. Its four final DEFs were byte
for byte those of the signed-off build and of the CI build. CI on the clean clone of 3d0015f passed 14 steps,
0 failed, in 36 minutes. ``runs/reports/release_3d0015f.txt`` holds the check lines. ECO 1 alone was not signed
off beyond the ECO stage's own figures.
