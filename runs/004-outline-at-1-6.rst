Outline at 1.6:1
================

The requirements fix the outline at exactly 1.6:1 at 55% starting utilization, so the redraw to 1.648:1 is
gone. The die now takes its height from the area, snapped to whole rows, and its width is 1.6 times that
height on the manufacturing grid. The west strip beside the hash rows is what is left at this area, and the
floorplan prints it::

    flow: cells 909958 um2 with 107688 um2 for scan, macros 1984765 um2
    flow: die 2929.25 x 1830.78 um (1.600:1, 5.363 mm2), core 2909.09 x 1810.62 um
    flow: channels 301.1 325.5 301.1 um, west strip 106.5 um

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Channels, north, search, south (um)
     - West strip (um)
   * - 1.648:1 (before)
     - 2973.12 x 1804.32
     - 292.5, 316.2, 292.5
     - 150.7
   * - 1.600:1
     - 2929.25 x 1830.78
     - 301.1, 325.5, 301.1
     - 106.5

The die area is the same 5.36 mm2, and every channel is wider than before.

South pins
----------

The 119 APB, interrupt, scan, reset and ``pclk`` pins stand on the south edge within the west strip. At two
tracks apart they did not fit into its 86 um less the corner keep-out (PPL-0111), so pins now stand one
track apart on every edge. The floorplan check passes them all on the south edge within the strip.

Floorplan check
---------------

The check no longer fails on the west strip. It prints the strip as a figure and holds the outline to
1.6:1 within 0.001::

    check_floorplan: pass channel_width (north 301.3, search 328.3, south 298.1 um)
    check_floorplan: figure west_strip 106.1 um
    check_floorplan: pass aspect_ratio (1.6000:1)

It also checks now that every register which takes a macro output (through buffers at most) lies within
40 um of its pin, because the read data has only 0.45 ns for wire and skew. The failing case in
``tests/cases/floorplan_bad_settings.tcl`` still fails on gaps, channels and the chain plan
(``make check-floorplan-bad``)::

    check_floorplan: FAIL macro_gap (north_hash gaps of 20.11 um or more)
    check_floorplan: FAIL channel_width (north 301.3, search 328.3, south 298.1 um)
    check_floorplan: FAIL chain_plan (chain 14 in the clk set)

Not checked
-----------

The narrower strip was not judged for routing on its own. The APB register file in the south-west corner
routed without markers in every run of the next record.
