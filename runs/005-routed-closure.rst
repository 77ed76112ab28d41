Routed timing at 1.6:1
======================

The flow was taken through routing and GDS at 1.6:1 on the RTL with the packer's registered flush, then on
the RTL with the register file and packer fixes as they landed (53,721 cells from synthesis). Sign-off's
timing checks (``--only slack,clocks,electrical``) judged the deciding layouts. The last run meets setup,
hold, slew, load, fanout and clock checks at every corner, with no router marker.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - GDS, sign-off timing
     - +0.225 (slow)
     - 0
     - +0.120
     - 0
     - 0 router markers
     - 66,310 cells, 1.016 mm2 of cells, die 2929.25 x 1830.78 um (5.363 mm2)

Runs
----

Setup is given on the global routes and after routing by the flow's own report, and at sign-off where it
was run. From run J on, the flow's estimates and its routed report scale wire capacitance as sign-off does
(see Cause), so the routed figures of the earlier runs read better than sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global routes (ns)
     - Routed, flow (ns)
     - Sign-off setup, hold (ns)
   * - A
     - 1.6:1, settings of record 003, RTL with the registered flush
     - -1.508
     - -0.308
     - -0.452 (38 ends, TNS -6.24), +0.044, 7 slew misses
   * - A2
     - A on the RTL with the register file fix
     - -0.195
     - +0.015
     - not run
   * - B
     - A2, capture registers held in front of their macro pins during global placement
     - -0.340
     - -0.149
     - not run
   * - C
     - A2, hold repaired only on the global routes, slew and load keep 10% in hand
     - -0.005
     - +0.094
     - +0.053, +0.061, all checks pass
   * - E
     - B and C, delay cells kept out of slew and setup repair
     - -0.484
     - +0.082 (-0.358 scaled)
     - -0.279 (2 ends), 4 loads over 300 fF, 1 SRAM pin slew
   * - F
     - E, packer registers held in the search channel by a region
     - failed (GRT-0116)
     - not routed
     - not run
   * - J
     - E, wire capacitance scaled by corner in every stage
     - -1.497
     - -0.438
     - not run
   * - J2
     - J, slew and load keep 20%, setup keeps 0.1 ns on the global routes
     - -3.375
     - -0.177
     - not run
   * - L
     - J2 at high effort
     - -1.071
     - +0.084, hold -0.052
     - not run
   * - M
     - L, hold keeps 0.15 ns on the global routes
     - +0.170
     - +0.164
     - +0.225, +0.053, 10 loads over 300 fF
   * - M3
     - M, repair on the routed wires with 15% of slew and load in hand
     - +0.170
     - +0.164
     - +0.225, +0.120, all checks pass

Three further runs were dropped: the layout tool's sign-off aim on top of E (own report -1.91 ns, since it
adds 15% to every data delay of a design with clock gates), wider repair margins with 0.2 ns of setup in
hand on E (-0.298 ns scaled), and a 50% slew margin on J2 (-0.354 ns). Runs differ by up to 0.3 ns from
small changes, so a single run decides little below that.

Cause
-----

Run A failed in the search loop. The worst path ran from ``u_window.compare_capture[0]`` to the address of
window bank 1, and three delay cells at the macro pin took 1.4 ns of it::

    hold25743/X  sg13g2_dlygate4sd3_1  0.646
    hold25744/X  sg13g2_dlygate4sd2_1  0.346
    hold26628/X  sg13g2_dlygate4sd2_1  0.406
    slack -0.4519 ns, u_window.compare_capture[0] to u_window.g_bank[1].u_data_low.u_macro/A_ADDR[8]

After routing that pin had 1.66 ns of hold slack at the slow corner with the cells in place, so they were
not needed. Hold repair behind the clock tree had added them on placement estimates, before setup repair
on the global routes rebuilt the path. Hold is now repaired once, on the global routes, behind setup repair.

Repair for slew and setup also took delay cells for buffers (``load_slew24788``, a
``sg13g2_dlygate4sd3_1`` at 0.82 ns on a loop path), because synthesis bars them but the layout did not. The
flow now sets them ``dont_use`` and frees them for hold repair alone.

Run C passed sign-off but left the capture registers where the placer put them, up to 1,192 um from their
macros (293 of 656 beyond 40 um). Each register that takes a macro output on its D pin is now placed in one
of five rows just outside the macro halo, in front of its pin, and held there during global placement. All
656 lie within 29 um of their pins.

The flow read up to 0.44 ns better than sign-off on the same layout. Sign-off extracts with the platform's
rules and then scales capacitance by corner in the SPEF header::

    slow_1p08V_125C.spef:*C_UNIT 1.12 PF
    fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

Read with sign-off's SPEF, the flow gave sign-off's -0.279 ns for run E exactly. The flow now scales the
platform's wire capacitance by 1.12 at the slow corner and 0.88 at the fast one for its estimates, and the
routed report reads the extracted SPEF with the same scale for each corner. It then reads E at -0.358 ns,
slightly worse than sign-off.

With the scale, the search loop missed by 0.18 to 0.44 ns at normal effort. At high effort it met, but hold
into the hash SRAMs failed after routing (``u_hash.u_banks.g_bank[4]``, -0.052 ns at the slow corner). The
SRAMs ask up to 0.95 ns of hold at the slow corner, and routing moved those ends by up to 0.1 ns, so hold
now keeps 0.15 ns in hand. Detailed routing then pushed ten long nets past the 300 fF load limit
(``_054840_/Y`` at 364 fF), and a repair on the routed wires mends these and leaves hold at +0.120 ns.

Holding all 1,273 packer registers in the search channel east of the window rows (run F) left the channel
too full: setup behind the tree fell to -3.35 ns and global routing overflowed. The packer's registers
already lie mostly in the search channel (median y 918 um, within 786 to 1039 um for 80% of them), so no
region is kept.

Fix
---

The flow keeps the settings of M3. Sign-off's timing checks on the final layout::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8 setup_slack_ns=0.22539 hold_slack_ns=0.12015

The clock trees keep 8 sinks a cluster, and no clock net drives more than 8 pins. ``scan_en`` has a buffer
tree of 21 levels with a fanout of 8 at most to its 7,439 loads. All 218 output registers of the packer lie
in the search channel (y from 763 to 1054 um). The port skew on the packer's gated branch
that failed in record 003 stayed within its limit in every run here.

RTL changes that would help
---------------------------

The setup margin is small, and the paths that bind are these:

- The search loop, from ``u_window.capture`` and ``u_window.compare_capture`` through compare and decision
  to the addresses of all six window macros, which span 1.8 mm in two rows. A register on the next address
  inside the window, placed at the macro rows, would take the wire to the far macros out of the loop.
- ``u_packer.held_count`` to ``u_packer.held_token`` and ``u_packer.advance``, which synthesis already times
  at -1.04 ns against its own estimate. A registered decode of ``held_count`` would shorten it.
- ``u_hash.u_return.return_candidate_valid`` to ``u_window.collision_early`` (-0.87 ns at synthesis).

Full sign-off
-------------

The full sign-off of this layout took 47 minutes and ended in FAIL, with 28 checks passed and two failed.
Timing, electrical, clocks, DRC (3 of 3, density not checked), LVS, antenna, routing (no marker), grid,
IR drop (0.96 mV, 0.08%), power (115 mW), equivalence, gate-level simulation and the RTL checks passed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func (ns)
     - Hold, func (ns)
   * - slow_1p08V_125C
     - +0.225
     - +0.318
   * - typ_1p20V_25C
     - +1.981
     - +0.222
   * - fast_1p32V_m40C
     - +2.659
     - +0.120

The two failures are in the sign-off configuration, not in the layout:

- ``crossings``: 118 crossings have no ``[[crossing]]`` entry, and the entry of scheme ``synchroniser`` from
  ``rst_n`` and ``preset_n`` matches none. The resets need entries of scheme ``reset`` into
  ``u_reset_sync.u_sync`` and ``u_preset_sync.u_sync``, the handshake toggles of ``u_regs`` an entry of
  scheme ``synchroniser``, and the held words of ``u_regs.u_access_handshake`` (``request_hold`` to
  ``request_data``, ``reply_hold`` to ``reply_data``) an entry for the handshake.
- ``record``: ``runs/signoff.csv`` has no row for ``match_finder`` yet. It is written by a run with
  ``--record``.

Not checked
-----------

The routed report reads both corners in one session, which differs from sign-off's one session a corner.
The scan chains were not flushed in simulation here.
