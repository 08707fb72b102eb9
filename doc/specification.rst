SLRX sidelink receiver specification
====================================

SLRX is the PC5 receive path of the V2X modem for one 10 MHz carrier and two
receive antennas. It takes frequency-domain samples from the OFDM FFT, finds
and decodes the PSCCH, and turns the PSSCH that each passing SCI points to into
6-bit LLRs for the turbo decoder. The block is one flat ASAP7 macro, `slrx`,
clocked at 1.0625 GHz, with eight 256x256 buffer banks and one 256x64 survivor
memory. The port and register level behaviour is in the interface note (``interface.rst``), the
floorplan and clock structure in the floorplan note (``floorplan.rst``), and the reference model in
``model/``. Every output of the block is bit-exact against that model.

.. contents::
   :local:
   :depth: 1

Subframe and resources
----------------------

A subframe has 14 symbols of 600 subcarriers with normal cyclic prefix.
Symbols 2, 5, 8 and 11 carry DMRS, symbol 13 is the transmission gap, and the
other nine (0, 1, 3, 4, 6, 7, 9, 10, 12) carry data. The FFT sends symbols 0 to
12 and nothing for symbol 13. Symbol 0 is sent while the receiver AGC settles,
so its amplitude differs from the rest of the subframe.

The carrier has 50 PRBs of 12 subcarriers. The resource pool is described by
three shadowed registers (see the interface note (``interface.rst``)): the first PRB of subchannel 0,
the subchannel size in PRBs and the number of subchannels (at most 10). We
support the adjacent PSCCH and PSSCH placement of transmission modes 3 and 4.

* Candidate ``c`` (0 to 9) is the PSCCH on the first two PRBs of subchannel
  ``c``. Each candidate has an enable bit.
* The PSSCH of an SCI found on candidate ``c`` starts at the third PRB of
  subchannel ``c`` and covers the rest of ``L`` subchannels, where ``L`` comes
  from the SCI's frequency resource field. Its PRB count is the largest
  ``2^a 3^b 5^c`` that does not exceed ``5L - 2`` for 5-PRB subchannels (in
  general ``size * L - 2``), as TS 36.213 clause 14.1.1.4C asks of the
  transmitter.
* The standard's rate matching for PSCCH and PSSCH counts ten SC-FDMA symbols
  (TS 36.212 clauses 5.4.2 and 5.4.3.1, TS 36.211 clause 9.3.5), that is the
  nine data symbols and the gap symbol 13, whose bits are punctured. A 48-PRB
  64QAM PSSCH therefore carries 576 x 10 x 6 = 34,560 LLRs, and the block sends
  zero LLRs for the gap column. The PSCCH carries 24 x 10 x 2 = 480 coded bits.

Formats and arithmetic
----------------------

* A sample is complex with 16-bit two's complement I and Q (Q1.15). In a
  32-bit field I is in bits 15 to 0 and Q in bits 31 to 16.
* Twiddles, reference sequences and sine values are 16-bit Q1.15, with +1
  written as 32767.
* Every narrowing of a value rounds half up and then saturates. For a right
  shift by ``s`` to ``w`` bits this is ``sat_w((x + 2^(s-1)) >> s)`` with an
  arithmetic shift, and ``sat_w`` clips to the ``w``-bit two's complement range
  (or the unsigned range for unsigned values). A shift by zero only saturates.
* Products are kept at full width until the narrowing, and sums are wide
  enough never to wrap.

The model implements these rules once, in ``model/slrx_model/fixed.py``, and
every unit of the model uses them.

Buffer words and bank map
-------------------------

A buffer word is 256 bits and holds 8 samples, sample ``s`` in bits
``32s + 31`` to ``32s``. Words have an 11-bit global address ``W`` from 0 to
2047. Bank ``W mod 8`` holds word ``W`` at row ``W div 8``.

.. list-table:: Buffer map
   :header-rows: 1

   * - words
     - contents
   * - 0 to 1949
     - received subframe: symbol ``k`` (0 to 12), antenna ``a``, word ``j``
       (0 to 74) of subcarriers ``8j`` to ``8j + 7`` at ``W = (2k + a) 75 + j``
   * - 1950, 1951
     - unused
   * - 1952 to 2023
     - working plane of 576 samples, used by the PSSCH IDFT
   * - 1952 to 1996
     - PSCCH rate-recovery sums, 10 candidates of 144 soft bits, before any PSSCH
   * - 2000 to 2023
     - PSCCH combining output and 24-point IDFT, before any PSSCH

* The two antennas of one word are 75 words apart, so they always sit in
  different banks. Consecutive words sit in consecutive banks, so every unit
  that streams through consecutive words spreads its accesses over all eight.
* The PSCCH sums and the PSCCH scratch words share the working plane. The
  sequencer decodes the SCI of every candidate that passed CFAR before the
  first PSSCH uses the working plane, and keeps each result (decode outcome,
  ``N_ID``, PSSCH subcarriers and modulation) in its own registers, so no word
  is used for two things at once. In ``slrx_seq`` only the end of the decode
  loop (``DECODE_NEXT`` with all ten candidates passed) leads to the PSSCH
  states, and only ``PSSCH_STEP`` starts a transform on the working plane.
* Two PSSCHs of one subframe never share a PRB in the buffer. A PSSCH writes
  estimates over its DMRS samples and its combining and IDFT results over its
  antenna-0 data words, so a later PSSCH on any of those PRBs would read
  overwritten samples. The sequencer leaves such a PSSCH out (see Subframe
  schedule).
* Estimates of a passing PSCCH candidate, and of a PSSCH, are written over
  their own DMRS samples, both antennas. For a PSSCH, combining writes its
  output over the antenna-0 words of the same symbol and the IDFT writes its
  result back to them.
* The banks have no write mask. A unit that owns only part of a word (an
  allocation that starts or ends inside a word) reads the word, merges its own
  samples and writes the whole word back. The cases are PSCCH estimates of odd
  candidates with 5-PRB subchannels, and the first and last word of any PSSCH
  that does not start on a multiple of 8 subcarriers.

Crossbar
--------

The crossbar joins the unit ports to the eight banks. Each bank has a channel
beside its pins with an address and write-assembly register, a read register
and its own clock gate. A second register stage sits at the units.

.. list-table:: Crossbar ports (lower number wins a bank)
   :header-rows: 1

   * - port
     - user
     - access
   * - 0
     - ingress
     - write
   * - 1
     - channel estimation
     - read and write
   * - 2, 3
     - combining
     - read and write
   * - 4, 5
     - inverse DFT
     - read and write
   * - 6
     - demapper
     - read
   * - 7
     - SCI decoder
     - read and write

A port drives ``req``, ``we``, an 11-bit ``addr`` and 256-bit ``wdata`` from
registers and holds them until the crossbar answers ``gnt`` in the same cycle.
Each bank grants at most one port a cycle, the lowest-numbered one that asks
for it. Ingress asks for at most one bank a cycle and is never refused. Read
data comes back on the port's ``rdata`` with ``rvalid`` exactly five cycles
after the grant cycle, in grant order. Every bank access happens a fixed number
of cycles after its grant, so accesses to one word take effect in grant order:
a read granted after a write to the same word returns the written data. A bank
clock runs only in the cycles that its channel has an access to make.

Units and their jobs
--------------------

The sequencer starts every unit with a one-cycle ``start`` and the job's
parameters, held until the unit's ``busy`` falls. ``busy`` rises in the cycle
after ``start`` and falls once the unit has received all its read data and all
its writes have been granted. Each processing unit sits behind its own clock
gate, open from ``start`` until ``busy`` falls and whenever the core reset is
asserted, so the synchronous reset reaches it. ``abort`` returns a unit to idle
in one cycle.

The job side of the sequencer and the unit side of the crossbar run on a
processing clock with a gate of its own (``u_process_gate``). It sits on
``core_clk`` beside the unit gates rather than above them, so the job side
of the sequencer is no deeper than a unit. The crossbar's request and read
stages have gates of their own behind it, two gates in a row. The gate is closed while the sequencer waits for a
symbol, which is most of a tracked subframe. Its enable
(``process_clock_enable``) is the OR of the terms below.

.. list-table:: Terms of the processing clock enable
   :header-rows: 1

   * - term
     - needed for
   * - the sequencer is neither in ``IDLE`` nor in ``WAIT_SYMBOL`` with its
       awaited symbol still to come
     - every step of the schedule, and the clearing of each one-cycle start
       at the edge after it
   * - ``subframe_start``
     - the schedule restarts and the candidate results clear
   * - ``busy`` of a unit that the job side starts (channel estimation,
       combining, inverse DFT, demapper, SCI decoder, the LLR port's overlap
       packet)
     - results that a unit can still raise in the abort cycle
   * - a request from a unit port, or a unit port's write select, read
       select or ``rvalid`` still set in the crossbar
     - accesses in flight, which outlast the units' ``busy`` after an abort
   * - the synchronized core reset
     - the synchronous reset of the flops behind the gate

Every term is a register or is decoded from registers. The gate stands beside
the clock root and its enable comes from registers clocked about 316 ps
later, so the enable has a cycle less that skew: on the worst path, from a
crossbar select register, it settles 139.5 ps before the gate's edge (slow
corner, after the clock tree). In the waiting
states the job side changes only at a subframe start, when the awaited symbol
is done or with a result of a busy unit, so with the gate closed no job-side
register would have changed. The simulation check in ``tests/unit/gating`` compares the gated
sequencer with an ungated copy in every bench run and fails on an enable
that wakes one cycle late.

The ingress, its request stage and write selects, the arbiter, the bank
channels with their channel and bank gates, the LLR port and the reset
synchronizers stay on ``core_clk``. So do the sequencer's subframe tracking
(subframe in process, symbol progress, ``abort``, the start of the symbol-0
gain), its shadow registers and commit, the status, the events and the
counters. The LLR port stays because it holds a beat until
``m_axis_llr_tready`` and closes an aborted packet, which the enable above
does not follow.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``slrx_ingress``
     - sink of the FFT stream, symbol and subcarrier count, packing into words,
       symbol 0 and 1 power per antenna, never gated
   * - symbol-0 gain
     - ``slrx_agc_scale``
     - ``sqrt(P1/P0)`` per antenna after symbol 1
   * - DMRS generator
     - ``slrx_dmrs_gen``
     - reference sequence of a PSCCH or PSSCH DMRS symbol, ``LANES`` samples a
       cycle
   * - channel estimation
     - ``slrx_chest``
     - PSCCH correlation for the cyclic-shift test, LS estimates of a passing
       candidate and of a PSSCH over their DMRS
   * - OS-CFAR
     - ``slrx_cfar``
     - delay profile of a candidate, order-statistic test, best cyclic shift
   * - combining
     - ``slrx_mrc``
     - two-antenna MRC of one symbol with interpolated estimates, ``LANES``
       REs a cycle, and the sum of channel gains
   * - inverse DFT
     - ``slrx_idft``
     - mixed radix 2, 3, 4 and 5, 24 to 576 points, ``2 LANES`` samples a cycle
       in every stage
   * - demapper
     - ``slrx_demap``
     - max-log LLRs, descrambling, deinterleaving, symbol-0 weight, LLR stream
   * - LLR port
     - ``slrx_llr_port``
     - register stage in front of the LLR stream, the one-beat packet of an
       overlapping PSSCH and the closing beat of an aborted packet
   * - SCI decoder
     - ``slrx_viterbi``
     - PSCCH LLRs into the rate-recovery sums, tail-biting Viterbi, CRC-16, SCI
       stream
   * - sequencer
     - ``slrx_seq``
     - subframe schedule, job starts, clock-gate enables, shadow registers,
       status and counters
   * - crossbar
     - ``slrx_xbar``
     - bank channels, arbitration, bank clock gates
   * - registers
     - ``slrx_regs``
     - AXI4-Lite slave on ``cfg_clk``

Each unit's section below gives its arithmetic. The owner of a unit keeps its
section and the matching function of the model in step.

.. include:: units/ingress.rst
.. include:: units/dmrs.rst
.. include:: units/chest.rst
.. include:: units/mrc.rst
.. include:: units/idft.rst
.. include:: units/demap.rst
.. include:: units/viterbi.rst
.. include:: units/xbar.rst
.. include:: units/regs.rst

Subframe schedule
-----------------

The sequencer follows the ingress symbol count. A symbol is complete when the
ingress has been granted its last word.

#. After symbol 1, the symbol-0 gains are computed.
#. After symbol 5, every enabled candidate gets its cyclic-shift test and its
   OS-CFAR test on DMRS symbols 2 and 5. A candidate that passes gets its
   estimates for symbols 2 and 5 written, and its symbols 0, 1, 3 and 4 are
   combined, transformed and added into its sums.
#. After symbol 8 and after symbol 11, each passing candidate gets the
   estimates of the new DMRS symbol, then its symbols 6 and 7, or 9 and 10.
#. After symbol 12, symbol 12 of each passing candidate is processed, then the
   SCI of each passing candidate is decoded in candidate order. A decode
   passes when its CRC holds and at least 48 of its 144 rate-recovery sums
   are non-zero (32 SCI bits and 16 CRC bits). With fewer non-zero sums the
   path metrics tie among two or more words, the all-zero word when every
   sum is zero, and the decode is undetermined. A decode that passes sends
   the SCI beat and counts in ``SCI_OK``. One that fails either test sends
   no beat, counts in ``SCI_FAILED`` and starts no PSSCH work. Every decode
   finishes before any PSSCH starts, so the
   SCI beats go out in candidate order and each one before its own LLR
   packet.
#. Then the PSSCHs of the SCIs that passed are processed one at a time, in
   order of decreasing PSCCH strength. The strength of a candidate is
   ``E(n*)``, the delay profile energy of its best cyclic shift in the
   cyclic-shift test. Of two equal strengths the lower candidate goes first.
#. A PSSCH whose subcarriers overlap those of a PSSCH already processed in
   this subframe is left out. It gets a one-beat packet on the LLR stream
   (zero data, ``tlast``, ``tuser[0]`` and ``tuser[1]`` set, its candidate and
   modulation in ``tuser``) and counts in ``PSSCH_OVERLAPS``.
#. Every other PSSCH is processed in full. The DMRS generator and channel
   estimation write the estimates of the four DMRS symbols. Combining runs on
   data symbol 0, then on each next data symbol while the IDFT transforms the
   one before. The demapper then streams the PSSCH's LLRs.

Before each PSSCH the sequencer scans the ten candidates twice, one a cycle.
The first scan picks the strongest SCI that passed and is still to be taken.
The second compares its subcarrier range with that of every PSSCH processed
so far in the subframe. Each scan keeps one comparison in a register stage,
so it takes 12 cycles. The one-beat packet is made by ``slrx_llr_port``, the
register stage between the demapper and the LLR port, which passes the
demapper's beats otherwise. With the port held off, this stage and the
demapper's output register hold two beats, so the stage also makes the
closing beat of an aborted packet. It lets the beat presented at the port
complete, drops what the demapper still sends after the abort, its own
closing beat included, and closes the packet if it is open at the port.

We chose this rule for two UEs whose PSSCHs collide, for example UE A on
subchannels 0 to 5 (PSSCH PRBs 2 to 28) and a stronger UE B on subchannels 4
to 9 (PRBs 22 to 48). In candidate order A would be processed first and B
would then be computed from A's estimates and combining results, giving a
normal-looking packet of wrong LLRs. The stronger PSSCH is the one more likely
to decode, so it goes first, and the weaker one is flagged instead of being
sent wrong. The SCIs of both are sent, so the MAC learns of the collision.

Estimates of data symbols are interpolated linearly between the DMRS symbols
on either side. Symbols 0 and 1 take the estimate of symbol 2, and symbol 12
the estimate of symbol 11.

The minimum symbol spacing is 1,200 core cycles from the first beat of one
symbol to the first beat of the next. At that spacing the PSCCH work of the
workload (see Subframe bound) still completes before the next DMRS symbol needs
the units, though with little to spare. The work after symbol 5, ten
cyclic-shift tests of 273 cycles and the estimates and four columns of the
passing candidate, takes 3,440 of the 3,600 cycles to symbol 8 at ``LANES`` = 2
and 3,540 at ``LANES`` = 1. A test that overlaps the ingress of symbols 6 and 7
can lose about 14 cycles to its bank writes, which the model does not count.
With a second passing candidate this work runs past symbol 8, which only delays
the next step, and from four passing candidates some of it is carried past
symbol 12. At the FFT's real rate (about 76,000 core cycles a symbol) the block
is idle for most of every subframe.

Subframe bound
--------------

The bound counts core cycles from the last beat of symbol 12 to the last
output beat of that subframe, with ``m_axis_llr_tready`` held high. It is
stated for each ``LANES`` value. At the planned ``LANES`` = 2 it is 17,000
cycles, and the specification's limits hold the bench's workload run to it.
At ``LANES`` = 1 it is about 28,000 cycles and at ``LANES`` = 3 about 13,000.
The workload is the adjacent-mode subframe with 10 subchannels of 5 PRBs and
all 10 candidates enabled. The UE in subchannel 0 passes with a 48-PRB 64QAM
PSSCH on PRBs 2 to 49, and candidates 1 to 9 inside that PSSCH fail CFAR.

The heaviest decode case, in which ten UEs pass, each with a 2-PRB PSCCH and
a 3-PRB 64QAM PSSCH, is not part of the bound. The table below gives it beside
the workload, and its own paragraph follows the workload's results.

The table is generated by the model's schedule with the command
``python3 -m slrx_model.schedule --rst`` in ``model/``, and a model test fails
when the table here differs from its output. The schedule follows the
sequencer's job order and counts two sequencer cycles for each job, one for
each candidate that a loop passes over, 24 for the two scans before each
PSSCH and one for the LLR port register. Each job takes the measured count of
its unit section, or the inverse DFT model's bound for a length that the
inverse DFT section does not list. A transform that runs beside combining
loses about one cycle for every eight bank accesses of combining (sixteen at
``LANES`` = 1), whose ports win the banks. Without ``--rst`` the schedule also prints the PSCCH work after
each DMRS symbol, and ``--spacing`` sets another symbol spacing.

.. list-table:: Cycles after symbol 12, generated by ``python3 -m slrx_model.schedule --rst``
   :header-rows: 1

   * - step
     - workload, LANES 1
     - LANES 2
     - LANES 3
     - heaviest, LANES 1
     - LANES 2
     - LANES 3
   * - symbol_done of symbol 12 and its wait
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - PSCCH work carried past symbol 12
     - 0
     - 0
     - 0
     - 9,883
     - 7,883
     - 7,763
   * - symbol 12 of each passing candidate
     - 189
     - 164
     - 161
     - 1,692
     - 1,442
     - 1,412
   * - SCI decodes
     - 285
     - 285
     - 285
     - 2,751
     - 2,751
     - 2,751
   * - PSSCH order and overlap scans
     - 24
     - 24
     - 24
     - 240
     - 240
     - 240
   * - PSSCH estimates of the DMRS symbols
     - 2,416
     - 2,416
     - 2,416
     - 2,720
     - 2,720
     - 2,720
   * - PSSCH combining beside the inverse DFT
     - 12,120
     - 6,887
     - 6,815
     - 12,520
     - 10,545
     - 10,495
   * - LLR streams to the last beat
     - 4,446
     - 4,446
     - 4,446
     - 3,679
     - 3,679
     - 3,679
   * - total at 1,200 cycles a symbol
     - 19,486
     - 14,228
     - 14,153
     - 33,491
     - 29,266
     - 29,066
   * - total at 76,000 cycles a symbol
     - 19,486
     - 14,228
     - 14,153
     - 23,608
     - 21,383
     - 21,303

We ran the bench's workload and synthesized the frozen RTL at each value,
on copies of ``b7bc4ac`` in which only ``LANES`` in ``rtl/slrx_pkg.sv`` was
changed. The bench figure is the ``FIGURE subframe_cycles`` line of
``+test=workload``, and the model figure is the total of the table above.

.. list-table:: Workload and size at each ``LANES``, frozen RTL ``b7bc4ac``
   :header-rows: 1

   * - LANES
     - bound
     - workload, bench
     - workload, model
     - bound met
     - synthesized cells
     - registers
   * - 1
     - about 28,000
     - 19,473
     - 19,486
     - yes, about 8,500 to spare
     - 129,363
     - 30,021
   * - 2
     - 17,000
     - 14,336
     - 14,228
     - yes, 2,664 to spare
     - 149,811
     - 32,842
   * - 3
     - about 13,000
     - 14,137
     - 14,153
     - no, about 1,140 over
     - 168,128
     - 34,857

* The figures at ``LANES`` = 1 and 3 come from the runs in the record of the
  syntheses at ``LANES`` = 1 and 3 (``runs/synth_lanes.rst``). The bench
  there is that of ``ad9271f``, whose RTL is the frozen one, and the bench of
  ``b7bc4ac`` gives the same two counts.
* At ``LANES`` = 2 the bench figure and the cell count are those of the
  first whole sign-off run (``runs/signoff_first.rst``). An unchanged copy of
  ``b7bc4ac`` gives the same bench figure and cell count, and 32,842
  registers.
* The model figures are printed by ``python3 -m slrx_model.schedule``. The
  model stays within 1% of the bench at every value. The two scans before the
  PSSCH and the LLR port register add 25 cycles to each.

The workload meets its bound at ``LANES`` = 1 and 2 and misses it at 3.

* At ``LANES`` = 3 the inverse DFT runs as at ``LANES`` = 2 (see Inverse
  DFT), so each combining step of the PSSCH still waits for a 576-point
  transform of 677 cycles. The DMRS estimates (2,416 cycles) and the LLR
  stream (4,446) do not depend on ``LANES``. A third lane therefore saves 199 cycles of the
  workload where the bound falls by about 4,000. It costs 18,317 cells,
  nearly all of them in combining, and its 168,128 cells are above the
  ceiling of 156,000 synthesized cells that the size check of the first whole
  sign-off run applied.
* At ``LANES`` = 1 the nine 576-point transforms take 1,252 cycles each
  instead of 677, and the workload still ends about 8,500 cycles inside its
  bound.

We keep ``LANES`` = 2, the planned value, although ``LANES`` = 1 meets its
own bound with 20,448 fewer cells.

* The idle ratio is a hard target of at most 15% of full load, and at
  ``LANES`` = 2 it is already 16.5% on the final netlist of the first whole
  sign-off run. At ``LANES`` = 1 the full-load power, which is the ratio's
  denominator, would fall while the idle power would not. ``LANES`` = 1 removes
  13,037 cells from combining and 7,819 from the inverse DFT, which are gated
  while the block is idle, and leaves the ingress, the sequencer and the
  crossbar, which carry most of the idle power, within 50 cells of their
  size at ``LANES`` = 2 (see Size). We have not measured the idle ratio at
  ``LANES`` = 1.
* The layout at ``LANES`` = 2 is closing on the outline fixed at the RTL
  freeze, and another value would start the layout again.

The heaviest decode case is not held to the bound. At ``LANES`` = 2 it takes
29,266 cycles after symbol 12 when symbols come 1,200 cycles apart and 21,383
at the FFT's real spacing of about 76,000 cycles, both over 17,000. The
turbo decoder's schedule leaves 30 us, which is 31,875 cycles at 1.0625 GHz,
so both figures fit in it, with 2,609 and 10,492 cycles to spare.

* At 1,200 cycles a symbol the PSCCH work of its ten candidates is carried
  past symbol 12. The work after symbol 5 alone takes 9,514 cycles at
  ``LANES`` = 2 against the 3,600 to symbol 8, so 7,883 cycles of it remain
  when symbol 12 ends. Its jobs are short and overhead-bound. A PSCCH column
  is 30 cycles of combining, 71 of transform and 36 of accumulation, mostly
  start, pass set-up and drain, and the ten cyclic-shift tests run one after
  another. More lanes therefore save little.
* At the real spacing no PSCCH work is carried. The ten SCI decodes take
  2,751 cycles and each 3-PRB PSSCH about 1,700, of which its ten steps take
  about 1,050. Each step waits for a 36-point transform of about 110 cycles,
  while combining takes 38.
* At ``LANES`` = 3 the case takes 29,066 and 21,303 cycles, which fit the
  30 us. At ``LANES`` = 1 it takes 23,608 cycles at the real spacing, which
  fits, and 33,491 at 1,200 cycles a symbol, which is 1,616 cycles over.

These figures of the heaviest case are the model's alone. The bench's
heaviest run checks every output against the model but prints no cycle
count. The case stays among the block's open items, with the causes above.

Abort, resets and limitations
-----------------------------

* A subframe start (``s_axis_fft_tuser``) that arrives while the previous
  subframe is still in process aborts it. Every unit returns to idle, an open
  LLR packet is closed by one more beat with ``tlast`` and the abort flag of
  ``tuser`` set and zero data, the ``ABORT`` status bit and its interrupt are
  set, and the new subframe is processed normally.
* The units stop at the second edge after the one at which the aborting
  beat is taken. Until then a beat of the old subframe can still be presented for
  the first time, at either of the next two edges on the LLR stream and at
  the next edge on the SCI stream. Such an SCI beat counts in ``SCI_OK``.
* A core reset alone (``core_rst_n``) clears every core-domain register,
  including the shadow registers, the counters and a subframe in process. The
  FFT, LLR and SCI ports accept and present nothing until the reset has been
  released and synchronized. The register file keeps its contents, and the
  next subframe start after a commit loads the shadows again.
* A configuration reset alone (``cfg_rst_n``) returns every register to its
  reset value and holds the AXI4-Lite channels idle. The core keeps its shadow
  registers and goes on with the subframe in process. A commit pending at
  the reset stays pending, so ``COMMIT`` and ``STATUS`` bit 0 read 1 after
  it, and the next subframe start loads the reset values, among them
  ``CANDIDATES`` = 0.
* Each reset must be held for at least 16 cycles of its own clock, so that
  every unit clock gate and the processing clock gate open and every register
  behind them sees the reset.
* Control registers (states, counters, valid bits, requests) take the
  synchronous reset. Data registers, which are always loaded before they are
  read, take none, so their first contents after power-up are unknown.
* A CFAR false alarm inside another UE's PSSCH writes PSCCH estimates over two
  PRBs of that PSSCH's DMRS before its SCI is decoded. The PSSCH's estimates
  on those PRBs are then made from them, which degrades its LLRs. The bench's
  false-alarm run shows the effect, bit-exact against the model.

Size
----

The size was planned at about 52,000 placed cells, an estimate made before
the RTL. The frozen RTL at ``LANES`` = 2 synthesizes to 149,811 cells (the
first whole sign-off run, ``runs/signoff_first.rst``), of which 32,842 are
registers and 9 are the memories. The final netlist of that run has 209,987
standard cells after routing. The table below was counted on the synthesis
of an unchanged copy of ``b7bc4ac`` (``runs/synth_lanes.rst``), which gives
the same cells and registers.

.. list-table:: Synthesized cells by top-level instance, ``LANES`` = 2, frozen RTL ``b7bc4ac``
   :header-rows: 1

   * - instance
     - unit
     - cells
     - registers
   * - ``u_idft``
     - inverse DFT
     - 45,566
     - 6,752
   * - ``u_mrc``
     - combining
     - 31,164
     - 6,370
   * - ``u_xbar``
     - crossbar with the eight buffer banks
     - 22,463
     - 8,069
   * - ``u_chest``
     - channel estimation with the DMRS generator and OS-CFAR
     - 15,386
     - 3,093
   * - ``u_viterbi``
     - SCI decoder with the survivor memory
     - 14,355
     - 2,746
   * - ``u_demap``
     - demapper
     - 11,280
     - 2,835
   * - ``u_ingress``
     - ingress
     - 3,905
     - 1,005
   * - ``u_seq``
     - sequencer
     - 3,873
     - 1,574
   * - ``u_agc_scale``
     - symbol-0 gain
     - 891
     - 175
   * - ``u_regs``
     - registers
     - 636
     - 157
   * - ``u_llr_port``
     - LLR port
     - 151
     - 62
   * - ``u_core_reset``, ``u_cfg_reset``
     - reset synchronizers
     - 11
     - 4
   * - ``u_agc_gate`` to ``u_viterbi_gate``
     - the six unit clock gates and their enables
     - 19
     - 0
   * - none
     - inverters and buffers at the output ports
     - 111
     - 0
   * - total
     -
     - 149,811
     - 32,842

We counted the table from the instance names of the synthesized netlist.
Registers, memories and the clock gates of the RTL keep the path of their
instance in their names, so each counts to the top-level instance that its
name begins with. Synthesis names every other cell without a path, the
inferred clock gates included. Such a cell
counts to the unit of the nearest named cell that its outputs reach, searched
breadth first through other unnamed cells, or to the output ports if a port
comes first. Where one depth reaches cells of several units, the unit with
the most of them takes it. All 116,916 unnamed cells are settled this way,
and 95 of them reach more than one unit at the same depth. Every cell of the
netlist is in exactly one row. The registers have only an inverted output,
so most cells at the output ports are inverters.

RTL freeze
----------

The RTL is frozen at commit ``b7bc4ac``. Its scan netlist has 26,697.7 um2 of
standard cells, every flop counted at the area of its scan twin, and
23,046.2 um2 of memories. At 46% starting utilization and an aspect of 1.4:1
the core is 389.12 x 278.64 um (1.396:1, 45.9%), on whole sites and on the
2.16 um step of rows and M4 tracks, and the die is 393.44 x 282.96 um, or
111,327.8 um2, with 2.16 um from core to die on every side. The outline is
fixed at these figures. A change that the sign-off results call for goes
into the RTL with the report that calls for it named, as below, and the flow
rebuilds the database from it; the outline stays.

RTL change after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle ratio of the final netlist of the first whole sign-off run was 16.5%
(5.137 of 31.159 mW at the typical corner, ``runs/signoff_first.rst``, Idle
power), above the specification's 15%. In its idle window a subframe is
tracked but no unit runs, yet the free-running ``core_clk`` tree still reached
every sink outside the unit gates, among them the sequencer's job side and the
unit side of the crossbar. We therefore changed the RTL after the freeze
(``1f3e972``).

* A processing clock gate (``u_process_gate``) at the top level, beside the
  six unit gates on ``core_clk``, clocks the sequencer's job side and the
  crossbar's unit side (see Units and their jobs for its enable).
* The sequencer's state machine, job registers and starts, candidate results,
  PSSCH order and overlap scans, loop counters and SCI allocation moved to
  the processing clock. The subframe tracking, shadow registers, commit,
  status, events and counters stayed on ``core_clk``.
* The request and read stage gates of crossbar ports 1 to 7, their write
  select bits, the read select stages and ``rvalid`` moved to the processing
  clock. The ingress port, the arbiter and the bank channels stayed.

The ports, the registers and every output beat are unchanged, and so is the
minimum reset length. We ran the following on ``1f3e972``.

.. list-table:: Checks of the changed RTL
   :header-rows: 1

   * - check
     - result
   * - bench through the sign-off (lock, design, bench)
     - passed, ``FIGURE subframe_cycles`` 14,336 as before
   * - unit benches, including the gating check of every bench run
     - passed
   * - four-state reset check
     - passed
   * - coverage of all bench runs
     - 94.6% of lines and 93.4% of branches (at least 90% each)
   * - mutants
     - 26 of 30 caught in the general draw (at least 26) and 18 of 20 in the
       control draw (at least 14)
   * - synthesis
     - 151,285 cells (149,811 frozen), 32,842 registers (unchanged), area
       47,106.8 um2 (47,006.9 frozen), the gate kept as instantiated
   * - equivalence of that synthesized netlist and the RTL
     - equivalent

One survivor of the general draw is new. It holds the crossbar's pending
flag high for a bank's unit write selects (``slrx_xbar.sv`` line 265), which
keeps the processing clock running and changes no output, so no bench at the
ports can catch it. The gating check of ``tests/unit/gating`` catches it: it
allows the processing clock at most four edges in the workload's idle window,
the design gives one, and the mutant 12,000. The other three are those of the third mutant run
(``runs/mutants_third.rst``).

The 1,474 more cells are spread over many cell types of the whole netlist
(full adders, AND-OR gates, inverters) rather than at the new gate and its
enable, and we have not attributed them further. On the layout of the
changed RTL, with the top-level gates beside the clock root, the idle ratio
is 13.5% (4.244 of 31.395 mW, typical corner, ``runs/closure_layouts.rst``,
trial T3).

RTL repairs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the RTL once more (``8aea462``), in the sequencer, the
SCI decoder and the ingress, and the model with it:

* The fields of SCI format 1 after the frequency field are aligned with a
  right shift by the difference between 6 bits and that field's width.
* A decode passes when its CRC holds and at least 48 of its 144
  rate-recovery sums are non-zero (the SCI decoder note).
* ``CFAR_PASSES``, ``SCI_OK``, ``SCI_FAILED`` and the SCI-found event take
  each unit's result as the unit gives it, once, in any sequencer state.
* The symbol-0 and symbol-1 powers add a group's energy when the group is
  written.

The ports, the registers, the outline and every output of a subframe that
none of these cases touches are unchanged. We ran the following on the
repaired RTL, within the sixth whole sign-off run (``runs/signoff_sixth.rst``)
unless another run is named.

.. list-table:: Checks of the repaired RTL
   :header-rows: 1

   * - check
     - result
   * - bench (16 items) and gate-level simulation (24 items)
     - passed, ``FIGURE subframe_cycles`` 14,336 as before
   * - unit benches, including the gating check of every bench run, and the
       four-state reset check
     - passed (CI on ``66ee3d8``)
   * - coverage of all bench runs
     - 94.8% of lines and 93.8% of branches (at least 90% each)
   * - mutants
     - 26 of 30 caught in the general draw (at least 26) and 18 of 20 in the
       control draw (at least 14), the same six survivors as before
   * - synthesis
     - 149,335 cells in the synthesis report (149,326 in the sign-off size
       check), 32,857 registers, area 46,954.2 um2
   * - equivalence of the final netlist and the RTL
     - passed, with 1,914 of 100,976 compare points on 20,000 random cycles
       rather than the proof
