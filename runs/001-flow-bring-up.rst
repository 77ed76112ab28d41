Flow bring-up on a stand-in netlist
===================================

Before the RTL was complete, the flow was run end to end on a stand-in design of the same top, with the
project's wrappers (SRAMs, clock gate, synchronizers), all 14 macros under their real instance names and
enough arithmetic to fill the channels. The stand-in and its build stay in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - GDS
     - -0.64 (sign-off, slow)
     - -133
     - 0.058 (sign-off)
     - 0
     - 0 router markers
     - 94,873 cells, 1.20 mm2 with scan, die 5.90 mm2

Slack is that of the stand-in's own logic (an SRAM read into a 32-bit adder), not of the design.

Findings
--------

The kit's technology LEF and the one that sign-off reads differ. A DEF written against the kit's LEF names
the via rule ``viaTop1Array``, which sign-off's LEF lacks, so every early check stopped while reading it::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow now reads the technology LEF, cell LEF and cell Liberty of the flow platform, which sign-off uses,
and only the SRAM views from the kit.

Sign-off gives the scan ports no budget in function mode, yet wants every timed port constrained. The
function mode now holds ``scan_in`` low by case analysis, and the stitching puts an AND gate with
``scan_en`` in front of each ``scan_out``, so that the outputs are constant there. The layout constraints
time both in their chain's domain. The early run then passed::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed

The tree builder with a buffer distance of 100 um gave the ``clk`` tree 45 levels and 4.9 to 5.4 ns of
latency. Without the distance it has 12 levels, 1.7 to 2.2 ns and 474 ps of skew.

Repair behind the global routes hung a synchronizer's reset pin straight on ``rst_n``, which sign-off
reported as a port without a buffer. The nets between ports and their buffers are now held
(``setDoNotTouch``) from the placement on. Sign-off also found 16 slew and 11 capacitance misses after
routing, so repair of slew and load now runs behind the tree and on the global routes as well.

Not checked
-----------

Power, IR drop, DRC and LVS were not run on the stand-in, since it has no workload. The floorplan check
passed on the placed stand-in, and failed as expected on ``tests/cases/floorplan_bad_settings.tcl``::

    check_floorplan: FAIL macro_gap (north_hash gaps of 20.11 um or more)
    check_floorplan: FAIL channel_width (north 331.6, search 358.6, south 328.3 um)
    check_floorplan: FAIL chain_plan (chain 14 in the clk set)
    check_floorplan: 6 checks failed
