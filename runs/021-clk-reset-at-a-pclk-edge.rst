Clock reset at a pclk edge
==========================

In release 1.4 a reset of ``clk`` alone still cleared the crossings' ``pclk`` halves at once, through the link
reset, and five kinds of ``pclk`` register that only ``preset_n`` resets took two of the cleared registers
(``access_done`` and ``destination_event``) along paths of their own (*Design review*, R4). The base RTL changed,
so the base was laid out again and the three ECOs were made again on it. Every run below used ``THREADS=8`` on
this machine, except the own checks (``THREADS=4``), and names its commit.

The fault on release 1.4
------------------------

A build of release 1.4's code (0e3a128, the layouts of 3d0015f) was kept for the new tests.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.4
     - now (layouts of 1f15bc7)
   * - ``make check-reset-domains``, ``rst_n`` into ``pclk``
     - 135 findings: ``access_pending``, ``pready_q`` and ``prdata_q[31:0]`` take ``access_done``, ``irq_status[7:0]`` and ``irq_q`` take ``destination_event``, and the ``pclk`` half's held words take its cleared registers; ECO 3 136, with ``irq_status[8]``
     - none, in each revision
   * - ``make check-reset-crossing``, slow corner, 5 ps steps
     - 307 of 1,511 points fail: ``irq`` high with ``irq_status[7]`` clear at 110 arrival points (2.530 to 3.075 ns before the edge), a completion taken by ``access_pending`` and not ``pready_q`` at 146 access points (2.580 to 2.940 ns), and timing checks at ``irq_q`` and ``access_pending`` at 51 more
     - 0 of 1,430 points (ECO 3: 0 of 1,574)
   * - sign-off's crossings check, link entry narrowed to the ``clk`` halves' reset synchronizer
     - fails: the synchronized ``clk`` reset reaches ``u_link_reset_pclk``'s stages, unlisted
     - 11 of 11 items pass
   * - bench phases ``clk_reset_in_read`` and ``clk_reset_in_write``
     - not run on release 1.4
     - 0 of 301 points of each fail, and 0 on 7d30bd4's register file

The check that release 1.4 was signed off with passed that layout. Its events part reset only with no event in
flight, and its report took a completion split between ``pready_q`` and ``access_pending`` as harmless, because
the bus then takes the same transfer again. On that layout ``pready_q`` sees the clear 358 ps before
``access_pending`` and 195 to 1,267 ps before the bits of ``prdata_q``, so the split that the layout allows drops
the access with ``pready`` low; wrong read data needs another order of the clears, which only another layout can
give. Sign-off's crossings check does not follow a clear through a flip-flop and does not judge reset-domain
crossings, so it names the ``pclk`` link reset synchronizer, not the five registers; the own reset-domain check
names them.

The change
----------

A synchronizer of ``pclk`` (``u_link_clear_pclk``), which only the ``pclk`` reset clears, takes the ``clk``
domain's synchronized reset as data, and its output clears the ``pclk`` halves of both crossings synchronously.
Their asynchronous reset is now the ``pclk`` domain's own. The same output asserts the ``clk`` halves' link reset,
one ``pclk`` cycle before the ``pclk`` halves' clear takes effect, and that clear wins over every change that the
``clk`` halves' clear makes to the toggles. Clearing the ``clk`` halves at once, as before, would race the toggles'
synchronizers against the reset's: a toggle changed by the clear could be taken one edge before the reset, and the
event or acknowledge would then pass before the clear.

Until their link reset arrives, the ``clk`` halves can still take a command while ``rst_n`` is low, and answer it
with the values of registers in reset, the ``clk`` copy of the controls among them. The reply now carries that
state in a 33rd bit, and the ``pclk`` side leaves such an access pending, so it is issued again after the resend.
In the RTL without delays the clear always drops such a reply, so the bench phases pass on the RTL before the mark
too; a copy whose clear came two ``pclk`` edges late failed 9 read points, and with the mark it passed. ECO 3's
bit 8 takes the same clear, through four spare AND gates (``eco/eco3_forced_slot_irq.tcl``).

Event latency and the answers of ``clk``-domain registers are unchanged. After a ``clk`` reset the ``clk`` halves
leave their reset two ``pclk`` and two ``clk`` edges after the ``clk`` domain's synchronized reset rises.

Layouts
-------

The base was laid out from scratch (build of 9326772's RTL, 15 minutes to GDS), and the three ECOs were made on
it by the ECO stage in under 3 minutes. The layouts of 1f15bc7 are those of 9326772, and 11758c8 changes only a
comment of the register file, whose synthesized netlist a scratch build gave byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - base
     - ECO 1, 2
     - ECO 1, 2, 3
   * - setup slow, own routed report
     - +0.123 ns
     - +0.267 ns
     - +0.007 ns
     - +0.007 ns
   * - ``clk`` insertion, skew, slow (own check, scaled)
     - 2.257, 0.312 ns
     - 2.030, 0.293 ns
     - 2.031, 0.294 ns
     - 2.031, 0.294 ns
   * - idle over workload cell power (own)
     - 14.9%
     - 14.0% (5.564 of 39.776 mW)
     - 14.0% (5.566 of 39.818 mW)
     - 14.0% (5.568 of 39.823 mW)
   * - clock tree cells, power in idle (own)
     - 1,711, 2.994 mW
     - 1,498, 2.727 mW
     - the same
     - the same
   * - spares used
     -
     -
     - 8 and 14 (ECO 1, ECO 2)
     - 76

The ECO revisions' worst path runs from ``u_window.capture[117]`` through ECO 1's new priority gate, a spare
``nor2_1`` in island 00, into ``u_rebuild.reads_left[6]``. The base already drives that path's 1 mm net from the
window's capture registers to the compare logic with a ``buf_1`` (``rebuffer15470``, 231 fF, 1.45 ns of slew at
the slow corner), and the spare gate adds 0.26 ns where the base's own gate stood. Sign-off's slack check reads
that path at +0.100 ns, against +0.007 in the own report, whose extraction differs. It meets the target, with less
margin than the change sites' 0.5 ns was meant to keep.

Checks
------

The own reset-domain check (``make check-reset-domains``) is new. It reads the routed layout in function mode,
follows each reset through logic and through the clear arcs of the flip-flops it clears, and lists the registers
of the other clock that the reset leaves alone but that take a value from a cleared register. Each run takes a few
seconds. The timed reset check now takes its windows from the link clear's synchronizer where ``rst_n`` reaches no
kept register through a clear arc, resets while an injection's event crosses (arrival points), and fails a split
completion and every timing violation at a kept register. On the layouts of 1f15bc7::

    make check-reset-crossing THREADS=4          1430 points in 8 runs, 0 failed      3 min 55 s
    make check-reset-crossing-eco3 THREADS=4     1574 points in 8 runs, 0 failed     11 min 11 s (beside two sign-offs)
    make check-reset-crossing-eco3-case RESET_CROSSING_ECO3_CASE_FINAL=<release 1.4's ECO 3>
                                                 2329 points in 8 runs, 448 failed   19 min 15 s (the same)

The base case on release 1.4 (307 of 1,511 points failed, 5 min 33 s) ran the same scripts before they were
committed at 57c6028. In the ECO 3 case the arrival points failed at 262 of 1,012 points and the access points at
186 of 558; the ``kinds`` and ``slots`` parts, which reset only with the toggles held, passed.

Sign-off
--------

On the build of 1f15bc7 (the layouts above), full sign-offs with ``--record`` ran, the base and ECO 1 and 2 side by
side and ECO 3 after the base, with the own checks of the three revisions and the mask-layer check beside them::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 THREADS=8

    SIGNOFF PASS match_finder: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS match_finder_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS match_finder_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Shift mode keeps +6.791 ns of setup at the slow corner in the base and in ECO 1 and 2, and +6.191 ns in ECO 3, whose
paths through its new cells were not listed. The base's faults check caught all nine faults, and the crossings check passed 11 of 11 items in every revision,
with ECO 3's bit 8 under the entries of bits 0 to 7. The own checks passed in each revision (TopMetal2, scan shift of
7,491 flip-flops, reset X check, clock-gate assertions in every bench entry, clock trees, idle ratio, reset
domains), and ``make mask-layers`` found Metal1 to Metal5 and Via1 to Via4 alone changed in each revision.
Commit 11758c8 changes a comment of the register file alone, and a scratch synthesis of it gave the netlist of
1f15bc7 byte for byte. CI on a clean clone of 11758c8 passed 16 steps in about 30 minutes, and its four final DEFs
were byte for byte those of the signed-off build (base ``80cdb882``, ECO 1 ``19a25066``, ECO 1 and 2 ``a0b1671c``,
ECO 1 to 3 ``18cc6de7``, the first digits of their SHA-256).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 base
     - release 1.5 base
     - ECO 1 and ECO 2
     - ECO 1, 2 and 3
   * - setup slow / typ / fast (ns)
     - +0.125 / +1.830 / +2.570
     - +0.262 / +1.869 / +2.446
     - +0.100 / +1.869 / +2.445
     - +0.100 / +1.868 / +2.445
   * - hold slow / typ / fast (ns)
     - +0.282 / +0.156 / +0.089
     - +0.296 / +0.187 / +0.117
     - +0.296 / +0.187 / +0.117
     - +0.296 / +0.187 / +0.117
   * - cell power, workload (mW)
     - 47.67
     - 48.03
     - 48.06
     - 48.06
   * - clock tree, workload (sign-off groups)
     - 10.16 mW, 1,711 cells
     - 10.43 mW, 1,498 cells
     - 10.44 mW
     - 10.44 mW
   * - static IR drop (worst rail)
     - 0.071%
     - 0.073%
     - 0.073%
     - 0.073%
   * - coverage, lines / branches
     - 99.5% / 98.4%
     - 99.5% / 98.2%
     - 99.5% / 98.3%
     - 99.5% / 98.3%
   * - mutants caught
     - 28 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - placed cells
     - 66,021
     - 65,015
     - 65,015
     - 65,015

The mutants of this run were drawn from the new RTL, so the survivors differ from release 1.4's: three registers
that lose a reset the ports cannot show, and ``test_mode`` inverted in the bypass of ``u_link_reset_clk``, which
releases the ``clk`` halves' link reset two ``clk`` edges early. The testbench description gives why no port shows
the latter. To see that the crossings check catches it, a copy of 11758c8 with the mutant in ``u_link_reset_clk``
alone (a second reset synchronizer module with the bypass's condition inverted) was synthesized and placed
(``make place THREADS=4`` in its own build folder), and a configuration with that placed DEF ran ``signoff run
--only crossings``::

    FAIL  crossings    10 of 11 items passed, 32 s
            fail unlisted/func: 37 crossings with no [[crossing]] entry: u_regs.u_link_clear_pclk.stage2 (pclk) to
            u_regs.u_event_handshake.request_toggle[7] (clk). ...

The copy and its configuration were not committed. The views of the three revisions, written after the sign-offs (``make views views-eco2 views-eco3``), agree with
the block within 0.014 ns on the ``clk`` arcs and 0.019 ns on the ``pclk`` arcs in each (the three
``views-compare`` runs).

The cell power rose by 0.36 mW against release 1.4. The sign-off groups put 0.27 mW of it in the clock tree, which
has 213 fewer cells (102 ``buf_16``, 165 ``buf_8``, 1,165 ``buf_4`` and 66 ``buf_2``); where the tree's power goes
was not traced further.

Not run or not met
------------------

- An arrival point for a forced slot in ECO 3's timed bench, and the timed check at the fast corner or at another
  phase of the two clocks.

Release 1.5
-----------

Release 1.5 is commit 83bb55f, whose code is that of 11758c8. A clean checkout of it, with ``build`` linked to an
empty folder, ran ``make release THREADS=8`` in 45 minutes 35 seconds::

    SIGNOFF PASS match_finder: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS match_finder_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS match_finder_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check passed 23 of 23 items in each revision against ``runs/signoff.csv``, the base's faults check 9 of
9, and the frozen checks 9 of 9. The own checks of the three revisions and the mask-layer check passed, and the
views of the three were written. The clone has no lock folder beside it, so its lock check was not applicable; in
the project's checkout it passed in the full sign-offs. The four final DEFs are byte for byte those of the signed-off
build and of CI. ``runs/reports/release_83bb55f.txt`` holds the verdict lines.

