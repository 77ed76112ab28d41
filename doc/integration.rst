Match finder integration
========================

The match finder is a hard block of 2929.25 x 1830.78 um on IHP SG13G2. It holds 14 two-port SRAMs and 65,015 placed and routed cells, 773 of them spare cells, is routed on Metal1 to Metal5, and takes its supply through TopMetal1 straps. The chip places two instances, one for each channel, and can take any of three revisions of the same layout, the base, the revision with ECO 1 and ECO 2, and the revision with ECO 1, ECO 2 and ECO 3, which differ only in their metal and via layers. This document gives what you need to place, power, time and verify an instance from the hand-off views. The function, ports and registers are in the *Match finder interface*, and the rules behind the budgets in the *Match finder specification*.

This document describes release 1.5 (run record 021), which the chip takes in place of release 1.4. It has the outline, pins, pin order, supply straps, ports and registers of releases 1.0 to 1.4, and the three revisions of release 1.3 (see Revisions). A reset of ``clk`` alone now reaches the crossings' ``pclk`` halves at a ``pclk`` edge, so no ``pclk`` register that it leaves alone can take a clear in flight, and its layout is new. The timing at the ports, the event latency and the answers of ``clk``-domain registers are those of release 1.4. Figures come from the runs of release 1.5, each named where it is used. Figures that a section gives for earlier releases were not measured again, and the section says so.

The pins, outline and straps below are those of release 1.0, which the floorplan reads from a file generated from release 1.0's final DEF.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). At the fast corner the SRAMs are taken from the kit's -55 C view, as in sign-off.

Outline and pins
----------------

The outline is a 1.6:1 rectangle of 5.363 mm2 with its origin at the lower left. The core holds the rows and the SRAMs. In the routed DEF it starts 10.08 um inside the west edge and 11.34 um inside the south edge, and ends 10.37 um inside the east edge and 12.60 um inside the north edge.

.. list-table:: Pins of both revisions (routed DEF)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position along the edge
     - pins
   * - west
     - Metal3
     - ``s_tdata``, ``s_tkeep``, ``s_tlast``, ``s_tready``, ``s_tvalid``
     - y = 280.56 to 477.12 um
     - 75
   * - west
     - Metal3
     - ``clk``
     - y = 652.26 um
     - 1
   * - east
     - Metal3
     - ``m_tdata``, ``m_tkeep``, ``m_tlast``, ``m_tvalid``, ``m_tready``
     - y = 763.98 to 1062.18 um
     - 219
   * - south
     - Metal4
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``, ``pclk``, ``preset_n``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x = 20.64 to 106.56 um
     - 119
   * - north
     - 
     - none
     - 
     - 0

Every pin is a 0.20 x 0.72 um rectangle centred on a routing track of the kit's pitch, counted from the block's origin (Metal3 every 0.42 um in y, Metal4 every 0.48 um in x). Pins stand at least one track apart. The south pins share the west strip beside the hash rows, which is about 106 um wide (run record 004), so all but three pairs of neighbours stand on consecutive Metal4 tracks. The abstract gives the antenna figures of every pin. The two revisions have the same pins, the same pin order and the same outline (ECO sign-off, frozen check, and identical PINS sections in the two DEFs).

Keep-out
~~~~~~~~

The flow set no keep-out around the block, and none was checked in a chip. In the abstract of the views run, the block's rows, Metal1 and TopMetal1 straps stay at least 10 um inside the outline, so chip cells can abut it. On Metal2 to Metal5 the block's wires come to within 0.15 um of the west, south and east edges beside the pins. The abstract lists them as obstructions, so the chip router keeps its spacing from them. The north edge is clear on every layer for 11.97 um.

In front of the south pins, keep the chip's cells and wires away until the Metal4 stubs have fanned out, because the pins stand on consecutive tracks and no other layer can reach them there.

The abstract lists the obstructions of Metal1 to Metal5 shape by shape, so a chip router may thread wires through gaps in the block. Put a routing blockage on Metal1 to Metal5 over the outline to avoid it. TopMetal1 is one obstruction over the span of the straps (x = 18.08 to 2897.08 um), and TopMetal2 is free over the whole block.

Orientation of the second instance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Do not rotate the block by 90 or 270 degrees. Its TopMetal1 straps would then run east to west, parallel to the chip grid's TopMetal2 lines, and the crossings that feed it would be lost. Every routing layer of the block would also run against the kit's preferred direction.

You can mirror the block. A mirrored instance keeps its straps north to south, and the kit's SRAM views allow the orientations that mirroring gives the macros inside (``SYMMETRY X Y R90``). Mirroring changes no wire's length or neighbours, so the timing models and parasitics apply unchanged.

* Mirrored about its vertical axis (MY), the stream input and ``clk`` stand on the east side and the token output on the west. The width is 6,102 Metal4 tracks and 0.29 um, so choose the instance's x origin such that the origin plus 2929.25 um lies on the chip's Metal4 track grid. The south pins then stay on tracks.
* Mirrored about its horizontal axis (MX), the APB, reset, test and ``pclk`` pins stand on the north edge. The height is exactly 4,359 Metal3 tracks, so the Metal3 pins keep their track grid.
* R180 does both.

Sign-off ran on the block as drawn. The IR drop of a mirrored instance against the chip grid's actual crossings was not measured.

Supply
------

VDD and VSS enter only through TopMetal1 straps, which are the block's supply pins in the abstract. The straps run north to south over the full height of the core, and the two rails alternate 25 um apart.

.. list-table:: TopMetal1 straps of both revisions (routed DEF)
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - centres
     - extent
   * - VDD
     - 58
     - 4.0 um
     - 50 um
     - x = 45.08 to 2895.08 um
     - y = 11.12 to 1818.40 um
   * - VSS
     - 58
     - 4.0 um
     - 50 um
     - x = 20.08 to 2870.08 um
     - y = 11.12 to 1818.40 um (the two westmost 10.71 to 1818.81 um)

Below the straps, Metal1 rails (0.44 um) follow the rows and drop straight to TopMetal1, and Metal5 straps (2.0 um on a 15 um pitch) cross the SRAMs' Metal4 supply pins and connect up to TopMetal1. No supply shape reaches an edge. The block draws nothing on TopMetal2, in either revision (own checks, and the ECO sign-off's frozen check of TopMetal1 and TopMetal2).

The chip grid feeds the block where its TopMetal2 lines cross the straps. The sign-off IR check takes these feed points, a 200 um grid for each rail, with the VSS rows 100 um north of the VDD rows:

.. list-table:: Feed points of the IR figure (block coordinates)
   :header-rows: 1

   * - rail
     - x
     - y
     - points
   * - VDD
     - 45.08 + 200 i um, i = 0 to 14
     - 100 + 200 j um, j = 0 to 8
     - 135
   * - VSS
     - 120.08 + 200 i um, i = 0 to 13
     - 200 + 200 j um, j = 0 to 8
     - 126

Your TopMetal2 grid must therefore cross the block with a VDD line at least every 200 um from south to north and a via onto a VDD strap at least every 200 um along it, and the same for VSS. A line crosses a strap of its own net every 50 um, so a via at every crossing feeds the block more densely than the figure assumes.

Static IR drop must stay within 3% of the supply at the cells on each rail. The block takes 2% from its TopMetal1 pins, and the chip grid keeps 1% from the supply to the crossings, because the two drops add at the cells.

.. list-table:: Static IR drop at the workload's power, typical corner (sign-off of each revision, release 1.5)
   :header-rows: 1

   * - rail
     - base
     - ECO 1 and ECO 2
     - all three ECOs
     - limit
   * - VDD
     - 0.063% (0.752 mV)
     - 0.063% (0.751 mV)
     - 0.063% (0.751 mV)
     - 2%
   * - VSS
     - 0.073% (0.871 mV)
     - 0.073% (0.872 mV)
     - 0.073% (0.872 mV)
     - 2%

A sparser feed than this grid was not measured.

Clocks
------

``clk`` (125 MHz) enters at the west edge (Metal3, y = 652.26 um) and ``pclk`` (50 MHz) at the south edge (Metal4, x = 103.68 um), each into a tree of its own inside the block. ``clk`` reaches 7,238 register pins (40 of them spare flip-flops), the 28 clock pins of the 14 SRAMs and 61 clock gates, and ``pclk`` reaches 253 register pins (10 of them spare flip-flops).

.. list-table:: Clock trees of release 1.5 (own checks, routed wires with the nominal extraction model scaled by 1.12 at slow and 0.88 at fast, derates taken out)
   :header-rows: 1

   * - clock, corner
     - base, at registers
     - base, at SRAM clock pins
     - base, skew
     - ECO revisions, at registers, skew
     - mean arrival (sign-off, every revision)
   * - ``clk``, slow
     - 1.737 to 2.030 ns
     - 1.747 to 1.995 ns
     - 0.293 ns
     - ECO 1 and ECO 2, and ECO 3: 1.737 to 2.031 ns, 0.294 ns
     - 1.849 ns
   * - ``clk``, typical
     - not measured
     - not measured
     - not measured
     - not measured
     - 1.171 ns
   * - ``clk``, fast
     - 0.711 to 0.887 ns
     - 0.719 to 0.828 ns
     - 0.176 ns
     - ECO 1 and ECO 2: 0.711 to 0.888 ns, 0.177 ns; ECO 3: 0.711 to 0.888 ns, 0.176 ns
     - 0.778 ns
   * - ``pclk``, slow
     - 0.622 to 0.638 ns
     - 
     - 0.016 ns
     - ECO 1 and ECO 2 as the base; ECO 3: 0.625 to 0.640 ns, 0.015 ns
     - 0.627 ns
   * - ``pclk``, typical
     - not measured
     - 
     - not measured
     - not measured
     - 0.390 ns
   * - ``pclk``, fast
     - 0.252 to 0.260 ns
     - 
     - 0.008 ns
     - ECO 1 and ECO 2 as the base; ECO 3: 0.253 to 0.261 ns, 0.008 ns
     - 0.255 ns

The own targets for ``clk`` are at most 2.5 ns of insertion and 0.35 ns of skew at the slow corner, over the registers and the SRAM clock pins together. The figures are those of the own checks of release 1.5 (run record 021) and of its sign-off clocks check (mean arrival). The 50 spare flip-flops count among the registers: 30 on the leaves of clock gates, 10 on the free ``clk`` and 10 on ``pclk``. The trees are the same in shift mode, and the ECOs changed no tree cell, place or sink (ECO sign-off, frozen check); rerouted neighbours moved the slowest ``clk`` register by 1 ps. The skew keeps 56 ps to its target in the ECO revisions.

The port budgets count from the mean arrival of the port's clock at the block's registers. The registers on port paths lie within 0.127 ns (``clk``) and 0.009 ns (``pclk``) of that mean at the slow corner, 0.104 and 0.004 ns at the fast corner (base sign-off, clocks check, limits 0.5 and 0.6 ns). In shift mode every register counts, and the farthest lies 0.169 ns from the mean at the slow corner (``u_window.collision_codeword_late[58]``, limit 1.2 ns). The mean arrival of ``clk`` is 0.265 ns earlier at the slow corner than in release 1.4 (2.114 ns), so balance the chip's clock to the new views. Balance the chip's clock to the block as if its clock pin were a sink with the mean arrival as insertion delay, so that your registers on port paths see the same edge as the block's. The timing model carries this delay as clock tree path arcs.

The two clocks are asynchronous. Inside the block every path between them ends in a two-stage synchronizer or in the held word of a request-acknowledge handshake, bounded by ``set_max_delay`` of 8 ns without clock latency and with no hold check. Each port belongs to one clock, so declare ``clk`` and ``pclk`` asynchronous in the chip's constraints.

Timing model
~~~~~~~~~~~~

The model of each corner was written from the routed netlist with that corner's parasitics, propagated clocks and the function-mode constraints without their input drivers. Its arcs therefore include the block's clock tree, its port buffers and its routed wires.

.. list-table:: Arcs of the timing model (views run)
   :header-rows: 1

   * - pins
     - arcs
   * - ``s_tdata``, ``s_tkeep``, ``s_tlast``, ``s_tvalid``, ``m_tready``, APB inputs
     - setup and hold against the port's clock
   * - ``s_tready``, ``m_tdata``, ``m_tkeep``, ``m_tlast``, ``m_tvalid``, ``prdata``, ``pready``, ``pslverr``, ``irq``
     - clock to output, early and late
   * - ``clk``, ``pclk``
     - minimum and maximum clock tree path, minimum period, minimum pulse width
   * - ``rst_n``, ``preset_n``
     - setup against their own clock, from the 8 ns bound, and no hold
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - none, because function mode holds the test inputs low

The model has no shift mode. The model writer warned that it leaves out exceptions given with ``-through`` or ``-to``, which here are the bounds between ``clk`` and ``pclk``, so the model may be tighter than the block.

Port budgets
------------

Every port of function mode is timed against one clock. Outside is the chip's part of the period. For an input it is the latest (max) and earliest (min) arrival at the pin after the clock edge. For an output it is the time that the chip needs after the pin before the next edge (max), and its hold need at the pin (min). Inside, the block owns the rest of the period. The block was timed with 0.25 ns of setup and 0.05 ns of hold uncertainty and with 5% early and late derates.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - direction
     - clock
     - outside, max
     - outside, min
     - inside
   * - ``s_tdata``, ``s_tkeep``, ``s_tlast``, ``s_tvalid``
     - in
     - ``clk``, 8 ns
     - 3.2 ns
     - 0.1 ns
     - 4.8 ns
   * - ``s_tready``
     - out
     - ``clk``
     - 3.2 ns
     - 0 ns
     - 4.8 ns
   * - ``m_tready``
     - in
     - ``clk``
     - 4.0 ns
     - 0.1 ns
     - 4.0 ns
   * - ``m_tdata``, ``m_tkeep``, ``m_tlast``, ``m_tvalid``
     - out
     - ``clk``
     - 4.0 ns
     - 0 ns
     - 4.0 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - ``pclk``, 20 ns
     - 9.0 ns
     - 0.1 ns
     - 11.0 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - out
     - ``pclk``
     - 9.0 ns
     - 0 ns
     - 11.0 ns
   * - ``rst_n``, ``preset_n``
     - in
     - none
     - asynchronous
     - 
     - 8 ns from the pin to the synchronizers
   * - ``scan_en``, ``test_mode``, ``scan_in``, in function
     - in
     - none
     - held low
     - 
     - 
   * - every port of the ``clk`` domain, ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``, in shift
     - in and out
     - ``clk``, 40 ns
     - 10 ns
     - 0.1 ns in, 0 ns out
     - 30 ns
   * - every port of the ``pclk`` domain, ``scan_in[15]``, ``scan_out[15]``, in shift
     - in and out
     - ``pclk``, 40 ns
     - 10 ns
     - 0.1 ns in, 0 ns out
     - 30 ns
   * - ``scan_en``, in shift
     - in
     - ``clk`` and ``pclk``, 40 ns
     - 10 ns
     - 0.1 ns
     - 30 ns
   * - ``test_mode``, ``rst_n``, ``preset_n``, in shift
     - in
     - none
     - held high
     - 
     - 

Both revisions meet the budgets of the committed constraints at every corner in both modes (base and ECO sign-off, slack and clocks checks). The resets need no budget from the chip, because each is asserted asynchronously and released through a synchronizer inside. The setup arcs of the resets in the model come from the 8 ns bound, and you can leave them untimed for the same reason.

The budgets assume that an ``sg13g2_buf_4`` drives every input and that every output drives 20 fF, in both modes. Your own drivers and loads change the inside part, so time the chip with the model, whose arcs take the real input slew and output load. The model allows up to 0.3 pF on an output. Its input pin capacitance at the slow corner is up to 153 fF on ``s_tdata`` and 60 fF on ``s_tvalid``, because it includes the wire from the pin to the port's buffer (views run).

.. list-table:: What stands behind each pin (routed netlist of the base)
   :header-rows: 1

   * - ports
     - behind the pin, past buffers
   * - ``m_tdata``, ``m_tkeep``, ``m_tlast``, ``m_tvalid``, ``prdata``, ``pready``, ``pslverr``, ``irq``
     - a flip-flop
   * - ``s_tready``
     - two gates after flip-flops (the input buffer's fill, the scrubber's forced-slot flag and its init-done flag)
   * - ``scan_out``
     - an AND gate of the chain's last flip-flop with ``scan_en``
   * - ``s_tdata``
     - an AOI gate and an inverter into each of the four input buffer entries
   * - ``s_tkeep``, ``s_tlast``, ``m_tready``, APB inputs
     - logic ahead of the first flip-flop
   * - ``s_tvalid``
     - logic, and the enable of the input buffer's clock gate
   * - ``rst_n``, ``preset_n``
     - the two stages of the reset synchronizer and the ``test_mode`` bypass multiplexer

The outputs other than ``s_tready`` and ``scan_out`` are registered. No input goes straight into a flip-flop.

Resets and test
---------------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain. Either may be asserted at any time and in any order, and both may be asserted together. Each must stay low for at least 4 ``pclk`` periods (80 ns, 10 ``clk`` periods) with both clocks running. That covers the release synchronizers of both domains and the synchronizer that carries each reset into the other domain. After ``rst_n`` rises, two ``clk`` edges release the synchronizer, and the init sweep then runs for 512 cycles with ``s_tready`` low. What a reset of one domain alone does is given in the *Match finder interface* (Resets).

``scan_en``, ``test_mode`` and ``scan_in`` must be held low in function. ``test_mode`` may change only while ``rst_n`` and ``preset_n`` are both asserted. With ``test_mode`` high the reset synchronizers are bypassed, and because the bypass selects between the raw and the synchronized reset, a change at any other time can pulse the selected reset.

To shift the chains:

* run both clocks at 40 ns (25 MHz);
* hold ``test_mode`` high, and ``rst_n`` and ``preset_n`` high, because with the synchronizers bypassed a reset pin reaches every flip-flop of its domain directly;
* drive ``scan_en`` high. It selects the scan input of every flip-flop and opens every clock gate, and ``scan_out`` is gated by it, so ``scan_out`` is low while ``scan_en`` is low;
* chain *i* then shifts from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of its clock.

The shift constraints time ``scan_en`` as a port, with 10 ns of the 40 ns period outside the block, against ``clk`` and against ``pclk``, while ``test_mode`` and both resets are held by case analysis. The change of ``scan_en`` between shift and capture is then timed at the shift period, into the scan-enable pins of the 7,491 flip-flops and the 61 clock gates. Shift mode passes in every revision of release 1.5 (sign-off, slack check), with its worst setup slack +6.191 ns in ECO 3 and +6.791 ns in the base and in ECO 1 and 2 at the slow corner over all shift paths. The scan-enable paths alone were last listed on release 1.0, with +25.47 ns of setup and +0.277 ns of hold (run record on scan-enable timing). Capture at the function-mode period with ``test_mode`` high is not timed, so capture at 40 ns.

.. list-table:: Scan chains (own checks, scan shift on the final netlist of each revision)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 482
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 483
   * - 15
     - ``pclk``
     - 253

The 16 chains hold 7,491 flip-flops, 50 of them spare flip-flops (40 on ``clk``, 10 on ``pclk``), and every chain flushed in 1,500 shift cycles in each revision of release 1.5, ECO 3's ten used spares included. Each chain holds the flip-flops of one clock only, so no chain needs a lockup latch. The chains were stitched by placement, and no chain list is handed off. You can trace chain *i* in the netlist from ``scan_in[i]`` along the scan data inputs of its flip-flops. The SRAMs are in no chain, and their BIST ports are tied off inside the block, so the chip cannot run the macros' BIST.

Power
-----

Power was computed at the typical corner only, from the activity of the testbench's workload and idle runs on the routed netlist.

.. list-table:: Power, typical corner
   :header-rows: 1

   * - run
     - release 1.4, base
     - release 1.5, base
     - release 1.5, ECO 1 and ECO 2
     - release 1.5, all three ECOs
     - source
   * - workload, whole run (170 us), all
     - 97.0 mW
     - 97.4 mW
     - 97.3 mW
     - 97.3 mW
     - sign-off, power check
   * - workload, standard cells (goal at most 50 mW)
     - 47.7 mW: flip-flops 26.4, clock tree 10.2, clock gates 0.2, other buffers 6.7, other logic 4.2
     - 48.0 mW: flip-flops 26.4, clock tree 10.4, clock gates 0.3, other buffers 6.6, other logic 4.3
     - 48.1 mW: flip-flops 26.5, clock tree 10.4, clock gates 0.3, other buffers 6.6, other logic 4.3
     - 48.1 mW, the same groups
     - sign-off, power check, by group with ``scripts/power_groups.py``
   * - workload, macros
     - 49.4 mW
     - 49.4 mW
     - 49.2 mW
     - 49.2 mW
     - sign-off, power check
   * - workload, 40 to 60 us, standard cells
     - 39.28 mW
     - 39.78 mW
     - 39.82 mW
     - 39.82 mW
     - own checks, idle power
   * - idle input, scrubber at its default interval, 10 to 50 us, standard cells
     - 5.85 mW
     - 5.56 mW
     - 5.57 mW
     - 5.57 mW
     - own checks, idle power
   * - idle over workload, standard cells (limit 15%)
     - 14.9%
     - 14.0%
     - 14.0%
     - 14.0%
     - own checks, idle power

Two instances take 2 x 97.4 mW in the workload. In idle the clock tree from the root to the 61 gates, the scrubber's branch, its macro port clocks, the ``pclk`` domain and the 20 spare flip-flops on the free ``clk`` and on ``pclk`` still run. The 30 gated spare flip-flops sit in their gates' own clusters and stop with them. The tree of release 1.5 holds 1,498 cells against 1,711 in release 1.4, and takes 2.73 mW in idle against 2.99 mW, but 10.4 mW in the workload against 10.2 mW (run record 021). The ECOs add under 0.01 mW in idle. The idle ratio keeps 1.0 point to the specification's 15%. The own idle check simulates in four states, and the held token slots that no workload cycle reaches keep an unknown gate enable there, because they have no reset, so it counts their clocks as running half the time (run record 013).

The sign-off power check takes its activity from a run without cell delays, so glitch power is left out. Power at the slow and fast corners, and leakage at 125 C, were not measured.

Revisions
---------

In release 1.5 all three ECOs are changes of the metal and via layers alone. The base carries 773 spare cells in 34 islands (specification, section 9, Spare cells), and each ECO is wired into spares that the base already holds, with every cell of the base, fill included, keeping its master, place and orientation. ECO 1 is made on the routed base, ECO 2 on ECO 1 and ECO 3 on ECO 2. The revision with ECO 1 and ECO 2 and the revision with all three are each compared with the base, so that each is shown to share the base's front-end masks. The sign-off configuration of each ECO revision keeps ``placement`` and ``base_layers`` in its frozen table against the base's routed DEF, besides ports, pins, pin order, outline, clock tree and the TopMetal1 and TopMetal2 layers.

Take the base unless late changes have been approved for your chip, since each waits for an approval that the base does not need. Once ECO 1 and ECO 2 are approved, take the revision with both. ECO 3 waits for the next release of the payload controller's software, so take the revision with all three only once that is approved too. Each revision needs new masks for Metal1 to Metal5 and Via1 to Via4 only. There is no revision with ECO 2 or ECO 3 alone.

.. list-table:: What the revisions change
   :header-rows: 1

   * - 
     - base
     - ECO 1 and ECO 2
     - ECO 1, ECO 2 and ECO 3
   * - forced scrub slot
     - after 1,024 refused cycles, at least 1,024 cycles apart
     - after 256 refused cycles, at least 256 cycles apart
     - as ECO 1 and ECO 2
   * - order on the search port
     - datapath, scrubber, rebuild engine
     - datapath, rebuild engine, scrubber
     - as ECO 1 and ECO 2
   * - shortest match
     - 4 bytes
     - 4 bytes up to 4096 back, 5 bytes further back
     - as ECO 1 and ECO 2
   * - interrupt bits
     - 0 to 7
     - 0 to 7
     - 0 to 8, bit 8 set by each forced scrub slot (interface, Revisions)
   * - ports, token format
     - 
     - unchanged
     - unchanged
   * - cells against the base
     - 
     - none added, removed, resized or moved (frozen check with ``placement`` and ``base_layers``)
     - the same
   * - mask layers that differ from the base (``make mask-layers``, read from the GDS files)
     - 
     - Metal1 to Metal5 and Via1 to Via4; every front-end layer, TopVia1, TopMetal1 and TopMetal2 unchanged
     - the same nine layers
   * - spares used
     - 
     - 28 of 540 spare gates (ECO 1 8, ECO 2 20), no spare flip-flop
     - 94 of 540 spare gates and 10 of 50 spare flip-flops (ECO 3 66 gates and 10 flip-flops)

.. list-table:: Spares that each ECO used (the ECO stage's ``eco_spares.rpt``)
   :header-rows: 1

   * - ECO
     - new logic on spares
     - buffers
     - islands
     - nets routed again
   * - ECO 1
     - 5 gates: 2 ``inv_1``, 1 ``nand2_1``, 2 ``nor2_1``, in place of the search port's priority, whose 4 base cells are left without a function with their inputs tied; 2 threshold bits tied anew
     - 3: 2 splitting the threshold's low tie net over the fanout limit, 1 on a net of over 150 um
     - 00 and 01 (the maintenance-arbiter and forced-slot sites)
     - 20
   * - ECO 2
     - 14 gates: 7 ``nor2_1``, 3 ``nand2_1``, 1 ``inv_1``, 1 ``nor4_1``, 1 ``nand4_1``, 1 ``a21oi_1``
     - 6, driving nets of over 150 um behind spare gates
     - 02, 28, 31, 32 (the match-length site and its neighbours)
     - 50
   * - ECO 3
     - 52 gates: 15 ``nand2_1``, 14 ``nor2_1``, 12 ``inv_1``, 4 ``o21ai_1``, 2 ``nor4_1``, 2 ``a21oi_1``, 1 ``xnor2_1``, 1 ``nand4_1``, 1 ``a22oi_1``; 10 flip-flops (4 ``clk``, 6 ``pclk``)
     - 14: 6 splitting three nets that the new cells took over the fanout limit, 8 on nets of over 150 um
     - 07 and 08 (the register file's ``clk`` and ``pclk`` islands), 09, 12, 13 and 15 beside them
     - 136

The nets that each ECO routed again, the spares by name and the cells left without a function are listed in ``runs/reports/eco_spares_1f15bc7.txt``, from the signed-off build, whose layouts CI of 11758c8 and the release run of 83bb55f rebuilt byte for byte. ECO 3 changes these registers. The four ``clk`` flip-flops take spare flip-flops of island 07 and the six ``pclk`` flip-flops spares of island 08, each synchronizer's stages side by side. Each spare's output net carries the register's name, so sign-off's crossing check takes the new synchronizers under the crossing entries of bits 0 to 7, and lists them by the spares' instance names.

.. list-table:: Registers of ECO 3 on spare flip-flops
   :header-rows: 1

   * - register
     - spare
     - clock
     - reset
   * - ``u_regs.u_event_handshake.pending[8]``
     - ``spare_07_sdfrbpq_1_7``
     - ``clk``, free leaf
     - the crossing's ``clk`` reset
   * - ``u_regs.u_event_handshake.request_toggle[8]``
     - ``spare_07_sdfrbpq_1_3``
     - ``clk``, free leaf
     - the crossing's ``clk`` reset
   * - ``u_regs.u_event_handshake.g_bit[8].u_acknowledge_sync.stage1``, ``stage2``
     - ``spare_07_sdfrbpq_1_2``, ``_1_1``
     - ``clk``, free leaf
     - the crossing's ``clk`` reset
   * - ``u_regs.u_event_handshake.g_bit[8].u_request_sync.stage1``, ``stage2``
     - ``spare_08_sdfrbpq_1_4``, ``_1_8``
     - ``pclk``
     - the ``pclk`` domain's reset, and the link clear through a spare AND gate
   * - ``u_regs.u_event_handshake.request_seen[8]``, ``destination_event[8]``
     - ``spare_08_sdfrbpq_1_5``, ``_1_9``
     - ``pclk``
     - the ``pclk`` domain's reset, and the link clear through a spare AND gate
   * - ``u_regs.irq_status[8]``, ``u_regs.irq_enable[8]``
     - ``spare_08_sdfrbpq_1_6``, ``_1_7``
     - ``pclk``
     - the ``pclk`` domain's reset

.. list-table:: Spares left after ECO 3, by kind and clock
   :header-rows: 1

   * - kind
     - in the base
     - left
   * - flip-flops behind clock gates
     - 30
     - 30
   * - flip-flops on the free ``clk``
     - 10 (2 at the scrubber, 8 at the register file)
     - 6 (2 at the scrubber, 4 at the register file)
   * - flip-flops on ``pclk``
     - 10, at the register file
     - 4
   * - gates
     - 540 (72 each of ``inv_1``, ``nand2_1``, ``nor2_1``; 36 each of the other nine types)
     - 446
   * - tie cells
     - 183 (148 ``tielo``, 35 ``tiehi``)
     - 183, with fewer loads

ECO 1 alone differs from the base in the same nine layers.

Making a further change
~~~~~~~~~~~~~~~~~~~~~~~

A further change is made in the same steps as the three ECOs, with the Makefile's ECO recipes as the pattern. A new revision needs a patch of the sources (``eco/*.patch``, applied by ``scripts/eco_sources.py``) and a routed start, normally the revision before it.

1. Make the change by function in a scratch copy of the start (``flow/eco_change.tcl``): cells are edited at points found by name or function, as for ECO 1 (``eco/eco1_arbitration.py`` and ``.tcl``, at the two modules that synthesis keeps and the layout holds for it), ECO 2 (``eco/eco2_min_length.py`` and ``.tcl``) and ECO 3 (``eco/eco3_forced_slot_irq.tcl``). The layout tool's netlist step, which brought ECO 1 in up to release 1.3, brought 134 to 255 cells for it on the base of release 1.4, more than the spares hold. The script takes the free spares out first, and writes what differs afterwards as a patch: the new gates' function as a module, the new registers with their data, output, reset and clock nets, the cells that lose their function, and the kept pins that are rewired.
2. Map the patch's module onto the spare cell types (``make`` calls ``tools/spare_map.sh`` with ``constraints/eco_patch.sdc``, which maps for speed). The step fails if the netlist holds a type that the spares lack.
3. Wire the mapped gates and the new registers into free spares of the start itself (``flow/eco_spares.tcl``). Each gate takes the free spare of its type nearest the pins and gates it connects to, a new net over the fanout limit of 8 is split with spare buffers, a net of over 150 um behind a spare gate takes a spare buffer from the gate's island, and the inputs of cells left without a function are tied to the nearest spare tie net with room. Only the nets whose pins changed are routed again. The script stops if a cell was added, removed, resized or moved.
4. Prove the final netlist equal to the patched RTL (``make equivalence-eco3`` is the pattern, with the change's spare report), sign it off with the frozen table against the base, and run ``make mask-layers``.

A change that needs a register takes a spare flip-flop of the same clock and clock gate as the register in the RTL. Give the new register in the scratch copy the clock leaf of a register of its group and the reset net of its reset, as ``eco/eco3_forced_slot_irq.tcl`` does with each bit-0 twin. Step 3 then takes a free spare flip-flop whose leaf comes from the same gate or port, never the last register of a chain, both stages of a synchronizer from one island and side by side, and wires its ``D``, its ``RESET_B`` (from its tie to the register's reset net) and its ``Q`` (the register's loads and the next scan input of its chain, on a net with the register's name), leaving its clock and scan pins as the base placed them. The report pairs each spare with its register for the equivalence proof. A register with no free spare of its clock and gate needs one of the other ways in the specification's spare-cell section, and moving a spare's clock pin makes sign-off's frozen ``clock_tree`` check fail (``make spare-clock-move``), so such a revision lists the spare under the frozen table's ``except`` with its reason.

The revisions name their top ``match_finder`` in the layout and the netlist, so rename them if the chip holds more than one. Their obstructions on Metal1 to Metal5 differ where nets were routed again, so take the abstract of the revision you place.

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - weakness
     - as stated
     - outcome
   * - rebuild wait
     - A queued rebuild waits for idle search-port cycles, and nothing bounds the wait. A run of search reads ends only at an input cycle without a word, the first word of a frame, a word that starts no match, an output stall or a forced slot (*Design review*, L5, and the specification's rebuild engine). In the ECO revision with scrubbing enabled, the forced slots bound a scan to about 129,024 cycles, which no test checks.
     - Specified. ``rebuild_starved_by_search`` shows that a rebuild gets no read under 750 words of matches and then needs its whole scan of 504 reads (517 cycles in the base, 496 in the ECO revision).
   * - rebuild write against a scrub write-back
     - A rebuild write that lands between the scrubber's second read of a queued bucket and its write-back cannot be placed from the ports. ``collision_scrub_writeback_rebuild`` reaches only the re-read of the bucket a pass later (*Design review*, L4).
     - Covered by the messages model alone.
   * - rebuild conflicts
     - The rebuild engine skips a queued bucket that any write reached after it began, the scrubber's own write-back of the invalid entry included, and the bucket stays invalid until inserts fill it again.
     - Specified, and a compression cost only. ``rebuild_skips_written_bucket`` shows the skip through an injection that the rebuild write would have taken.
   * - starved rebuild scan
     - A rebuild scan held back for more than 16 words reads rows that have since been overwritten and pairs them with word numbers 1,024 words too old.
     - Specified, and a compression cost only. ``rebuild_scan_overtaken`` shows such an entry written and found by a lookup, with exact tokens, so no token is built from it.
   * - ``REBUILDS_DONE``
     - The counter counts every bucket that a rebuild finishes, written, skipped for a write or left invalid.
     - Specified in the interface, and checked after a rebuild that writes and one that skips.
   * - check-macro collision
     - The random frames of the ``collision`` run with ``+seed=11`` make no collision on a check macro.
     - Closed. ``rebuild_scan_overtaken`` makes a collision on a hash bank, a window data and a window check macro from its stimulus, whatever the seed.
   * - lost resets
     - Four registers have a reset whose loss the ports cannot show (``u_stream_in.window_write_valid``, ``u_hash.u_return.truncate_pending``, ``u_regs.u_access_handshake.acknowledged``, ``u_scrubber.rebuild_push_valid``), and their mutants survive.
     - Not visible at the ports, also with the ``resets`` and ``reset_sweep`` runs started from random values, because the clock runs during every reset. Both mutant bars are met.
   * - reset bypass
     - ``test_mode`` reaches reset pins through the reset bypass in two ways, which synthesis warns about.
     - Held by the rule on ``test_mode`` under Resets and test.
   * - ``scan_en`` between shift and capture
     - Neither mode timed the change of ``scan_en`` into and out of shift, because function mode held it at 0 and shift mode at 1 (*Design review*, G4).
     - Closed. Shift mode now times it at 40 ns (run record on scan-enable timing). Capture at 8 ns is not timed.
   * - one capture gate for the hash banks' port B
     - The captures of the eight banks share one clock gate, which relies on a macro holding its output through a plain write. The kit's model holds it, but its datasheet shows a hold through idle cycles only. At worst the scrub error counters count a false error (*Design review*, G3).
     - Kit model only. No bench case can reach it.
   * - ECO edits
     - ECO 1 is made by edits at the cells of two modules that the base keeps for it, ECO 2 by gate edits found by function in ECO 1's netlist, and ECO 3 by edits at registers found by name in ECO 2's netlist, which hold for those start netlists only.
     - A further ECO needs edits of its own (see Making a further change).
   * - margin at the change sites
     - The base keeps 0.5 ns more setup at the known change sites only through the flow's own repairs, by a setup uncertainty that the repair stages set and no file keeps.
     - A repair outside the flow would not keep it (run record 018).
   * - mutants of the ECO revision
     - The ECO sign-off left two mutants in the changed logic.
     - Each is caught by a test added since. The release run scores 28 of 30 and 18 of 20 in both revisions (run record 012).

Hand-off views
--------------

``make views`` reads the final layout of the base (``build/flow/final``) and writes ``build/views``. Each corner runs in a session of its own, because a model written with several corners loaded takes the slow corner's delays into the fast one. The views to hand off are those that ``make release`` writes for the current release, one set for each revision: ``build/views`` for the base, ``build/eco2/views`` for the revision with ECO 1 and ECO 2, and ``build/eco3/views`` for the revision with all three. Those of earlier releases stay rebuildable from their commits.

.. list-table:: Views of the base, in ``build/views``
   :header-rows: 1

   * - file
     - content
     - state
   * - ``match_finder.gds``
     - layout with the standard cells and SRAMs merged in, copied from the final layout
     - built
   * - ``match_finder.lef``
     - abstract: outline, signal pins, VDD and VSS straps on TopMetal1, obstructions on Metal1 to TopMetal1
     - built
   * - ``match_finder.v``
     - final netlist, with the scan chains, clock trees and buffers
     - built
   * - ``match_finder_func.sdc``
     - function-mode constraints as timed: clocks, budgets against a reference register near the mean arrival of each clock, named in the file, the bounds of the resets and crossings, case analysis on the test inputs and the 20 fF loads. It holds no input drivers, and it keeps the 5% early and late derates.
     - built
   * - ``match_finder_func_ports.sdc``
     - the function-mode constraints less their input drivers, as the views run read them. It sources a file of the sign-off command and cannot be read without it.
     - built
   * - ``match_finder_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the three corners
     - built
   * - ``match_finder_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the three corners
     - built from one extraction with the kit's nominal rules and the technology LEF's via resistances, with the unit of capacitance set to 1.12, 1.0 and 0.88 pF and resistance as extracted. This is how the sign-off command makes its own three corners: it reads neither the kit's maximum nor its minimum rules. The typical SPEF holds 2.1% more capacitance than sign-off's own extraction of the same layout (run record on hand-off views).
   * - ``views_slow.log``, ``_typ.log``, ``_fast.log``
     - log of each corner's session
     - built

``make views-eco2`` and ``make views-eco3`` write the same set for the revisions with ECO 1 and ECO 2 and with all three ECOs, from ``build/eco2/final`` and ``build/eco3/final`` into ``views`` beside them. ``make views-compare``, ``make views-compare-eco2`` and ``make views-compare-eco3`` time the models against the block's own netlist and parasitics at each corner on the ``s_tdata``, ``pwdata``, ``m_tdata`` and ``prdata`` arcs. In release 1.5 the ``clk`` arcs agree within 0.014 ns and the ``pclk`` arcs within 0.019 ns in each of the three revisions, once the SDC's 5% derate is applied to the model's delay arcs and not to its checks (views of the signed-off build, run record 021; release 1.4 within 0.023 ns).

The views hold no shift-mode constraints and no shift-mode model. Constrain shift by the rules under Resets and test and the shift rows of the port budgets.
