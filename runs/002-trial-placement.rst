Trial synthesis and placement
=============================

The first complete RTL was synthesized at full size (``LANES = 8``) and taken through placement with the
settings of the flow as committed. Timing is at the slow corner (1.08 V, 125 C) with the function-mode
constraints: 250 ps of setup uncertainty, derates of 5% and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - Detailed placement
     - +0.178
     - 0
     - +0.044
     - not routed
     - not routed
     - 53,575 cells, 0.801 mm2 of cells, 0.909 mm2 with scan, die 5.364 mm2

Synthesis
---------

The netlist holds 53,575 cells, 7,418 of them flip-flops and 4 clock gates, in 0.801 mm2 of standard cells.
The scan swap adds 0.108 mm2 (each ``sg13g2_dfrbpq_1`` becomes an ``sg13g2_sdfrbpq_1``), so the floorplan is
sized for 0.909 mm2 of cells and 1.985 mm2 of macros. That is about half the cell count that the plan
expected.

Floorplan
---------

At 55% and 1.6:1 the die would be about 2,900 um wide, which leaves a west strip of about 100 um beside the
hash rows (2,802 um). The floorplan is therefore redrawn at the same area and utilization, wider::

    flow: cells 908668 um2 with 107674 um2 for scan, macros 1984765 um2
    flow: redrawn at 1.648:1 for a west strip of 150 um
    flow: die 2973.12 x 1804.32 um (5.364 mm2), core 2952.96 x 1784.16 um
    flow: channels 292.5 316.2 292.5 um, west strip 150.7 um

All channels stay above 250 um. The floorplan check passes on the placed layout (placed utilization 56.3%,
16 chains of one clock each, 479 flip-flops in each ``clk`` chain and 233 in the ``pclk`` chain).

Worst paths
-----------

The worst paths after placement are SRAM reads into their capture registers, as the budget foresaw.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth
     - Start
     - End
   * - +0.178
     - 2
     - ``u_window.g_bank[1].u_data_high.u_macro/A_DOUT[27]``
     - ``u_window.capture[131]``
   * - +0.190
     - 2
     - ``u_window.g_bank[1].u_data_high.u_macro/A_DOUT[14]``
     - ``u_window.capture[118]``

The search loop, from the window capture registers back to the window address pins, has +0.598 ns
(``u_window.capture[1]`` to ``u_window.g_bank[0].u_data_high.u_macro/A_ADDR[2]``).

Gate-level synthesis reported these points for the RTL, which the placement does not change:

- ``rtl/mf_sync.sv``, ``rtl/mf_handshake.sv``, ``rtl/mf_handshake_events.sv`` and ``rtl/mf_regs.sv``: a
  change of ``test_mode`` reaches the reset pins of these registers by two ways (SV-265), through the reset
  bypass of the synchronizers.
- ``rtl/mf_selector.sv:519``, ``rtl/mf_scrubber.sv:134`` and ``rtl/mf_regs.sv:322``: reads that can pass the
  end of an array (SV-276).
- The window wrappers are named ``u_data_low`` and ``u_data_high``. The floorplan matches both spellings.

Not checked
-----------

The placement is judged with ideal clocks. Routed timing is in the next record.
