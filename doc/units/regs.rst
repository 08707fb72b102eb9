Register file
-------------

``slrx_regs`` is the AXI4-Lite slave of the interface note (``interface.rst``) on ``cfg_clk``. It
holds the configuration and interrupt registers and reads the status and the
counters straight from core registers. ``cfg_clk`` is ``core_clk`` divided by
two with rising edges aligned, so every path between the register file and
the core is a synchronous path of one core period and no synchronizer sits
between them. The configuration reset resets the register file alone.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The write address and the write data are each held in a register once taken,
in either order. In the cycle after both are in, the write is made at the
clock edge and ``BVALID`` rises with it. A read address is taken the same way,
and in the next cycle the read data register loads at the clock edge and
``RVALID`` rises. Each channel then takes nothing more until its response has
been accepted, so the slave has one write and one read in hand at most.

* A write and a read accepted in the same cycle are made at the same edge, so
  the read returns the value before the write.
* Every ready and valid output is a register of its own, with no gate
  between it and the port. The synchronized configuration reset clears them
  all at its first edge. A flag that rises in the first cycle after the
  release then sets the three readies, so a request offered in that cycle is
  taken in the next.
* ``BRESP`` and ``RRESP`` are tied to OKAY. Only ``AWADDR[11:2]`` and
  ``ARADDR[11:2]`` are decoded, and unmapped words read as zero.
* A throughput of one write in three ``cfg_clk`` cycles and one read in three
  is plenty for configuration.

``WSTRB`` bit ``b`` enables the fields that lie in byte ``b``. In ``SCALING``
byte 0 holds the combining shift and the PSCCH LLR shift, and byte 1 the PSSCH
LLR shift and the symbol-0 weight.

Interface to the sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Ports of ``slrx_regs`` beside the AXI4-Lite slave
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``cfg_clk`` and the synchronized configuration reset
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``irq``
     - out
     - 1
     - ``cfg_irq``, a register of ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``pool_first_prb``, ``pool_subchannel_size``, ``pool_subchannels``
     - out
     - 7, 6, 4
     - ``POOL`` fields
   * - ``candidates``
     - out
     - 10
     - ``CANDIDATES``
   * - ``cfar_rank``, ``cfar_scale``
     - out
     - 4, 8
     - ``CFAR`` fields
   * - ``mrc_shift``, ``pscch_llr_shift``, ``llr_shift``, ``symbol0_weight``
     - out
     - 4 each
     - ``SCALING`` fields
   * - ``subframe_number``
     - out
     - 4
     - ``SUBFRAME``
   * - ``commit_toggle``
     - out
     - 1
     - flips at every write of 1 to ``COMMIT`` bit 0
   * - ``commit_done_toggle``
     - in
     - 1
     - a commit is pending while it differs from ``commit_toggle``
   * - ``event_toggle``
     - in
     - 4
     - one flip per event of ``IRQ_STATUS`` bit ``i``
   * - ``status_busy``, ``status_subframe_number``
     - in
     - 1, 4
     - ``STATUS`` bits 1 and 7 to 4
   * - ``count_subframes`` to ``count_pssch_overlaps``
     - in
     - 16 each
     - the seven counters in register order

Every output comes from a ``cfg_clk`` register, and the sequencer reads them
as they are. The configuration outputs go into the shadow registers at a
load.

Commit and pending
~~~~~~~~~~~~~~~~~~

``commit_toggle`` flips at every write of 1 to ``COMMIT`` bit 0 (with
``WSTRB[0]``), two commits included. ``COMMIT`` and ``STATUS`` bit 0 read the
pending state, ``commit_toggle != commit_done_toggle``. The core keeps the
other half of the handshake. It sees every flip, because two writes are at
least three ``cfg_clk`` cycles apart.

.. code-block:: systemverilog

   commit_seen    <= commit_toggle;
   commit_pending <= (commit_pending && !subframe_start) || (commit_toggle != commit_seen);
   load_shadows    = subframe_start && commit_pending;
   commit_done_toggle = commit_seen ^ commit_pending;

Here ``subframe_start`` is the ingress pulse, high in the cycle that follows
the edge at which the first beat is taken. In that cycle ``commit_pending``
holds the commits whose write took effect at an edge before that one. A
commit whose write takes effect at that edge or later sets it again in the
same cycle that the load clears it, so ``STATUS`` bit 0 stays set until the
next start, and two commits before one start give one load. ``commit_seen`` and
``commit_pending`` reset to zero with the core.

* A core reset withdraws a pending commit. While ``core_rst_n`` is low
  ``commit_toggle`` follows ``commit_done_toggle``, which the reset holds at
  zero, so no flip is left over at the release.
* A configuration reset leaves ``commit_toggle`` alone, because the core would
  count a change as a commit. A commit pending at that reset stays pending,
  so ``COMMIT`` and ``STATUS`` bit 0 read 1 after the reset, and the next
  subframe start loads the reset values, among them ``CANDIDATES`` = 0.

The unit testbench runs this core side and a commit at every distance from a
subframe start, with and without an earlier commit pending.

Interrupts
~~~~~~~~~~

``IRQ_STATUS`` bit ``i`` is set at every ``cfg_clk`` edge at which
``event_toggle[i]`` differs from its value at the edge before. A clear by a
write of 1 at the same edge loses to the event. The core must flip one toggle
at most once in two core cycles, since a second flip within one ``cfg_clk``
cycle would cancel the first. Events that come closer, such as two framing
errors in consecutive cycles, are merged into one flip by the core. While
``core_rst_n`` is low no event is taken, so toggles that the core reset
clears set no bit. ``irq`` is registered and follows ``IRQ_STATUS`` and
``IRQ_ENABLE`` one ``cfg_clk`` cycle later.

Size and timing
~~~~~~~~~~~~~~~

Synthesized alone at the slow corner with the LVT cells, the register file
has 564 cells, 156 of them registers, in 85 um2. With the AXI4-Lite budgets
of 940 ps on both sides it meets the 1,882 ps clock with 465 ps to spare by
the layout estimate of synthesis.
