Clock tree fed through the channel mouths
=========================================

The ``clk`` tree of the layout of commit 3cda305 measured 0.405 ns of skew at the slow corner, against the
0.35 ns that the specification allows over the registers and the SRAM clock pins (Clocks, resets and test).
Insertion was 2.267 ns, within its 2.5 ns. The sinks of ``clk`` east of the window rows' west end now reach
their channel through a buffer at the channel's mouth, and the routed tree measures 0.227 ns of skew and
1.933 ns of insertion. The routed timing of the flow stays met. The same layout gives the static IR drop with the chip
grid's feed points in place of every TopMetal1 pin.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Before (3cda305)
     - Run 1, skew bound in the tree builder
     - After (run 2)
   * - clk skew, routed
     - 0.405 ns
     - 0.532 ns
     - 0.227 ns
   * - clk insertion, routed
     - 2.267 ns
     - 2.812 ns
     - 1.933 ns
   * - clk skew, routed, fast corner
     - 0.213 ns
     - not measured
     - 0.109 ns
   * - clk skew on estimated wires, clock repair stage
     - 0.098 ns
     - 0.081 ns
     - 0.141 ns
   * - tree nets across a macro row
     - 15
     - 18
     - 0
   * - setup on global routes (flow)
     - +0.170 ns
     - -0.213 ns
     - -0.525 ns
   * - setup after routing (flow)
     - +0.164 ns
     - +0.071 ns
     - +0.099 ns
   * - hold after routing (flow, fast corner)
     - +0.122 ns
     - +0.126 ns
     - +0.054 ns
   * - router markers
     - 0
     - 0
     - 0
   * - sign-off setup, func
     - +0.225 ns (record 005)
     - not run
     - -0.065 ns, one endpoint
   * - sign-off hold
     - +0.120 ns (record 005)
     - not run
     - +0.061 ns
   * - sign-off clocks: skew, port skew, latency
     - 0.458, 0.131, 2.136 ns (record 005)
     - not run
     - 0.216, 0.072, 1.945 ns, pass

Skew is measured with ``make check-clock-tree``, whose script extracts the routed wires with the nominal model
and takes the SDC's derates out.

Cause
-----

On estimated wires the tree was balanced. At the clock repair stage the 7,214 sinks spread over 0.098 ns.
No tree cell was added, removed or resized after the tree was built (1,846 cells, the same at the tree stage
and in the final layout), and 68 of them moved by about a micron. The tree builder spent no skew on timing
here. The skew came from the difference between estimated and routed wires, by branch:

.. list-table:: Routed clk arrivals by branch, before
   :header-rows: 1

   * - Branch
     - Pins
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
   * - free (port)
     - 2,310
     - 1.862
     - 1.987
     - 2.099
   * - ``u_gate_lookup``
     - 2,034
     - 1.900
     - 1.973
     - 2.031
   * - ``u_gate_select``
     - 1,972
     - 1.996
     - 2.037
     - 2.267
   * - ``u_gate_rebuild``
     - 578
     - 2.006
     - 2.020
     - 2.041
   * - ``u_gate_input``
     - 320
     - 2.001
     - 2.032
     - 2.057

The latest sinks were ``u_selector.search_lane[0..2]`` on the selector's gated branch, at 2.267 ns. Their leaf
buffer stands in the south channel at y = 510 um, and its driver ``clkbuf_6_4__f__000852_`` in the search
channel at y = 779 um, with window bank 1 between them. No signal layer crosses an SRAM row (Metal1 to Metal4
are blocked over the macros and Metal5 runs along them), so the router led this net round the west end of
the row at x = 1058 um: 1,577 um of wire, where the estimate took about 290 um straight across. The edge at
the leaf buffer was 0.25 ns in place of 0.12 ns, and these sinks came out 0.11 ns later than estimated. The
tree had 15 such nets.

The earliest sinks were on the free branch in the west (``u_counters.rebuild_dropped_add``,
``u_hash.u_banks.single_flag[2]``, ``maintenance_read_data``, 1.862 ns). Their path runs through the longest
trunks of the tree, nets of 0.6 to 1.8 mm driven by ``sg13g2_buf_8`` with estimated edges up to 0.33 ns, and
long routed nets came out faster than estimated (``clknet_4_0_0_clk``: edge 0.23 ns in place of 0.33, the
next stage 0.09 ns shorter). Against their estimates, the free and lookup branches came out 0.12 and 0.15 ns
early at the median and up to 0.235 ns, the other gated branches, whose latency lies more in the gates and
short nets, 0.08 to 0.10 ns. The capacitance scale is not the cause: with sign-off's 1.12 the same layout reads
0.422 ns.

Fix
---

The tree is now planned by channel. The rows that touch neither the top nor the bottom of the core are the
inner rows (the window rows). For the port's net and for the output of every clock gate, the sinks east of
the inner rows' west end get one ``sg13g2_buf_16`` for each channel, placed at the channel's mouth
(x = 1084.5 um, at the median height of its sinks) and held there while the trees are built. The tree
builder then builds each channel's subtree from its mouth, and no net below the mouth crosses a row. The
plan needs no names of this netlist, so the clock gates to come get their channel buffers the same way. The
layout has 11 channel buffers.

The clock repair stage now reports the spread of the clk pins by branch and lists the tree nets that cross a
macro row (``8_clock_repair_branches.rpt``). The estimated skew did not foretell the routed one (0.098 ns
before, 0.141 ns after), but the count of crossing nets did (15, 18, 0)::

    flow: 2 inner macro rows, channel mouths at x 1084.48 um
    flow: 11 channel buffers at the mouths
    flow: clk at 7214 pins, 1.934 to 2.075 ns, skew 0.141 ns on estimated wires, 0 tree nets across a macro row

The routing stage then evens out the trees on the extracted wires, bounded at 0.30 ns, ahead of the routed
timing repair (``tools/README.rst``). On the layout of 3cda305 that step alone took the skew from 0.405 to
0.310 ns. On run 2 its one round made the skew worse and was undone, so it changed nothing there::

    [INFO CTS-0903] Routed: skew of clk 226.8 ps, slew 84.3 ps, setup slack 323.2 ps, hold slack 66.1 ps
    [INFO CTS-0905] Round 1 undone: skew of clk 262.6 ps, slew 117.2 ps, setup slack 314.9 ps, hold slack 62.9 ps

Run 1 bounded the tree builder's own skew at 0.30 ns, which also keeps a reserve for routing. The builder kept
every trunk edge under 0.25 ns but built three more levels, so insertion rose to 2.60 ns estimated and
2.812 ns routed, 18 nets crossed a row, and the routed skew was 0.532 ns (``u_window.rebuild_park`` at 2.812 ns
behind one of them). The bound was not kept.

.. list-table:: Routed clk arrivals by branch, after
   :header-rows: 1

   * - Branch
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
   * - free (port)
     - 1.723
     - 1.812
     - 1.909
   * - ``u_gate_lookup``
     - 1.707
     - 1.781
     - 1.865
   * - ``u_gate_select``
     - 1.762
     - 1.820
     - 1.933
   * - ``u_gate_rebuild``
     - 1.840
     - 1.872
     - 1.924
   * - ``u_gate_input``
     - 1.825
     - 1.873
     - 1.884

The project's figures on run 2::

    layout_figures: func/slow, clk at 28 sram pins: 1.714 to 1.858 ns
    layout_figures: func/slow, clk at 7186 register pins: 1.707 to 1.933 ns
    layout_figures: func/slow, pass clk insertion 1.933 ns within 2.500 ns
    layout_figures: func/slow, pass clk skew 0.227 ns within 0.350 ns
    check_routed: pass routed_setup (0.099 ns at slow, TNS 0.000 ns)
    check_routed: pass routed_hold (0.054 ns at fast)
    check_routed: pass routed_drc (0 router markers)

The final netlist is equal to the RTL (``make equivalence``, exit 0 for both jobs).

Sign-off timing
---------------

Sign-off's slack and electrical checks fail on run 2, on paths of data::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _049354_/Y 305.1 fF (at most 300)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.064863 ns (at least 0), u_window.collision_late[1]$_DFF_PP0_/Q
            to u_scrubber.capture_codeword[4]$_DFFE_PP_/D; 1 of 15537 endpoints miss
    figures: period_ns=8 setup_slack_ns=-0.064863 hold_slack_ns=0.061026

The flow reads the same path at +0.099 ns. Sign-off sets the kit's via resistances (20 ohm for Via1 to Via4,
22 for contacts) before it extracts, while the flow's database keeps the platform's 2 ohm from its wire
values, so the flow and its routed repair see vias ten times lighter. With the kit's vias the flow's own
extraction reads -0.102 ns on run 2 and +0.109 ns on the layout of 3cda305 (sign-off gave +0.225 ns there).
The via-heavy paths of a layout miss, and which paths those are changes from layout to layout. The wire values
are read for every stage and lie outside the clock tree, so they are unchanged here.

Static IR drop
--------------

The specification assumes that the chip grid feeds the block only at its TopMetal2 crossings, every 200 um
(Floorplan). Sign-off now takes these as power sources in place of every TopMetal1 pin: a 200 um grid for
each rail on its own TopMetal1 straps, VDD from (45.08, 100) um with 135 points and VSS from (120.08, 200) um
with 126 points, half a pitch apart. A chip strap also crosses the straps between these points, so the grid
of 200 um in both directions is the sparser reading and gives the larger drop.

On run 2, at the workload's 114 mW at the typical corner, both rails pass with a twentieth of the limit or
less::

    PASS  ir           2 of 2 items passed, 539 s
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 126 points

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Where
   * - VDD
     - 1.21 mV (0.101%)
     - 2%
     - ``_056674_`` at (1724.6, 513.7) um
   * - VSS
     - 0.885 mV (0.074%)
     - 2%
     - ``rebuffer15371`` at (1093.4, 721.7) um

Fed at every TopMetal1 pin, the layout of record 005 dropped 0.96 mV (0.08%). The grid was not changed.

Not checked
-----------

A full sign-off was not run. Of its checks, slack, electrical, clocks (16 of 16 items) and ir were run on
run 2. The own checks other than the clock-tree figures (scan shift, idle power) were not run on
this layout. The plan was run with this netlist's four clock gates only; the clock gates to come are not in
the RTL yet. A channel that holds one sink of a branch still gets its own buffer (``u_gate_lookup`` has one
sink in the search channel). The three channel buffers of the free branch toggle in idle too, which the idle
power check, still open, was not run to count. The row ``clock_tree_skew`` in ``signoff/pending`` no longer fails and should be
removed. Setup on the global routes fell to -0.525 ns (the packer's ``held_count`` to ``held_token``), which the
repair on the global and routed wires brought back to +0.099 ns.
