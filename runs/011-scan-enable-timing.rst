Scan enable timed in shift mode
===============================

Function mode holds ``scan_en`` at 0 and the shift constraints held it at 1, both by case analysis, so no mode
timed the scan-enable tree to the 7,422 scan flip-flops and the nine clock gates (design review G4). The shift
constraints now leave ``scan_en`` free with the shift port budget, 10 ns of the 40 ns period outside the block,
given against ``clk`` and against ``pclk``. ``test_mode`` stays high and both resets stay inactive by case
analysis. Setup at the slow corner and hold at the fast corner then cover the scan-enable tree, the shift paths
into the scan data pins and the capture paths into the functional data pins, all at the tester's 40 ns.

Both runs read the same routed base layout (built from commit 9c3abae's sources, the build that the full
sign-off of run record 009 read), with sign-off's timing group alone::

    signoff run signoff/match_finder.toml --only timing -j 4 --out build/signoff/shift_after3

The figures before are those of the base's full sign-off on the same layout.

First tries
-----------

The first try gave ``scan_en`` its two budgets and cut the pairing of each budget with the other clock by
``set_false_path -from CLOCK -through scan_en -to OTHER``. Sign-off's constrained check then failed on the
paths into the other clock's flip-flops (7,198 ``clk`` and 233 ``pclk`` scan-enable pins), because a false path
removes the bound that a crossing must keep, and its exceptions check found that neither false path matched a
path. The second try bounded every ``scan_en`` path by ``set_max_delay 40.0 -ignore_clock_latency``, which
passed the constrained check but broke the locked limit of 8 ns on any maximum delay (sdc check,
``set_max_delay: 40 (at most 8)``). An 8 ns bound cannot hold a port whose budget alone takes 10 ns.

The constraints now keep the 8 ns bound and the missing hold check for the paths that registers launch from
one clock to the other, which are the functional crossings, and time ``scan_en`` into the other clock's
flip-flops as a path of one cycle. The tester runs both clocks from one 40 ns cycle in shift, so that pairing
is a real one. Its hold check stays cut with the other crossings, and the budget against the flip-flops' own
clock keeps the hold check of every scan-enable pin.

Result
------

.. list-table:: Shift mode, sign-off's timing (ns)
   :header-rows: 1

   * - figure
     - before, ``scan_en`` held at 1
     - after, ``scan_en`` timed
   * - setup endpoints, hold endpoints
     - 15,654, 15,544
     - 23,085, 22,975
   * - setup WNS slow, typical, fast
     - +6.784, +7.267, +7.541
     - +6.784, +7.267, +7.541
   * - hold WNS slow, typical, fast
     - +0.300, +0.199, +0.104
     - +0.300, +0.199, +0.104
   * - output setup WNS at the slow corner
     - +26.508 (``scan_out[14]`` from its flip-flop)
     - +16.810 (``scan_out[14]`` from ``scan_en`` through its AND gate)
   * - worst ``scan_en`` setup at the slow corner
     - not timed
     - +25.473 (``u_packer.held_token[336]``)
   * - worst ``scan_en`` hold at the fast corner
     - not timed
     - +0.277 (``u_hash.u_banks.g_bank[4].capture[15]``)
   * - exceptions, endpoints they cover
     - 16, 460 (over both modes)
     - 15, 7,907 (over both modes)

The 7,431 new endpoints are the scan-enable pins of the 7,422 flip-flops and of the nine clock gates. The
functional data pins were timed in shift before as well, since case analysis on the scan enable leaves the
flip-flops' data checks in place. The worst setup path in shift is still the 8 ns bound from
``u_regs.u_access_handshake.reply_hold`` to ``reply_data``, and the worst hold path is unchanged, so nothing
needed repair. The scan-enable tree that the flow builds has 25 ns to spare at the slow corner and holds by
0.28 ns at the fast corner.

Checks that passed in the same run: corners, parasitics, slack (36 items), clocks, electrical, sdc,
constrained and exceptions, and in a run of their own the crossings and structure checks in both modes. The
revision with both ECOs, on its routed layout of run record 009, passes the same timing group with the same
7,431 scan-enable pins: setup +25.473 ns at the slow corner and hold +0.277 ns at the fast corner
(``--out build/signoff/shift_eco2``).

Not covered
-----------

Capture at the function-mode periods with ``test_mode`` high is not a mode of its own. A tester that captures
at 8 ns would need one, and the function-mode figures would then apply to it only with the reset bypass and the
open clock gates, which function mode does not time.
