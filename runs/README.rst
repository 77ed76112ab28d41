Runs
====

Each row is a run that decided something. The records beside this table give the paths, the cause and the fix. Slack is at the slow corner for setup and the fast corner for hold, with 5% OCV and 250 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - record
     - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 001
     - stand-in netlist, flow bring-up
     - GDS
     - -0.64
     - -133
     - +0.058
     - 0
     - 0
     - 94,873 cells, die 5.90 mm2
   * - 002
     - first full RTL, 1.648:1
     - detailed placement
     - +0.178
     - 0
     - +0.044
     - not routed
     - not routed
     - 53,575 cells, 0.909 mm2 with scan, die 5.364 mm2
   * - 003
     - first routing (run E)
     - GDS, sign-off timing
     - -1.30
     - -13.2
     - +0.077
     - 0
     - 0
     - die 5.364 mm2
   * - 004, 005
     - 1.6:1, run A
     - GDS, sign-off timing
     - -0.452
     - -6.24
     - +0.044
     - 0
     - 0
     - die 5.363 mm2
   * - 005
     - run C, hold repaired on global routes
     - GDS, sign-off timing
     - +0.053
     - 0
     - +0.061
     - 0
     - 0
     - die 5.363 mm2
   * - 005
     - run M3, kept
     - GDS, full sign-off
     - +0.225
     - 0
     - +0.120
     - 0
     - 0
     - 66,310 cells, 1.016 mm2 of cells, die 5.363 mm2
   * - 006
     - ``make ci`` from an empty build folder
     - GDS, equivalence
     - +0.164 (flow's own report)
     - 0
     - +0.122
     - 0
     - 0
     - as M3
   * - 007
     - channel feeds of the clock tree, on the layout of 3cda305
     - GDS, sign-off slack
     - -0.065 (sign-off), +0.099 (flow)
     - 0
     - +0.061
     - 0
     - 0
     - as M3
   * - 008
     - five more clock gates, channel feeds, LEF via resistance
     - GDS, sign-off slack
     - +0.277
     - 0
     - +0.104
     - 0
     - 0
     - 53,192 cells synthesized, 66,477 placed and routed, die 5.363 mm2
   * - 009
     - ECO 1 and ECO 2 on the routed base of fcad4e5
     - GDS, sign-off's ECO subset
     - +0.193 (sign-off, both)
     - 0
     - +0.104
     - 0
     - 0
     - ECO 1 39 cells added and 10 removed, ECO 2 8 added, none moved
   * - 008, 009
     - full sign-off of the base (9c3abae) and of both ECOs (87ad788)
     - GDS, full sign-off, SIGNOFF PASS for each
     - +0.277 base, +0.193 ECOs
     - 0
     - +0.104
     - 0
     - 0
     - as 008 and 009
   * - 010
     - hand-off views of the base (9c3abae) and of both ECOs (87ad788), on the build of 6957ef2
     - views at three corners, model against the block
     - as 008 and 009, model within 0.022 ns of the block
     - as 008 and 009
     - as 008 and 009
     - as 008 and 009
     - as 008 and 009
     - as 008 and 009
   * - 011
     - ``scan_en`` timed in shift, on the layouts of 008 and 009
     - sign-off timing group, both revisions
     - +0.277 base, +0.193 ECOs; shift +6.784, ``scan_en`` +25.47
     - 0
     - +0.104; ``scan_en`` +0.277
     - as 008 and 009
     - as 008 and 009
     - 7,431 scan-enable pins more timed, 40,216 endpoints
   * - 012
     - release 1.0, ``make release`` from a clean checkout of 994bd3b
     - GDS, release sign-off of both revisions, SIGNOFF PASS for each
     - +0.277 base, +0.193 ECOs
     - 0
     - +0.104
     - 0
     - 0
     - layouts byte for byte those of 008 and 009
   * - 013 A
     - 45 clock gates off the root, leaf clusters of 150 um on buf_4
     - routed, sign-off power and timing
     - +0.187 (sign-off)
     - 0
     - +0.121
     - 0
     - 0
     - 50.48 mW of cells; clk insertion 2.512 ns, over 2.5
   * - 013 B
     - hash captures gated, gates placed before the tree, 150 ps leaves, 200 um clusters
     - routed, sign-off power and timing
     - +0.140 (sign-off)
     - 0
     - +0.120
     - 0
     - 0
     - 47.91 mW of cells; insertion 2.029 ns, idle 13.9%
   * - 013 C
     - input buffer as a packed array, ECOs repaired after routing
     - GDS, full sign-off base (``--record``), ECO sign-off less DRC and LVS
     - +0.101 base, +0.100 ECOs
     - 0
     - +0.116
     - 0
     - 0
     - 47.64 and 47.67 mW of cells; 63,763 cells
   * - 014
     - release 1.1, ``make release`` from a clean checkout of e29210a
     - GDS, release sign-off of both revisions
     - +0.101 base, +0.100 ECOs
     - 0
     - +0.116
     - 0
     - 0
     - 47.644 and 47.669 mW of cells; layouts byte for byte those of 013 C
   * - 015
     - release 1.1 against release 1.0, synthesized netlists, renamed entries paired
     - equivalence only
     - 
     - 
     - 
     - 
     - 
     - difference under free SRAM outputs, undecided with held ones
   * - 016 A
     - 672 spare cells in 32 islands, the tool's routed repair only
     - GDS, routed report
     - -0.100
     - -0.139
     - +0.074
     - 0
     - 0
     - 65,565 cells, 672 of them spares
   * - 016 B
     - setup repair on the scaled extraction, ECOs wired into spares
     - GDS, ``--only`` sign-off of both revisions
     - +0.209 base, +0.111 ECOs (sign-off)
     - 0
     - +0.072
     - 0
     - 0
     - 48.84 and 48.88 mW of cells; ECOs 0 cells added or moved
   * - 017
     - release 1.2, ``make release`` from a clean checkout of f5bc1b1
     - GDS, release sign-off of both revisions, full sign-off of both (862 DRC rules)
     - +0.209 base, +0.111 ECOs
     - 0
     - +0.072
     - 0
     - 0
     - layouts those of 016 B; idle 14.9% in both
   * - 018
     - spare flip-flops by clock and gate (runs A to C), ECO 3 on spare flip-flops
     - GDS, own checks, ``--only`` sign-off of ECO 3
     - +0.216 C (flow's own), ECOs +0.216
     - 0
     - +0.112
     - 0
     - 0
     - idle 14.3% A, 13.9% C; ECO 3 0 cells added or moved
   * - 019
     - release 1.3, ``make release`` from a clean checkout, full sign-off of the three revisions
     - GDS, release and full sign-off (862 DRC rules) of each revision
     - +0.229 in each revision
     - 0
     - +0.111
     - 0
     - 0
     - 47.96, 48.00, 48.00 mW of cells; idle 13.9% in each
   * - 020
     - repairs after release 1.3 (layouts 4 to 7), ECO 1 by edits; release 1.4, ``make release`` from a clean checkout of 3d0015f
     - GDS, full (862 DRC rules) and release sign-off of each revision, own checks, timed reset checks
     - +0.125 in each revision
     - 0
     - +0.089
     - 0
     - 0
     - 47.67, 47.70, 47.70 mW of cells; idle 14.9%; clk skew 0.312 ns scaled
   * - 021
     - the clk reset taken into pclk at a pclk edge, one new layout of each revision; release 1.5, ``make release`` from a clean checkout of 83bb55f
     - GDS, full (862 DRC rules) and release sign-off of each revision, own checks, reset-domain and timed reset checks
     - +0.262 (base), +0.100 (ECO revisions)
     - 0
     - +0.117
     - 0
     - 0
     - 48.03, 48.06, 48.06 mW of cells; idle 14.0%; clk skew 0.293 ns scaled

The full sign-off of run M3 (commit f5bfc67, 47 minutes) passed 28 checks and failed ``crossings`` (no crossing was listed) and ``record`` (no ``runs/signoff.csv`` yet). Its figures: power 115 mW in the workload (49.5 mW of it in the macros), static IR drop 0.96 mV fed at every TopMetal1 pin, coverage 99.2% of lines and 97.8% of branches, mutants 27 of 30 and 17 of 20, DRC and LVS clean.

With the crossings listed (commit 2380721), the full sign-off of the same layout gave SIGNOFF PASS on all 29 checks in 48 minutes, run with ``--record``; ``runs/signoff.csv`` holds its figures and ``runs/reports/signoff_full_2380721.txt`` its summary lines.
