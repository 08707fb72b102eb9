SLRX interface
==============

This note specifies what is seen at the ports and registers of `slrx`. It is
written to verify from. The processing behind the ports is in
the specification (``specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low, asserted asynchronously
   * - ``s_axis_fft_tdata``
     - in
     - 64
     - core
     - antenna 0 sample in bits 31 to 0, antenna 1 in bits 63 to 32
   * - ``s_axis_fft_tvalid``, ``_tready``
     - in, out
     - 1
     - core
     - AXI4-Stream handshake
   * - ``s_axis_fft_tlast``
     - in
     - 1
     - core
     - last beat (subcarrier 599) of a symbol
   * - ``s_axis_fft_tuser``
     - in
     - 1
     - core
     - first beat of a subframe
   * - ``m_axis_llr_tdata``
     - out
     - 48
     - core
     - eight 6-bit LLRs, LLR ``j`` in bits ``6j + 5`` to ``6j``
   * - ``m_axis_llr_tvalid``, ``_tready``
     - out, in
     - 1
     - core
     - AXI4-Stream handshake
   * - ``m_axis_llr_tlast``
     - out
     - 1
     - core
     - last beat of a packet
   * - ``m_axis_llr_tuser``
     - out
     - 8
     - core
     - bit 0 first beat, bit 1 abort, bits 5 to 2 candidate, bits 7 to 6
       modulation, the last two on every beat of a packet
   * - ``m_axis_sci_tdata``
     - out
     - 64
     - core
     - bits 31 to 0 SCI, 47 to 32 ``N_ID``, 51 to 48 candidate, 63 to 52 zero
   * - ``m_axis_sci_tvalid``, ``_tready``, ``_tlast``
     - out, in, out
     - 1
     - core
     - one beat a SCI, ``tlast`` always high
   * - ``s_axil_*``
     - 
     - 
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, all five channels
   * - ``cfg_irq``
     - out
     - 1
     - cfg
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - the eight scan chains

Every input of the block is sampled by a register of its clock, and every
output comes straight from a register, so the outside budgets of the timing
constraints apply unchanged. No output depends on a reset synchronizer
through logic. The readies and valids therefore follow a reset one cycle
late, as the Resets section states.

FFT stream
----------

* ``s_axis_fft_tready`` is low during the core reset and high from the
  second cycle after the synchronized release. The block never stalls the FFT
  otherwise. A beat is taken only in a cycle with ``tready`` high.
* A subframe is 13 symbols of 600 beats. The FFT marks the first beat with
  ``tuser`` and the last beat of each symbol with ``tlast``.
* A ``tlast`` before subcarrier 599, a beat beyond 600 or a fourteenth symbol
  sets the ``FRAMING_ERROR`` interrupt bit and counts in ``FRAMING_ERRORS``.
  An early ``tlast`` closes the symbol, so the words not written keep their
  old contents. Beats beyond 600 and symbols beyond 13 are dropped.
* Beats before the first ``tuser`` after a reset are dropped.
* A ``tuser`` beat while the previous subframe is still in process
  (``STATUS`` bit 1 high) aborts it (see the specification
  (``specification.rst``)). When a subframe stops being in process is given
  under Requests that meet.
* Consecutive symbols must start at least 1,200 core cycles apart.

LLR stream
----------

* One packet a PSSCH, with ``tuser[0]`` on its first beat and ``tlast`` on its
  last. A 48-PRB 64QAM PSSCH is 4,320 beats.
* The packets of a subframe come in order of decreasing PSCCH strength, the
  lower candidate first among equal strengths. The strength is ``E(n*)`` of
  the candidate's cyclic-shift test (see the specification's Subframe
  schedule).
* A PSSCH whose subcarriers overlap those of a PSSCH processed in full before
  it in the same subframe is not processed. Its packet is one beat of zero data with
  ``tlast``, ``tuser[0]`` and ``tuser[1]`` set and its candidate and
  modulation in ``tuser[5:2]`` and ``tuser[7:6]``, and it counts in
  ``PSSCH_OVERLAPS``. Such a beat is told apart from the closing beat of an
  aborted packet by ``tuser[0]``.
* LLRs are in the deinterleaved order of the specification. A positive LLR
  means bit 0. The gap column carries LLRs of zero.
* ``tvalid`` stays high until ``tready``, and data and sideband hold while
  waiting.
* An aborted packet ends with one extra beat of zero data with ``tlast`` and
  ``tuser[1]`` set, which keeps the candidate and modulation of the packet
  it closes.

SCI stream
----------

* One beat for every candidate whose decode passes, in candidate order. A
  decode passes when its CRC holds and at least 48 of its 144 rate-recovery
  sums are non-zero. With fewer, the metrics tie among two or more words (the
  all-zero word when every sum is zero) and the decode is undetermined. A
  decode that fails either test sends no beat and starts no PSSCH work.
  Every SCI of a subframe is decoded before its first PSSCH starts, so each
  beat comes before the LLR packet of its PSSCH, also when the packets follow
  another order.
* ``tvalid`` stays high until ``tready``, and the beat holds while waiting.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read as zero
and ignore writes. Registers marked shadowed take effect in the core at the
first subframe start after a write of 1 to ``COMMIT``. Reading a shadowed
register returns the value written, not the value in use.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534C5258
     - block identifier
   * - 0x004
     - ``COMMIT``
     - RW
     - 0
     - bit 0 write 1 to request a shadow load, reads as pending
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 commit pending, bit 1 subframe in process, bits 7 to 4 subframe
       number in use
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 subframe done, set when a subframe that was not aborted ends,
       whether or not it had work; bit 1 SCI found, set with every SCI beat
       sent; bit 2 abort; bit 3 framing error
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable a bit of ``IRQ_STATUS``
   * - 0x020
     - ``POOL``
     - RW, shadowed
     - 0x000A0500
     - bits 6 to 0 first PRB, bits 13 to 8 subchannel size in PRBs, bits 19
       to 16 number of subchannels
   * - 0x024
     - ``CANDIDATES``
     - RW, shadowed
     - 0
     - bits 9 to 0 candidate enables
   * - 0x028
     - ``CFAR``
     - RW, shadowed
     - 0x00008007
     - bits 3 to 0 order-statistic rank, bits 15 to 8 scale factor (Q4.4)
   * - 0x02C
     - ``SCALING``
     - RW, shadowed
     - 0x0000877D
     - bits 3 to 0 combining shift, bits 7 to 4 PSCCH LLR shift, bits 11 to 8
       PSSCH LLR shift, bits 15 to 12 symbol-0 LLR weight (Q1.3)
   * - 0x030
     - ``SUBFRAME``
     - RW, shadowed
     - 0
     - bits 3 to 0 subframe number of the first subframe after the commit,
       0 to 9; 10 to 15 must not be written
   * - 0x040
     - ``SUBFRAMES``
     - RO
     - 0
     - subframe starts
   * - 0x044
     - ``CFAR_PASSES``
     - RO
     - 0
     - candidates that passed OS-CFAR
   * - 0x048
     - ``SCI_OK``
     - RO
     - 0
     - decodes that passed, one for every SCI beat sent
   * - 0x04C
     - ``SCI_FAILED``
     - RO
     - 0
     - decodes that failed the CRC or had fewer than 48 non-zero sums
   * - 0x050
     - ``ABORTS``
     - RO
     - 0
     - aborted subframes
   * - 0x054
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - framing errors
   * - 0x058
     - ``PSSCH_OVERLAPS``
     - RO
     - 0
     - PSSCHs left out because they overlap a PSSCH processed before them in
       the subframe

* Counters are 16 bits, stop at 0xFFFF and clear on a core reset.
* ``CFAR_PASSES``, ``SCI_OK`` and ``SCI_FAILED`` count each result as its
  unit gives it, also one that comes at the edge of a subframe start. An SCI
  beat that goes out at an abort counts in ``SCI_OK`` and sets
  ``IRQ_STATUS`` bit 1.
* ``PSSCH_OVERLAPS`` counts a PSSCH when the sequencer reaches it in the order
  of strengths, so a subframe that is aborted counts only those reached
  before the abort.
* The subframe number in use counts 0 to 9 at every subframe start, 0 after
  9, and is loaded from ``SUBFRAME`` by a commit.
* ``cfg_irq`` is a register of ``cfg_clk`` and follows ``IRQ_STATUS`` one
  cycle later.

AXI4-Lite protocol
------------------

* The slave takes one request at a time. A write needs both its address and
  its data, which may arrive in either order or together. ``BRESP`` and
  ``RRESP`` are always OKAY. Reads of unmapped addresses return zero, and
  writes to them or to read-only registers are ignored.
* ``WSTRB`` selects the bytes written. A write with no strobe bit set changes
  nothing.
* During a configuration reset every ready and valid output is low, from the
  first ``cfg_clk`` edge of the reset on.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one register accepted in the same cycle
     - the read returns the value before the write
   * - a write of 1 to an ``IRQ_STATUS`` bit in the cycle that its event
     - the bit stays set
   * - a commit whose write takes effect (``BVALID`` rises) at an edge
       before the one at which a subframe's first beat is taken
     - the shadows load at that subframe start
   * - a commit whose write takes effect at that edge or later
     - the shadows load at the next subframe start, and ``STATUS`` bit 0
       stays set until then
   * - two commits before one subframe start
     - one load, with the values of the later writes
   * - ingress and a processing unit asking for one bank in one cycle
     - ingress is granted, the unit asks again in the next cycle
   * - two processing units asking for one bank in one cycle
     - the lower crossbar port number is granted
   * - the end of a subframe against the next subframe's first beat
     - the subframe is in process until the edge 14 cycles after its last
       LLR beat is first presented, held off or not (an overlap beat
       included). With decodes but no LLR packet it is in process until the
       edge ``26 - c`` cycles after its last decode ends (its SCI beat
       taken, or its result if it fails), ``c`` being that decode's
       candidate. ``STATUS`` bit 1 falls at that edge,
       and ``IRQ_STATUS`` bit 0 is set at the next ``cfg_clk`` edge. A first
       beat taken at that edge or later is no abort, and a beat still held
       goes out before the new subframe's.
   * - an aborting first beat against the old subframe's streams
     - after the edge at which the beat is taken, a beat of the old subframe
       can still be presented for the first time at the next two edges on the
       LLR stream, and at the next edge on the SCI stream
   * - a new subframe while the LLR stream is held off
     - the open packet is closed with the abort beat once ``tready`` returns,
       and the new subframe's outputs follow it
   * - a new subframe while an overlap packet is due
     - a beat already presented is held until taken, one not yet presented
       is dropped

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - ports held idle
   * - ``core_rst_n``
     - every core register: ingress, units, sequencer, shadows, counters,
       subframe number
     - FFT ``tready``, LLR and SCI ``tvalid``
   * - ``cfg_rst_n``
     - every register of the register file, ``cfg_irq``, but a pending
       commit, which stays pending, so ``COMMIT`` and ``STATUS`` bit 0 read 1
       and the next subframe start loads the reset values (``CANDIDATES`` =
       0 among them)
     - all AXI4-Lite ready and valid outputs

A reset must last at least 16 cycles of its clock. Each ready and valid in the
table is a register, so it follows the synchronized reset one cycle late.

* It falls at the first edge of its clock after the reset is asserted. A
  transfer completed at that edge is lost with the rest of the state, as
  every transfer in process is.
* The readies rise one cycle after the synchronized release, that is at the
  third edge after the reset pin rises. The first access after the release
  of either reset is served normally. An FFT beat or an AXI4-Lite request
  offered from the first cycle after the synchronized release is taken in
  the second, one cycle later than a ready taken straight from the
  synchronizer would allow.
* A core reset withdraws a pending commit. A read whose data loads in the
  first ``cfg_clk`` cycle after the core reset is asserted may still show it
  pending in ``COMMIT`` and ``STATUS`` bit 0.
* Events that occur while the register file is held in reset set no
  ``IRQ_STATUS`` bit, and the counters still count them.
