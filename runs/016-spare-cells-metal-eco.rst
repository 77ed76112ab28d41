Spare cells and metal-only ECOs
===============================

Both late changes must be possible after the base's front-end masks are ordered, so the base now carries spare
cells and each ECO is wired into them in the metal and via layers alone. The runs below were made on one build
of the commits named, with ``THREADS=8``.

Spare cells in the base
-----------------------

``flow/spare_cells.tcl`` runs after global placement (stage ``4_spare_cells``) and places 32 islands of 21
cells, 672 in all: seven at the known change sites and 25 shared out by standard-cell density in bins of
250 um (specification, section 9). Its report, ``build/flow/reports/spare_cells.rpt``, lists each island::

    spare_00 maintenance_arbiter 1031.04 907.20 clk
    spare_01 forced_slot 665.28 880.74 clk
    spare_02 match_length 1680.48 895.86 clk
    spare_07 density_1,1 378.24 374.22 pclk
    total 672

The 32 spare flip-flops were stitched into the chains by location (15 chains of 481 or 482 on ``clk``, one of
234 on ``pclk``). The spare gates and tie cells kept their dont-touch mark through every later stage.

The first routed base missed setup: the routed report read -0.100 ns at the slow corner (TNS -0.139 ns), on
``u_window.collision_late[0]`` to ``u_scrubber.capture_codeword[19]``, where a 1x inverter drives 0.153 pF
across the window row. The layout tool's routed repair stopped with its own extraction reading +0.227 ns, and
neither a larger area allowance nor a second round of it changed anything (scratch runs on the same routed
database). That extraction leaves out the slow corner's capacitance scale of 1.12, which decides these long
nets. Routing now ends with a setup repair on the scaled extraction that the routed report and sign-off use,
with every existing cell locked and the changed nets routed again::

    flow: extracted, setup -0.100 ns, hold 0.074 ns
    flow: setup repaired on the extracted wires, 175 nets routed again, setup 0.206 ns, hold 0.074 ns

The repair keeps 0.3 ns in hand for the late changes, because a change wired into spares lengthens the paths
through it and no cell may be resized afterwards.

Metal-only ECOs
---------------

Each ECO is made by function in a scratch copy of its start (``flow/eco_change.tcl``), with the free spares
taken out first, so that only the change differs. Its new cells are written as a module and mapped onto the
spare types by synthesis (``tools/spare_map.sh``). ``flow/eco_spares.tcl`` then wires the mapped gates into
free spares of the routed start, ties the inputs of the cells left without a function, and routes the changed
nets again. It stops if any cell was added, removed, resized or moved.

.. list-table:: Attempts, routed setup slack at the slow corner (own report, base +0.206 ns)
   :header-rows: 1

   * - attempt
     - ECO 1
     - ECO 2 on ECO 1
   * - each gate on the free spare nearest its aim, mapping for area
     - -0.097 ns, 21 spares
     - -0.856 ns, 11 spares
   * - spares chosen by distance to the ends already fixed, mapping for speed, a spare buffer behind each spare gate that drives over 150 um
     - +0.045 ns, 21 spares
     - +0.039 ns, 23 spares

In the first attempt ECO 2's four 4-input NORs came from four islands, one each, and the chain
``spare_02_nand4_1_0`` to ``spare_30_nor4_1_0`` crossed 435 um twice through 1x gates (1.32 and 2.03 ns).
Choosing each spare by its distance to the pins and spares that its gate shares nets with keeps a chain in one
island where the types allow. Mapping with a short virtual clock (``constraints/eco_patch.sdc``) replaced three
of the NORs with 2-input gates, of which every island has two. Seven nets of 156 to 504 um then took a spare
buffer from their driver's island. ECO 1's worst path, into ``u_scrubber.write_refusals[10]``, gained from the
same choice of spares.

Both revisions added, removed, resized and moved no cell (the ECO stage's ``eco_cells.rpt``). The sign-off
frozen check of the revision with both ECOs, against the base's routed DEF with ``placement`` and
``base_layers`` kept, passed 9 of 9 items (``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 130). Sign-off
read its setup slack at +0.111 ns (slow) and its hold slack at +0.072 ns (fast). ``make equivalence-eco1`` and
``make equivalence-eco2`` proved each final netlist equal to its patched RTL, with the 32 free spare flip-flops
bypassed in the tool's copy of the netlist, since they have no partner in the synthesized one.

``make mask-layers`` read both GDS files of each revision against the base's and found Metal1 to Metal5 and
Via1 to Via4 different, and no front-end layer, TopVia1, TopMetal1 or TopMetal2. Metal1 differs because the
new vias to the spare cells' pins land on it. The check failed on its case, a cell moved by one site.

.. list-table:: Base, release 1.1 against this build (sign-off, ``--only`` runs; ns, mW)
   :header-rows: 1

   * - figure
     - 1.1 base
     - 1.2 base
   * - setup func slow, typ, fast
     - +0.101, +1.975, +2.568
     - +0.209, +1.911, +2.501
   * - hold func slow, typ, fast
     - +0.302, +0.196, +0.116
     - +0.231, +0.131, +0.072
   * - setup shift slow, typ, fast
     - +6.858, +7.304, +7.563
     - +6.844, +7.297, +7.558
   * - standard-cell power in the workload (goal 50)
     - 47.644
     - 48.835
   * - flip-flops, clock tree, clock gates, other buffers, other logic
     - 26.25, 10.30, 0.25, 6.49, 4.35
     - 26.31, 11.08, 0.25, 6.83, 4.36
   * - clock-tree buffers
     - 1,492
     - 1,548
   * - cells placed, of them spares
     - 63,763, 0
     - 65,565, 672
   * - static IR drop
     - 0.068%
     - 0.077%
   * - idle over workload, standard cells (own check, limit 15%)
     - 13.9% (5.49 of 39.38 mW)
     - 14.9% (6.04 of 40.54 mW)
   * - ``clk`` insertion and skew, slow (own check)
     - 1.869, 0.256 ns
     - 1.965, 0.316 ns

Standard-cell power rose by 1.19 mW. The clock tree took 0.78 mW of it, with 56 more buffers for the 32 spare
flip-flops on ungated leaves and the changed placement. The spare flip-flops themselves take 0.18 mW, and the
spare gates and tie cells leak 77 nW. The routed repair's 0.3 ns margin added cells to other buffers (+0.34 mW).
The base keeps 1.17 mW to the goal.

The idle ratio rose to 14.9% of its 15% limit. In the own idle check the root branch of ``clk`` holds 257 tree
cells and 426 registers against 216 and 395 in release 1.1, and its tree takes 2.57 mW against 2.11 mW: 31 spare
flip-flops on ungated leaves spread over the die need clock in idle too. Fewer spare flip-flops, or a closed
clock gate ahead of them that a change would open in metal, would take most of that back. Neither was tried,
because the second must first be shown to pass sign-off's clock and constraint checks with a gate held closed
by a tie cell.

Not done: a change that needs a spare flip-flop has no script (it would be wired by an edit script of its
own), and the ECO stage repairs no timing after routing. Both revisions met setup on the first wiring of the
second attempt, so no repair with spare buffers after routing was needed.
