Equivalence of release 1.1 with release 1.0
============================================

Release 1.1 (commit e29210a) adds 53 clock gates to release 1.0 (commit 994bd3b) and holds the input buffer
of ``mf_stream_in`` as a packed vector. In function mode (``scan_en`` and ``test_mode`` at 0) it is meant to
match 1.0 cycle by cycle at the ports, because every gate opens whenever its registers would load. No run
has proved this yet.

What is compared
----------------

The equivalence tool compares two synthesized netlists, not the RTL of the two releases. It reads the
word-level form of RTL only as the golden design, and it refused the reference written from 1.1's RTL as the
candidate (exit 3). ``make equivalence-releases`` therefore takes the RTL, design file and constraints of
each release from git, synthesizes both with the current synthesis script and compares the two netlists.
Synthesis keeps every register under its RTL name.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Cells
     - Registers
   * - 1.0 (golden)
     - 994bd3b
     - 53,192
     - 7,422
   * - 1.1 (candidate)
     - e29210a
     - 50,832
     - 7,430

Both designs start from a reset of ``rst_n`` and ``preset_n``, with ``clk`` and ``pclk`` as clocks. Glitches
on clocks and resets are not checked. A register without a reset powers up alike or opposite to the register
of the same name in the other design. For this pairing, a copy of 1.1's netlist renames
``u_stream_in.entry[N]`` to 1.0's ``u_stream_in.entry[N / 70][N % 70]`` (for example ``entry[107]`` to
``entry[1][37]``), and the run checks that all 280 bits then pair.

The SRAM macros stay black boxes, and the tool lets their outputs take a new value in every step. The macros
change their outputs only at a clock edge of a port with MEN and REN high, as the kit's behavioural model of
the two-port macro shows. For this reason the run has two jobs.

.. list-table::
   :header-rows: 1

   * - Job
     - SRAM outputs
   * - ``boxes``
     - Free in every step
   * - ``held``
     - A register behind each output bit (832 bits in 14 macros) takes the box's value at a read edge and
       holds it otherwise. The same copy is made of both netlists.

The settings of both jobs are listed in ``tools/README.rst``.

Running the check
-----------------

Run the check from a clean checkout with::

   make equivalence-releases THREADS=4

Each job has a wall budget of 2,400 s. The reports, logs and the waves of a difference are written into
``build/equivalence_releases/boxes`` and ``build/equivalence_releases/held``. The target passes only if both
jobs end with exit 0.

Results
-------

The make target, run at commit ec7f125 with 4 threads, gave these verdicts. The whole target took 11 minutes
20 seconds, synthesis of both releases included.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Wall time
   * - ``boxes``
     - Not equivalent (exit 1), difference at ``prdata[0]`` in step 1,478 of an incomplete trace
     - 96 s
   * - ``held``
     - Undecided (exit 2), no relation between the registers found before the search's share of the
       budget ran out at 559 s
     - 561 s

The ``boxes`` difference comes from the hash banks and not from the input buffer. With the entries paired,
the difference is still at ``prdata[0]`` in step 1,478, where it was before the rename. In 1.0 the
``capture`` register of each bank loads port A's output on every edge of ``clk_lookup``. In 1.1 it loads
only in the edge after a read, through the new ``read_issued`` flag and its clock gate. The macro holds its
output between reads, so both load the same word in silicon. Under free box outputs, 1.0's ``capture`` takes
values that 1.1's never sees. ``capture`` feeds the check stage (``check_codeword``), whose error flags drive
the event counters that the registers return on ``prdata``. The tool lists ``read_issued`` and the capture
gate of the banks among its suspects. In the waves of the difference, ``A_DOUT[0]`` of 12 of the 14 macros
already changes while ``rst_n`` is still low. With the outputs held between reads, the tool finds no run in
which the designs part.

Note that ``u_stream_in.window_write_valid``, where the earlier trace started, is reset by ``rst_n`` in both
releases, so it is not an unreset register.

What is open
------------

The equivalence of the two releases is not proved. Two groups of compare points stay open in the ``held``
job.

.. list-table::
   :header-rows: 1

   * - Points
     - Cause
   * - ``u_window.compare_park`` (144 bits)
     - In 1.1 the compare park is not loaded on a park copy while ``parks_equal`` is set. This matches 1.0
       only if ``parks_equal`` implies that the compare park equals the search park. By a reading of the
       RTL this holds from the reset on, but it is no one-to-one relation between registers, and the tool's
       search found no proof of it.
   * - 256 points behind registers without a partner
     - The tool does not name them. The count matches the eight banks' 32-bit ``capture`` registers, which
       rest on the eight ``read_issued`` flags that 1.0 lacks.

A longer search did not decide the ``held`` job either. In a separate run on the same netlists, with clock
gates read as enables and 1,299 s of search, the same 144 points stayed open (exit 2). The tool can take
hints for such an invariant, but their format is described only in pages that are not installed on this
machine, and the forms that were tried were not taken. The ``held`` job also rests on the macros holding
their outputs between reads, which the black-box model cannot check.
