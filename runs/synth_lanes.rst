Synthesis at LANES = 1 and 3
============================

We synthesized the frozen RTL at ``LANES`` = 1 and at ``LANES`` = 3, once
each, to set the size of each value beside its subframe bound. Each run took
a copy of ``b7bc4ac`` in a folder outside the checkout, in which only
``LANES`` in ``rtl/slrx_pkg.sv`` was changed, and ran the flow's synthesis
rule on it with 4 threads::

    $(SYNTHESIZE) rtl/files.f constraints/slrx_func.sdc OUT_DIR 4

The script is ``tools/synth.tcl`` of that commit, with the functional
constraints. The copies are not committed, and the design stays at
``LANES`` = 2. We also synthesized an unchanged copy the same way, which gives
the 149,811 cells and 32,842 registers of the first whole sign-off run.

.. list-table:: Synthesis of the frozen RTL ``b7bc4ac``
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
     - worst slack, estimate (ps)
     - time on 4 threads
   * - 1
     - 129,363
     - 30,021
     - 43,853
     - -279
     - 139 s
   * - 2
     - 149,811
     - 32,842
     - 47,007
     - -248
     - 132 s
   * - 3
     - 168,128
     - 34,857
     - 49,796
     - -241
     - 154 s

Every count includes the nine memories. The slack estimates take ideal
clocks and no repair, and we did not use them. At ``LANES`` = 2 the same
estimate reads -248 ps, and that layout meets timing after repair.

Where the size goes
-------------------

We counted each netlist by top-level instance with the rule of the
specification's Size section, using a short script of our own that is not
committed. Only combining and the inverse DFT change with ``LANES``. The other
units stay within 200 cells of their size at ``LANES`` = 2.

.. list-table:: Cells (registers) by instance
   :header-rows: 1

   * - instance
     - LANES 1
     - LANES 2
     - LANES 3
   * - ``u_mrc``
     - 18,127 (4,355)
     - 31,164 (6,370)
     - 49,600 (8,385)
   * - ``u_idft``
     - 37,747 (5,946)
     - 45,566 (6,752)
     - 45,703 (6,752)
   * - ``u_xbar``
     - 22,512 (8,069)
     - 22,463 (8,069)
     - 22,444 (8,069)
   * - ``u_chest``
     - 15,363 (3,093)
     - 15,386 (3,093)
     - 15,224 (3,093)
   * - ``u_viterbi``
     - 14,509 (2,746)
     - 14,355 (2,746)
     - 14,310 (2,746)
   * - ``u_demap``
     - 11,467 (2,835)
     - 11,280 (2,835)
     - 11,261 (2,835)
   * - ``u_ingress``
     - 3,913 (1,005)
     - 3,905 (1,005)
     - 3,906 (1,005)
   * - ``u_seq``
     - 3,882 (1,574)
     - 3,873 (1,574)
     - 3,869 (1,574)
   * - the rest
     - 1,843 (398)
     - 1,819 (398)
     - 1,811 (398)
   * - total
     - 129,363 (30,021)
     - 149,811 (32,842)
     - 168,128 (34,857)

The rest is the symbol-0 gain, the register file, the LLR port, the reset
synchronizers, the six unit clock gates and the cells at the output ports.
The inverse DFT runs at ``LANES`` = 3 as at 2, so its registers do not change
there, and a third lane adds 18,436 cells to combining alone.

Workload at each value
----------------------

We built the top-level bench on each copy in the simulator's Verilator mode
and ran ``+test=workload``. We repeated the runs with the bench of
``ad9271f``, which has the same RTL and the runs added to the bench since.
The model column is printed by ``python3 -m slrx_model.schedule``.

.. list-table:: ``FIGURE subframe_cycles`` of the workload run
   :header-rows: 1

   * - LANES
     - bound
     - bench of ``b7bc4ac``
     - bench of ``ad9271f``
     - model
   * - 1
     - about 28,000
     - 19,473
     - 19,473
     - 19,486
   * - 2
     - 17,000
     - 14,336
     - not run (14,336 in the first whole sign-off run)
     - 14,228
   * - 3
     - about 13,000
     - 14,137
     - 14,137
     - 14,153

The workload meets its bound at ``LANES`` = 1 and 2 and misses it by about
1,140 cycles at 3. The specification's Subframe bound section gives the
causes and why ``LANES`` stays 2.

With the bench of ``ad9271f`` we also ran every run of the bench list at
``LANES`` = 1 and 3. All twelve pass at ``LANES`` = 3. At ``LANES`` = 1
eleven pass, and ``+test=zeros_over_ones`` stops at its watchdog of 160,000
core cycles with no LLR or SCI beat left to come. With the watchdog raised to
400,000 in the copy the run passes, so the limit is the bench's time for two
subframes at one lane and not a wrong result. The bench of ``ea46539`` and
later stretches its limits by 28,000 over 17,000 cycles when it runs with
``+lanes=1``, and all twelve runs then pass at one lane.

Not run: the layout, sign-off and the idle ratio at ``LANES`` = 1 and 3.
