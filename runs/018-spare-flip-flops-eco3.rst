Spare flip-flops by clock and gate, and ECO 3
=============================================

Release 1.2 put its 32 spare flip-flops on ungated leaves, one to an island, and the idle ratio rose from 13.9%
to 14.9%. A third late change, ECO 3, needs flip-flops in both clock domains. The spare flip-flops were
planned again from each site's clock and gate, and ECO 3 was wired on spares. The runs below were made on one
build with ``THREADS=8``, on the commits named.

Spare flip-flops in the base
----------------------------

``flow/spare_cells.tcl`` now reads each site's clock from the placed registers (specification, section 9,
Spare cells). Three base layouts were made, each routed and measured with the own idle check and the ECO
stages of ECO 1 and ECO 2:

.. list-table::
   :header-rows: 1

   * - run
     - spare flip-flops
     - root ``clk`` tree in idle
     - idle ratio
     - ECO 1, ECO 2 setup (own routed report)
   * - A
     - 30 on the gate with the most registers in the 250 um bin, 10 on free ``clk``, 10 on ``pclk``
     - 247 cells, 2.31 mW
     - 14.3% (5.725 of 40.056 mW)
     - -0.467, -0.468 ns
   * - B
     - as A, with 0.5 ns more setup kept at the change sites through every repair
     - 247 cells, 2.31 mW
     - 14.3% (5.733 mW)
     - +0.231, +0.226 ns
   * - C
     - 30 on the gate with the most registers within 60 um, gates that open in idle passed over; three gate mixes on the ``pclk`` island
     - 238 cells, 2.09 mW
     - 13.9% (5.529 of 39.653 mW)
     - +0.216, +0.216 ns

In run A the root tree had 186 buffers against 155 in release 1.1, and 108 of them were leaves against 83.
Twenty SRAM clock pins and 13 clock gates each stood alone on a leaf, where release 1.1 shared leaves among
them. The bin rule had put several gated spares far from their gate's registers, which deepened those gates'
subtrees, and the tree builder split the root's leaves to balance them. Three spares also sat on gates that
open in idle for the scrubber (scrub data and capture). Run C takes the gate of the registers within 60 um of
the island, so a spare falls into one of its gate's clusters, and passes over the gates that open in idle.

Run A's ECO 1 missed on ``u_window.compare_park[59]`` to ``u_scrubber.read_refusals[10]``, where a base buffer
drives 0.381 pF at 1.2 ns of slew and the path then runs through three spare gates. The known change sites
now keep 0.5 ns more setup than the rest through every setup repair: their registers' clock pins take 0.75 ns of
setup uncertainty in place of the clock's 0.25 ns in the repair stages' sessions alone, so the reports and
sign-off read the plain constraints.

Run C's first global routes read -6.346 ns on a scan link from ``u_packer.skid_data[123]`` to
``u_window.capture[48]``, which the global router took round a macro row (1.4 pF). The layout tool's routed
repair buffered it, and the routed base read +0.216 ns.

Clock pin of a spare
--------------------

``make spare-clock-move`` moves one gated spare flip-flop's clock pin to the nearest leaf of the free ``clk``
in a copy of the routed base and runs sign-off's frozen check against the base with ``clock_tree``,
``placement`` and ``base_layers`` kept::

    FAIL  frozen       4 of 5 items passed, 124 s
            fail clock_tree: 1 changes: spare_02_sdfrbpq_1_0 (was on clkbuf_leaf_20_channel_1_00085423980.X, is on clkbuf_leaf_2_clk.X)

The frozen clock tree therefore refuses such a move, and a revision that makes one must list the spare under
the frozen table's ``except`` (specification, Spare cells).

ECO 3
-----

ECO 3 is made by edits at the interrupt registers (``eco/eco3_forced_slot_irq.tcl``) in a scratch copy of the
revision with ECO 1 and ECO 2: nine registers, named as in the synthesized netlist, each on the clock leaf and
reset net of its bit-0 twin, and 29 gates. The ECO stage mapped the gates onto 46 spare gates and took nine
spare flip-flops::

    flow: 46 gates to place on spares, 2 constant signals
    flow: 9 registers to place on spare flip-flops
    flow: 55 spares wired, 0 inputs tied, 0 cells left without a load
    flow: 4 spare buffers split changed nets over a fanout of 8
    flow: 7 long nets behind spare gates buffered with spare buffers
    flow: 121 nets touched
    flow: 0 cells added, 0 removed, 0 resized, 0 moved

The first equivalence run failed on ``u_regs.prdata_q[8]``: the edit let the interrupt read and a completing
``clk`` access both drive the read data, where the RTL gives the access priority. No reachable state has both
at once, but the proof compares every state, and the edit now holds the read back while the access completes.
The proof also showed six free spare flip-flops left in the compared netlist: the script that bypasses free
spares lost neighbours in a chain, because bypassing one renamed the next one's scan input. It now takes one
at a time. With both mended, ``make equivalence-eco3`` proved the final netlist equal to the patched RTL
register by register, with the nine spares named after their registers from the ECO's report.

A first sign-off of the ECO 3 revision with ``--only frozen,crossings,structure,slack,electrical,clocks,goals``
passed every check it ran but ``goals``, which needs the bench and power checks that it left out. The
crossing check listed the new synchronizers under the spares' instance names, matched through the registers'
names on their output nets::

    func	spare_07_sdfrbpq_1_3	clk	spare_08_sdfrbpq_1_9	pclk	synchroniser/u_regs.u_access_handshake.acknowledge_toggle
    func	spare_08_sdfrbpq_1_8	pclk	spare_07_sdfrbpq_1_4	clk	synchroniser/u_regs.u_access_handshake.acknowledge_toggle

On the revision with all three ECOs the own checks passed: TopMetal2, scan shift through the 16 chains with
the nine used spares in them, the reset X check, the clock tree (insertion 1.925 ns, skew 0.338 ns at the slow
corner) and the idle ratio, 13.9% (5.537 of 39.704 mW). ``make mask-layers`` found Metal1 to Metal5 and Via1 to
Via4 changed and no front-end layer.

ECO 3's bench
-------------

ECO 3's patch carries its tests (testbench description of the revision, Forced slot interrupt): the phases
``irq_slot_mask_and_clear`` and ``irq_clear_sweep`` in ``forced``, ``irq_resets_in_crossing`` and first-cycle
reads after each reset in ``resets``, the 0x1FF values in ``registers`` and ``hash_errors``, and a bound
assertion that a clear in the cycle of bit 8's event leaves the bit set. No run entry was added. The sweep
completed its clears at ``pclk`` edge 2 twice, at edge 3, the event's own edge, three times (the bit kept, and
the assertion counted three meetings) and at edge 4 twice. The simulated time of ``forced`` went from 104 to
134 us and that of ``resets`` from 85 to 123 us, and the sign-off bench check from 99 to 112 s. Fifteen
breaks of a copy of the revision's ``mf_regs.sv`` were run against the bench; fourteen failed it. The one that
passed lets the crossing's ``pclk`` half ignore ``rst_n``, so a slot cut by ``rst_n`` still sets the bit on
time, which the specification allows, since a reset may or may not drop a crossing slot. The bench cannot
reach two slots closer than the crossing's round trip, because forced slots are at least 256 cycles apart, and
asserts each reset at one point of the crossing only.

The first full sign-off of the ECO 3 revision ran on an earlier state of these tests, and its function checks
were run again on the final patch (see run record 019).

Left open
---------

The bench's weaknesses above stand. The 0.75 ns of setup uncertainty at the change sites holds only for the repairs of this flow: a later repair
outside it would not keep the margin. The clock-tree skew of the ECO 3 revision, 0.338 ns, keeps 12 ps to
the 0.35 ns target. The idle ratio keeps 0.1 point to the 14.0% of this release.
