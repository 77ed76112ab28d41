Hand-off views of the base and of the ECO revision
==================================================

The integrator receives the match finder as a GDS, an abstract LEF, the routed netlist, the function-mode SDC
as timed, and a Liberty timing model and a SPEF for each of the slow, typical and fast corners. ``make views``
writes the base's set into ``build/views``, and ``make views-eco2`` writes the same set for the revision with
both ECOs into ``build/eco2/views``. The base layout was built from the sources of commit 9c3abae, and the ECO
revision is the one of run record 009 (fully signed off at commit 87ad788, whose later patches changed only the
bench). Both layouts were copied from the build of main at 6957ef2 (``/var/cache/match_finder/build``), and
each set of views took about 30 s with 4 threads. Build folder: ``build/`` linked to
``/var/cache/match_finder/wt-views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``match_finder.gds``
     - copy of the final GDS
   * - ``match_finder.lef``
     - abstract, written at the typical corner's session
   * - ``match_finder.v``
     - routed netlist
   * - ``match_finder_func.sdc``
     - function-mode constraints as timed
   * - ``match_finder_func_ports.sdc``
     - function-mode constraints without the input drivers, as the models were written with them
   * - ``match_finder_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner, each written in a session of its own
   * - ``match_finder_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``compare/``
     - wrapper netlist, path reports and table of ``make views-compare``

Commands
--------

The build's content stamps hold ``threads 8``. With ``THREADS=4`` make would synthesize again and redo every
layout stage and both ECOs, so the views were made with the final GDS marked as old (``-o``), which keeps make
from remaking it::

    cp -a /var/cache/match_finder/build/flow /var/cache/match_finder/build/eco1 /var/cache/match_finder/build/eco2 build/
    make views -o build/flow/final/match_finder.gds
    make views-eco2 -o build/eco2/final/match_finder.gds
    make views-compare
    make views-compare-eco2

Note that ``make -n views`` lists every stage on this Makefile whatever the stamps hold, because the rule of
each stamp always runs. The stamps were therefore computed again from their inputs: every hash matched, and
only the thread line differed.

Parasitics of each corner
-------------------------

Sign-off extracts each layout once, with the kit's nominal pattern rules and the via resistances of the
technology LEF. It then writes the same SPEF for every corner with the unit of capacitance set to 1.12 pF
(slow), 1 pF (typical) and 0.88 pF (fast), and resistance is not scaled at any corner. It reads neither a
maximum nor a minimum rule set. The views are made the same way, with the layout tool's extractor and the same
rules file (equal checksums), and ``flow/views.tcl`` says so above the step.

.. list-table::
   :header-rows: 1

   * - Corner
     - Rules
     - Capacitance
     - Resistance
   * - slow
     - kit's nominal pattern rules
     - x 1.12
     - as extracted
   * - typical
     - kit's nominal pattern rules
     - x 1.0
     - as extracted
   * - fast
     - kit's nominal pattern rules
     - x 0.88
     - as extracted

Sign-off's last run read the same final DEF as this build, so the two extractions can be set side by side.
The views' typical SPEF holds 979.9 pF on its 67,263 nets against sign-off's 959.4 pF (2.1% more, 4.4% more on
the median net), and 0.5% less resistance. Timed with sign-off's slow and fast SPEF instead, the block's
figures in the table below move by 0.027 ns at most (``pwdata`` latest arrival at slow).

The kit also holds a second family of maximum, minimum and nominal rules for the same extractor. Read on the
same layout, they gave 3.2, 2.5 and 2.8 times the capacitance of the pattern rules, so they cannot stand in
for sign-off's corners. Against their own nominal set they move capacitance by +11% and -11% and resistance
by +3.2% and -3.2%.

Timing model against the block
------------------------------

``make views-compare`` times both at every corner. The block is the views' netlist with that corner's SPEF
and ``constraints/func.sdc`` in openroad, one corner per session and with propagated clocks, as sign-off
times it. The model is that corner's Liberty as the only cell of a wrapper with the block's ports and the same
SDC, in sta. Each figure counts from the clock edge at the block's clock port and includes the SDC's
``sg13g2_buf_4`` input driver and 20 fF output load:

* latest and earliest arrival at an input that still meets setup and hold (the input delay's point plus or
  minus the slack), and
* clock to output (the data arrival at the output).

Slacks are not compared, because the SDC counts the block's budgets from a register near the mean clock
arrival (2.225 ns after the ``clk`` edge at slow) and the wrapper has no register, so its budgets count from
the edge itself. Each row gives the worst bit of the bus. The base gave these figures (ns, block against
model):

.. list-table::
   :header-rows: 1

   * - Arc
     - slow block
     - slow model
     - typ block
     - typ model
     - fast block
     - fast model
   * - ``s_tdata`` latest arrival
     - 7.065
     - 7.059
     - 7.458
     - 7.454
     - 7.668
     - 7.663
   * - ``s_tdata`` earliest arrival
     - 1.273
     - 1.275
     - 0.856
     - 0.856
     - 0.607
     - 0.605
   * - ``pwdata`` latest arrival
     - 17.709
     - 17.728
     - 18.601
     - 18.618
     - 19.063
     - 19.078
   * - ``pwdata`` earliest arrival
     - -0.142
     - -0.122
     - -0.050
     - -0.032
     - 0.000
     - 0.015
   * - ``m_tdata`` clock to output, max
     - 3.463
     - 3.466
     - 2.162
     - 2.166
     - 1.413
     - 1.415
   * - ``m_tdata`` clock to output, min
     - 2.580
     - 2.583
     - 1.651
     - 1.653
     - 1.108
     - 1.110
   * - ``prdata`` clock to output, max
     - 1.868
     - 1.890
     - 1.126
     - 1.146
     - 0.708
     - 0.724
   * - ``prdata`` clock to output, min
     - 1.367
     - 1.385
     - 0.831
     - 0.849
     - 0.538
     - 0.552

The ECO revision's table differs from this one by 0.001 ns at most. On ``clk`` the model is within 0.006 ns
of the block at every corner. On ``pclk`` every figure of the model is 0.014 to 0.022 ns later. The ``pclk``
port net is 64 fF of wire from its pin on the south edge to the root buffer, and the model lumps it into a
pin capacitance of 0.087 pF (``clk`` has 4 fF of wire and 0.021 pF). The two split the driver and that wire
differently: at slow the driver takes 0.117 ns into the model's pin and 0.128 ns into the routed net, and the
model's arc from ``pclk`` to ``prdata[13]`` is 0.033 ns longer than the block's path behind the port. The
shift makes the model pessimistic by up to 0.022 ns on ``prdata`` max and ``pwdata`` hold, and optimistic by
up to 0.020 ns on ``pwdata`` setup and on ``prdata`` min.

The model's delay arcs hold no on-chip derate, while its setup and hold arcs hold the derated paths inside.
The wrapper applies the SDC's 5% derates to the model's delays, and the figures agree. With the model cell's
delay derate set to 1.0, ``m_tdata`` clock to output at slow read 3.303 ns (max) and 2.717 ns (min) against
the block's 3.463 and 2.580 ns. You must therefore derate the model's delays as the block's SDC does, and not
its checks.

Note that ``s_tdata`` must hold for 1.273 ns after the ``clk`` edge at the port at the slow corner, because
the tree inserts about 2.2 ns in front of the capturing flip-flops. The SDC's minimum input delay of 0.1 ns
counts from the mean arrival and does not show this.

Not checked
-----------

* The views were not read by sign-off, and the abstract LEF was not checked against the GDS or read back by a
  layout run.
* Only the eight arcs above were compared. ``s_tkeep``, ``s_tvalid``, ``s_tready``, ``m_tready``, ``paddr``,
  the APB controls, ``irq``, the resets and the scan ports were not.
* The layout tool warns, when it writes each model, that path exceptions with ``-through`` or ``-to`` are left
  out. The SDC's crossings are bounded from clock to clock and no compared arc crosses, but the reset arcs,
  which ``set_max_delay -from`` bounds, were not compared.
* ``make views-compare`` fails only when a session fails or a path is missing. No limit is set on the
  difference.
* The views were not built through make's whole chain with ``THREADS=4``, because that would rebuild both
  layouts.
* The views' SPEF keeps the layout tool's extraction, which reads 2.1% more capacitance than sign-off's.
