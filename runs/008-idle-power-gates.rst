Clock gates for the idle power
==============================

The idle-power check measured 26.2% of the workload's standard-cell power on the layout of commit f5bfc67,
against the 15% that the specification allows with the input idle and the scrubber at its default interval
of 4 cycles. 2,290 ``clk`` flip-flops sat on the ungated branch, and most of them loaded in every cycle. Five
more clock gates now clock those groups only when they can change (commit b523351), and the layout of
commit 9c3abae measures 12.2%. The run also found a fault in the bench's reference model, a port left
without a buffer, and a via resistance that the flow read at a tenth of sign-off's value.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - f5bfc67 layout
     - b523351, gates, stock tree
     - c1b0617, ports buffered
     - 9c3abae, channel feeds and LEF vias
   * - idle standard-cell power, ratio
     - 26.2% (idle run only; workload not measured, see below)
     - not measured
     - 12.6%
     - 12.2% (5.980 of 48.840 mW)
   * - ungated ``clk`` flip-flops
     - 2,290
     - 448
     - 448
     - 448
   * - clk insertion, skew
     - 2.267, 0.405 ns
     - 2.158, 0.255 ns
     - 2.690, 0.723 ns
     - 2.123, 0.160 ns
   * - flow setup, hold after routing
     - +0.164, +0.122 ns
     - +0.149, +0.095 ns
     - +0.223, +0.105 ns
     - +0.175, +0.105 ns
   * - sign-off setup, hold
     - +0.225, +0.120 ns
     - +0.134, +0.089 ns
     - not run
     - +0.277, +0.104 ns
   * - sign-off electrical
     - pass
     - fail, ``port_buffers`` on ``s_tvalid``
     - not run
     - pass, 19 of 19

Idle power
----------

The power script's breakdown of the idle run (``make check-power``) showed 92% of the standard-cell power on
the ungated branch, 6.56 mW in its 670 tree cells and 6.29 mW in its registers: ``u_window`` 969 registers,
``u_scrubber`` 385, ``u_stream_in`` 316, ``u_hash`` 272, ``u_regs`` 185 and ``u_counters`` 161. The
window's capture and parking registers, the input buffer's entries, the banks' port B captures and the
counters had no enable, or one that synthesis built as a multiplexer, so their clock pins toggled in every
cycle.

The new gates are listed in the specification (Clocks, resets and test). The captures behind the macros are
clocked in the cycle after a read, which gives the value of an ungated capture because a macro holds its
output between reads. The window's parks stop once both hold the same row. After the change the idle run
puts 56.5% of its power on the ungated branch (219 tree cells and 448 registers, 3.38 mW), and the gates open
for 50% (scrubber data), 20% (bank captures) and 10% (window captures) of the idle cycles::

    power_ratio: idle, figure cell_power_mw 5.980 (sequential 2.295, combinational 0.583, clock 3.102 mW), macros 0.062 mW
    power_ratio: workload, figure cell_power_mw 48.840 (sequential 22.095, combinational 11.068, clock 15.677 mW), macros 47.461 mW
    power_ratio: figure idle_power_ratio 0.122, limit 0.150
    power_ratio: PASS idle cell power is 12.2% of the workload's

Model fault
-----------

The four-state simulation of the workload run diverged at token 3,295 (word 4,099) on the routed netlist, and
the last revision had suspected a clock-tree race. The RTL failed in the same place in that simulator, and
the netlist's registers equalled the RTL's at every falling edge, so the design was not at fault. The
reference model indexed its 64 KB window with ``16'(source)``, which stays signed: from byte 32,768 on the
index was negative and read as 0 in the four-state simulator, while Verilator took the bit pattern. With the
cast made unsigned (commit f322031) all twelve runs pass in both simulators. The sign-off bench could not
show this fault, because it runs in Verilator.

Port buffer and via resistance
------------------------------

The input buffer's gate takes ``s_tvalid`` as its enable. The flow's port buffering skipped that port
because one of its loads was a held cell (``RSZ-0085``), and sign-off's electrical check failed
``port_buffers``. The gates are now held only after the ports are buffered (commit c1b0617).

That layout put the window's capture gate and its 952 flip-flops behind one subtree that crossed a macro
row, and the tree grew to 2.690 ns with 0.723 ns of skew. The channel feeds of run record 007 took it to
2.123 ns and 0.160 ns on the new netlist. The flow also read via resistances from the platform's wire file,
at a tenth of the technology LEF's (2 against 20 ohm on Via1 to Via4), which made the flow see one endpoint
at +0.099 ns where sign-off read -0.065 ns. Every stage now takes them from the LEF (commit 9c3abae's parent).

Not checked
-----------

The ratio rests on the typical corner and the kit's typical SRAM views, and on one idle window (10 to 50 us)
and one workload window (40 to 60 us) of the bench. The workload figure of the f5bfc67 layout was not
measured in the four-state simulator, so its 26.2% was taken against the workload power of an earlier
layout.
