Routed timing and the window rows
=================================

The placed trial was taken on through the clock trees, repair at both corners, global and detailed routing
and fill, and sign-off's timing checks (``--only slack,clocks,electrical``) were run on the routed DEF.
Every run routed with no router marker, and hold was met at sign-off (+0.077 ns in run E). Setup was not.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup on global routes (ns)
     - Setup at sign-off (ns)
     - Failing ends
     - TNS (ns)
   * - A
     - flow as committed, first RTL
     - -6.13
     - -3.19
     - 269
     - -155
   * - B
     - A, placement driven by routability, full reroute after repair, macro straps every 20 um
     - -11.66
     - -5.17
     - 414
     - -499
   * - C
     - B, density 0.45, half of each channel behind the window rows kept free of cells
     - -4.86
     - -5.40
     - 463
     - -459
   * - D
     - C, packer, selector and window held in the search channel by a region
     - global routing failed (GRT-0116)
     - not routed
     - not routed
     - not routed
   * - E
     - A's settings on the current RTL
     - -5.05
     - -1.30
     - 70
     - -13.2
   * - F
     - E, tree skew bounded to 0.2 ns
     - -6.30
     - -4.08
     - 153
     - -70.9

The flow keeps the settings of A and E.

Cause
-----

The failing paths all end in the packer (``u_packer.held_token``, ``u_packer.m_tdata``) and run over wires of
0.3 to 0.7 pF, that is 2 to 4 mm. The macro rows block Metal1 to Metal4, and Metal5 runs east to west, so a
net between the north channel and the search channel can only pass through the 20 um gaps between the
window macros or round the west end of the window rows. The placer does not see this and puts part of the
packer's logic behind the north window row. In run A one net joined a buffer at (2468, 1300) with a gate at
(2421, 1043), across the row::

    rebuffer19011/X  632.6 fF  slew 3.26 ns  delay 2.06 ns
    rebuffer25448/X  627.7 fF  slew 3.95 ns  delay 2.72 ns

In run E the worst path starts at the arbiter and fans out across the die into the packer::

    u_hash.arb_valid$_DFFE_PP0P_/Q   309.4 fF
    rebuffer17281/Y                  280.6 fF
    _077686_/Y                       219.9 fF  slew 2.84 ns
    slack -1.3035 ns, u_hash.arb_valid to u_packer.held_token[204]

Keeping cells off the backs of the window rows (C) only moved that logic further north. Holding the search
units in their channel (D) left the channel too full to route. The spread between A, E and F shows that the
result hangs on where the packer happens to land.

Fix
---

The RTL should register the arbiter's hold and advance signals inside the packer, so that no path crosses
the die within a cycle. The architecture already calls for a buffer tree on the stage advance. After that,
a region for the packer that takes in the area west of the window rows, with the rest of the design free
to enter it, is the next floorplan step to try.

Not checked
-----------

Run E also failed sign-off's port skew (16 of 735 port registers up to 0.549 ns from the mean, limit
0.5 ns, on the packer's gated branch) and left 3 slew and 5 capacitance misses. Power, IR drop, DRC and LVS
were not run.
