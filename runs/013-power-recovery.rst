Power recovery: clock gates on quiet registers and a lean clock tree
=====================================================================

Release 1.0 took 110.6 mW in the sustained workload at the typical corner, 61.1 mW of it in standard cells,
against a goal of at most 50 mW of standard-cell power (``cell_power_mw = power_mw - macro_power_mw``) in
both revisions. Sign-off's ``power/instances.tsv`` and its workload activity on the build of release 1.0 were
read by group with ``scripts/power_groups.py``, which takes the clock tree as the ``clkbuf*`` and
``channel_*`` buffers:

.. list-table:: Release 1.0, sign-off power by group, typical corner, workload
   :header-rows: 1

   * - group
     - cells
     - mW
   * - flip-flops
     - 7,422
     - 34.88
   * - clock tree (874 buf_2, 841 buf_4, 258 buf_8, 42 buf_16)
     - 2,015
     - 15.03
   * - other buffers and inverters
     - 20,403
     - 6.85
   * - other logic
     - 36,614
     - 4.30
   * - clock gates
     - 9
     - 0.04
   * - standard cells
     -
     - 61.10

A scan flip-flop on a running clock takes about 4.7 uW, nearly all of it internal power of the clock pin,
whether its output changes or not. 5,998 of the 7,422 were clocked in every workload cycle, because the nine
gates of release 1.0 stop the clock only in idle, and 2,623 of those changed in fewer than 1% of cycles:
the packer's held tokens (576), output and skid beats (434), the window's parks and collision codewords
(664), the hash banks' forwarded codewords, the input buffer's entries and the ``clk`` copy of the controls.
The tree held 1,552 leaf nets for 7,217 sinks, 4.65 sinks a leaf against the fanout limit of 8, because
leaf clusters were limited to 60 um across and the tree builder aims leaves at an 84 ps edge.

Changes
-------

* RTL: 53 new gates through ``mf_clock_gate``, with ``scan_en`` on SCE as the others, each opened by the load
  condition its registers already had (specification, Clocks, resets and test, with each gate's share of
  workload cycles). The registers lose their hold multiplexers, since the gate is their enable. A gate
  first hung off the gate its registers sat behind, and that added a second gate's delay: the placed tree
  read 2.64 to 2.97 ns of insertion and global routing -0.726 ns of setup, so the run was stopped and every
  new gate now hangs off the root with its former parent's enable ANDed in. The eight hash banks' port A
  captures got gates opened in the edge after a read, as the window's capture already was.
* Floorplan: the outline and the 414 signal pins are those of release 1.0 (``flow/pins_release_1_0.tcl``),
  because fewer cells would otherwise shrink the die to 2917.15 x 1823.22 um and move the pins.
* Clock tree: leaf clusters up to 200 um across on buf_4, leaves aimed at a 150 ps edge (a layout tool
  option, in ``tools/hooks``), clock gates placed before the tree at the median of their registers, or at
  the channel mouths where their registers span channels, and no channel buffer back into a gate's own
  channel. With a channel buffer on every gated net and channel, a packer slot gate in the search channel
  sent its clock to the mouth and back, 2.4 mm of trunk that the tree builder padded every branch to.
* Placement of each hash bank's logic towards its bank was tried and left out (below).

Runs
----

All at 8 threads on the full design. Power is sign-off's (``signoff run ... --only power``) on the routed
layout. Idle is the own idle check (``make check-power``), which dumps 20 us of each run and extracts the
wires itself, so its workload figure lies below sign-off's.

.. list-table:: Standard-cell power by group, typical corner (mW)
   :header-rows: 1

   * - group
     - 1.0 (994bd3b)
     - A: 45 gates off the root, clusters 150 um on buf_4
     - B: hash captures gated, gates placed, 150 ps leaves
     - C: release 1.1 layout
   * - flip-flops
     - 34.88
     - 26.71
     - 26.31
     - 26.25
   * - clock tree (buffers)
     - 15.03 (2,015)
     - 12.67 (1,774)
     - 10.53 (1,596)
     - 10.30 (1,492)
   * - clock gates
     - 0.04 (9)
     - 0.21 (53)
     - 0.26 (61)
     - 0.25 (61)
   * - other buffers and inverters
     - 6.85
     - 6.53
     - 6.41
     - 6.49
   * - other logic
     - 4.30
     - 4.37
     - 4.40
     - 4.35
   * - standard cells, workload (goal 50)
     - 61.10
     - 50.48
     - 47.91
     - 47.64
   * - own check: workload, idle, ratio (limit 15%)
     - 48.84, 5.98, 12.2%
     - 42.56, 5.85, 13.7%
     - 39.68, 5.50, 13.9%
     - 39.38, 5.49, 13.9%
   * - clk insertion, skew, slow (own check, 2.5 and 0.35 ns)
     - 2.123, 0.160
     - 2.512 (fails), 0.276
     - 2.029, 0.227
     - 1.869, 0.256
   * - routed setup, slow (flow's report)
     - +0.277 (sign-off)
     - +0.083
     - +0.038
     - +0.007

.. figure:: images/match_finder_placed.png

   Placed layout of run C, the layout of release 1.1: standard cells grey, SRAMs green.

Run C differs from B only in the input buffer's entries, which became a packed array: written from one
generate block each, the unpacked array read as a memory cell in the sign-off rtl check, which then could
not run. Its layout is the one released as 1.1, and its full sign-off is in run record 014.

Each change was judged first at placement with ``make power-placed``, which simulates the placed netlist on
the workload and idle runs and estimates wires with ideal clocks, so the tree is left out:

.. list-table:: Placed layout, own estimate with ideal clocks (mW)
   :header-rows: 1

   * - layout
     - workload
     - idle
     - sequential, combinational, clock pins
   * - 1.0 (994bd3b)
     - 35.85
     - 3.05
     - 22.25, 10.59, 3.01
   * - gates as in B and C (b0e22df)
     - 29.68
     - 2.84
     - 17.30, 10.24, 2.13

Bank logic towards its bank
---------------------------

``make wire-report`` lists the signal nets by switching power with their lengths. On the routed layout of
b0e22df (4 threads), signal nets switch 10.81 mW, 3.56 mW of it on 1,760 nets over 500 um, and the hash banks'
nets 3.07 mW (1.32 mW over 500 um). The longest are 0.8 to 1.6 mm repair-buffer nets to the pins of banks 3
and 7, whose address comes from the crossbar west of the window rows and whose port B inputs from the
maintenance arbiter. Regions in front of the banks' pins, each holding the cells under its
``u_hash.u_banks.g_bank[N]`` at 40% density, were tried at placement:

.. list-table:: Placed, bank regions
   :header-rows: 1

   * - variant
     - workload (mW)
     - signal switching, over 500 um (mW)
     - WNS, hold (ns)
   * - none
     - 29.675
     - 10.06, 3.21
     - +0.501, +0.081
   * - all eight banks
     - 29.403
     - 9.83, 2.97
     - +0.501, -0.062
   * - banks 2, 3, 6 and 7
     - 29.423
     - 9.81, 2.80
     - +0.302, +0.030
   * - banks 2, 3, 6 and 7 with the gates only they use
     - 30.229
     - 10.57, 3.44
     - +0.506, +0.109

The best saved 0.27 mW and moved wire rather than removed it (the return stage's long nets grew from 0.26 to
0.40 mW), at a hold miss into bank 4's port B. The flow was left without regions.

Notes
-----

The own idle check reads an ``enabled`` share of 0.5 for the held-token slot gates that never open in
sign-off's workload (slots 17 to 23). The slots have no reset, so in the four-state simulation of the netlist
their gate enables, which test the slot for zero, stay unknown. Sign-off's two-state run shows them closed.
The own figures therefore count those slots' clocks as running half the time, in idle as well.

The mutant sample follows the design: with the gates of run A it held ``scrub_write_here`` and the rebuild
park's gate enable, which survived (27 of 30, 17 of 20); for run C it holds only the four unobservable
missing resets (28 of 30, 18 of 20). The testbench is held as released, so no test was added for either.
