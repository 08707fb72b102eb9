SCI decoder
-----------

``slrx_viterbi`` turns the PSCCH of a candidate into its SCI. It has two jobs.
ACCUMULATE takes the 24 IDFT outputs of one data symbol of one candidate,
makes QPSK LLRs, descrambles them and adds them into the candidate's 144
rate-recovery sums in the buffer. DECODE reads the sums of one candidate, runs
a 64-state tail-biting Viterbi decoder with wrap-around passes, checks the
CRC-16 and the soft input, and sends the SCI on the SCI stream when both
pass. The survivor
decisions go to the 256x64 memory inside the unit, behind
``slrx_sram_256x64``.

.. list-table:: Ports of ``slrx_viterbi`` besides the common ones
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``job``
     - in
     - 2
     - 0 ACCUMULATE, 1 DECODE. Values 2 and 3 are reserved and end at once
       without an access.
   * - ``candidate``
     - in
     - 4
     - candidate 0 to 9
   * - ``column``
     - in
     - 4
     - ACCUMULATE, rate-matching column 0 to 8 of data symbols 0, 1, 3, 4, 6,
       7, 9, 10 and 12. Columns 9 to 15 add nothing.
   * - ``first``
     - in
     - 1
     - ACCUMULATE, the candidate's sums are cleared before the column is added
   * - ``pscch_llr_shift``
     - in
     - 4
     - LLR scaling, a register value
   * - ``result_valid``
     - out
     - 1
     - pulse at the end of a DECODE
   * - ``result_crc_ok``, ``result_sci``, ``result_n_id``
     - out
     - 1, 32, 16
     - decode passed (CRC and soft input), SCI with its first bit in bit 31,
       and the 16 decoded CRC bits with the first in bit 15, held until the
       next DECODE ends
   * - ``m_axis_tdata``, ``_tvalid``, ``_tready``, ``_tlast``
     - out, out, in, out
     - 64, 1, 1, 1
     - SCI stream, one beat for every DECODE that passes
   * - ``mem_*``
     - both
     - port bundle
     - crossbar port 7, reads and writes

Every output except the constant ``m_axis_tlast`` comes from a register.

Rate-recovery sums
~~~~~~~~~~~~~~~~~~

A candidate's PSCCH carries 48 coded bits (32 SCI bits and 16 CRC bits)
through a rate-1/3 code, so its circular buffer (TS 36.212 clause 5.1.4.2)
holds 144 valid bits. Sum ``p`` (0 to 143) collects every received bit that
sits at position ``p`` of that buffer, that is the three sub-block interleaved
streams of 48 bits one after another with the dummy bits removed. Each sum is
an 8-bit two's complement value.

The ten candidates take the 45 words 1952 to 1996. Candidates ``2j`` and
``2j + 1`` share the nine words from ``W = 1952 + 9j``, and sum ``p`` sits in
byte lane ``p mod 32`` (bits ``8 lane + 7`` to ``8 lane``) of a word as
follows.

.. list-table:: Words of the sums of candidates ``2j`` and ``2j + 1``
   :header-rows: 1

   * - sums
     - even candidate
     - odd candidate
   * - 0 to 127
     - word ``W + p div 32``
     - word ``W + 8 - p div 32``
   * - 128 to 143
     - word ``W + 4``, lanes 0 to 15
     - word ``W + 4``, lanes 16 to 31

Each candidate is therefore five whole-word accesses, and the middle word is
the only one that it shares. ACCUMULATE reads it and writes the other
candidate's half back unchanged.

ACCUMULATE
~~~~~~~~~~

The job reads the five sum words and then the three sample words 2000 to
2002, where sample ``k`` (0 to 23) sits in slot ``k mod 8`` of word
``2000 + k div 8``. For bit ``b`` of sample ``k`` (``b = 0`` takes I, ``b = 1``
takes Q) with value ``x`` and ``s = pscch_llr_shift``:

* The LLR is ``L = sat8((x + 2^(s-1)) >> s)``, with the rounding rule of the
  fixed-point section. A positive LLR means bit 0.
* The PSCCH scrambling sequence is the Gold sequence of TS 36.211 clause 7.2
  with ``c_init = 510``. Bit ``i = (24 column + k) 2 + b`` of it gives the
  transmission order of the PUSCH-style channel interleaver (TS 36.212 clause
  5.2.2.8, ten columns, two bits a symbol). Where it is 1, ``L`` is negated.
* The bit is rate-matching output ``e = (10 k + column) 2 + b``, which is
  buffer position ``p = e mod 144``, and ``sum[p] = sat8(sum[p] + L)``.

With ``first`` set, all 144 sums of the candidate are taken as zero before the
column is added, so sums that the column does not reach are cleared too. The
48 positions of one column are all different, so the result does not depend
on the order of the adds within a column. The negation of -128 gives 128,
which the saturating add then brings to at most 127.

The unit adds two samples a cycle. The 144 sums sit in a register as 72
pairs (the sums of I and Q of one sample), which rotates by 20 pairs with
every add. After ``n`` rotations, pair ``(20 n + 10 l + column) mod 72``
stands at place ``10 l + column``, so the two adders stay at fixed places and
only pick one of nine by the column. Six more rotations after the twelfth add
make eighteen, which bring the register back to its start.

The samples are not stored. Each sample word is used for four cycles while
it stands on the port, since the crossbar holds a read word until the next
read of the port returns. The first pair is taken in the cycle that the word
returns, and the next sample word is requested so that its grant comes four
cycles after the one before at the earliest.

The five words are written back in their read order. The write data is the
lowest word of the sum register itself. Each write grant shifts the words
down by one, and the first shift brings the middle word in at the top, so
that it is the lowest word for the fifth write.

DECODE
~~~~~~

Trellis step ``t`` (0 to 47) takes the soft bits
``r_i = sum[48 i + pi(t)]`` of streams ``i = 0, 1, 2``, where ``pi(t)`` is the
position of coded bit ``t`` among the 48 valid outputs of the sub-block
interleaver. With ``u = t + 16``, ``c = u mod 32`` and the place
``j = bitreverse5(c xor 1)`` at which the inter-column permutation reads
column ``c``,

``pi(t) = j + floor(j / 2) + (1 if u >= 32 and c >= 16, else 0)``.

The encoder state after input ``a_k`` holds ``a_k`` in bit 5 down to
``a_(k-5)`` in bit 0, so the step from state ``s`` with input ``a`` ends in
``(a << 5) | (s >> 1)``. The output bit of generator ``g`` (133, 171 and 165
octal for streams 0, 1 and 2) is the parity of ``((a << 6) | s) and g``.

* The branch metric of a label ``x`` (output bit of stream ``i`` in bit ``i``)
  is the agreement ``BM(x) = sum over i of max(0, r_i)`` where ``x_i = 0``
  and ``max(0, -r_i)`` where ``x_i = 1``, from 0 to 384.
* State ``s`` has the predecessors ``2 (s mod 32)`` (even) and
  ``2 (s mod 32) + 1`` (odd). Every generator has both end taps, so the
  branch from the odd one carries the complement of the label ``x`` of the
  branch from the even one.
* Path metrics are 13-bit and wrap. The candidates are
  ``E = PM(even) + BM(x)`` and ``O = PM(odd) + BM(not x)``. The decision is 1
  and the new metric ``O`` when ``(E - O) mod 2^13`` is 2^12 or more, else
  the decision is 0 and the new metric ``E``. A tie keeps the even
  predecessor.
* 13 bits are enough. Every state can be reached from the best state of six
  steps before through branches of metric 0 or more, so the metrics of one
  step lie within ``6 x 384 = 2,304`` of each other. Two candidates then
  differ by at most ``2,304 + 384 = 2,688``, below ``2^12``, and the sign of
  the wrapped difference orders them correctly.

All path metrics start at zero. Three passes of 48 steps follow, each pass
taking the path metrics that the one before left, and then six search steps
with every branch metric zero. The search steps carry the largest final
metric of the third pass to every state, so a traceback from state 0 through
them ends in the best final state (among equal metrics, the one that the tie
rule selects). One step takes one cycle, with all 64 states updated through
the trellis shuffle.

The decisions of steps 48 to 149 go to survivor rows 0 to 101, the decision
of state ``s`` in bit ``s``. The first pass is never read and is not stored.
The traceback starts in state 0 after step 149 and for ``t`` from 149 down to
48 takes bit 5 of the state as the input bit of step ``t`` and moves to
state ``((s mod 32) << 1) | row(t - 48)[s]``. The decoded block is the input
of steps 48 to 95, the second pass: ``a_0`` to ``a_31`` from steps 48 to 79
and the CRC bits ``p_0`` to ``p_15`` from steps 80 to 95. Each of these bits
has been traced over at least 54 steps.

The CRC of TS 36.212 clause 5.1.1 (``gCRC16(D) = D^16 + D^12 + D^5 + 1``,
register starting at zero, no mask) is computed over ``a_0`` to ``a_31`` and
compared with ``p_0`` to ``p_15``. ``result_sci`` holds ``a_0`` in bit 31,
``result_n_id`` holds ``p_0`` in bit 15, which is the ``N_ID`` of the PSSCH.

A decode needs at least 48 non-zero sums among the 144, as many as the block
has bits, and the first pass counts them. With fewer, two or more blocks tie
on every path metric and the compares choose one. When every sum is zero,
as for a PSCCH below the level that the LLR shift keeps or for noise, every
compare keeps the even predecessor and the all-zero block comes out, whose
CRC is zero and passes. A decode with fewer than 48 non-zero sums therefore
fails whatever its CRC gives, while a transmitted all-zero SCI with enough
soft input passes. When the CRC passes and at least 48 sums are non-zero, one
beat goes out.

.. list-table:: SCI beat
   :header-rows: 1

   * - bits
     - content
   * - 31 to 0
     - SCI, ``a_0`` in bit 31
   * - 47 to 32
     - ``N_ID``
   * - 51 to 48
     - candidate
   * - 63 to 52
     - zero

``tlast`` is 1 with every beat, and ``busy`` stays high until the beat is
taken.

SCI format 1
~~~~~~~~~~~~

The fields of SCI format 1 (TS 36.212 clause 5.4.3.1.2) follow one another
from bit 31 of ``result_sci``. The width of the frequency resource field is
``ceil(log2(N (N + 1) / 2))`` for ``N`` subchannels, 6 bits for 8 to 10
subchannels. With fewer subchannels the field is narrower and the later
fields move up by the difference. The table gives the places for 10
subchannels.

.. list-table:: SCI format 1 in ``result_sci`` for 10 subchannels
   :header-rows: 1

   * - field
     - bits
     - place
   * - priority
     - 3
     - 31 to 29
   * - resource reservation
     - 4
     - 28 to 25
   * - frequency resource location of initial transmission and
       retransmission (RIV)
     - 6
     - 24 to 19
   * - time gap between initial transmission and retransmission
     - 4
     - 18 to 15
   * - modulation and coding scheme ``I_MCS``
     - 5
     - 14 to 10
   * - retransmission index
     - 1
     - 9
   * - transmission format
     - 1
     - 8
   * - reserved, zero
     - 8
     - 7 to 0

The PSSCH of an SCI found on candidate ``c`` is derived as follows.

* The RIV gives the length ``L`` in subchannels (TS 36.213 clause 14.1.1.4C).
  With ``q = RIV div N`` and ``r = RIV mod N``, ``L = q + 1`` when
  ``q + r < N``, else ``L = N - q + 1``.
* The PSSCH starts at PRB ``first_prb + c size + 2`` and has the largest PRB
  count of the form ``2^a 3^b 5^c`` that is at most ``size L - 2`` and at
  most 48.
* ``I_MCS`` 0 to 10 gives QPSK, 11 to 20 16QAM and 21 to 28 64QAM (PUSCH
  table of TS 36.213 clause 8.6.1).
* There is no PSSCH when ``c + L > N``, when no PRB is left, or when
  ``I_MCS`` is 29 to 31, which the table reserves.

The model gives these as ``sci_fields(sci, subchannels)`` and
``pssch_allocation(sci, candidate, subchannel_size, subchannels,
pool_first_prb)`` in ``model/slrx_model/viterbi.py``. The second returns
``(first_prb, prb_count, modulation)`` or ``None``.

Cycles and abort
~~~~~~~~~~~~~~~~

With every request granted at once, ACCUMULATE takes 36 cycles from
``start`` to the fall of ``busy``: six reads in a row, two more sample words
four cycles apart, twelve adds as the sample words arrive, six closing
rotations and five writes. DECODE takes about 271 cycles: five
reads, 150 trellis steps, the pipeline to the survivor memory, 102 traceback
reads and the CRC check, plus the wait for ``tready``. Refused requests add
their delay.

``abort`` drops every request at once and ends the job. Two things outlast
it, so that no port breaks its protocol. Read data still in flight is taken
and dropped, and a beat already on the SCI stream stays until it is taken.
``busy`` falls after both. An ACCUMULATE aborted during its writes leaves the
candidate's words partly updated, which does no harm because the next
subframe starts every candidate with ``first`` set.

Size and timing
~~~~~~~~~~~~~~~

We synthesize the decoder alone at the slow corner with the LVT and SLVT
cells, the dont-use list and the inferred clock gates of the whole-block
synthesis.

.. list-table:: SCI decoder alone at the slow corner
   :header-rows: 1

   * - cells
     - registers
     - standard-cell area (um2)
     - worst slack, ideal clock (ps)
   * - 14,258
     - 2,761
     - 2,176
     - 19

The survivor memory adds 688 um2. Synthesis meets the 941 ps clock by its
layout estimate. The add-compare-select array takes about half of the cells,
and its 832 path-metric bits and the 1,152 sum bits are most of the
registers. Only control state has a reset. The path metrics are zeroed by the
start of a DECODE through the select of each state, which picks neither
candidate, so they need no reset either. The path metrics are kept inverted,
so that the inverting flop outputs feed the adders and each select ends in an
inverting gate. ``result_sci``, ``result_n_id`` and the SCI beat are kept
inverted as well, so that their flop outputs drive the sequencer's registers
and the stream port without inverters.

The sums must stay in registers during a DECODE. Every trellis step reads
one sum of each stream in the order of the sub-block interleaver, which
touches all 48 positions of a stream in every pass, and the survivor memory
is written in every step of the last two passes, so it has no cycle to spare
for them.

Verification
~~~~~~~~~~~~

``tests/unit/viterbi/run.sh`` runs the model tests, then the unit bench with
the simulator on three seeds and once built by Verilator, the bench of the
Gold sequence generator, and the unit bench on a changed expectation, which
must fail.

* The model tests decode the transmitter's PSCCH for random SCIs without
  noise and with a noise of half the signal amplitude, check the sum packing,
  clearing and saturation, the stream positions against the rate matcher,
  the CRC check value 0x31C3 of the digits 1 to 9, the 13-bit metrics against
  unbounded ones on extreme inputs, the search steps, and the SCI fields and
  PSSCH allocation for every valid RIV at 10, 7 and 3 subchannels.
* The unit bench runs 90 ACCUMULATE and 10 DECODE jobs of ten candidates
  (clean, noisy, saturating and noise alone), a reserved job and a job on the
  gap column from the model's command file,
  with a buffer model, a crossbar that refuses 40% of requests and holds each
  read word until the next one returns, a random
  ``tready`` and six aborts. It compares all 45 sum words after every job,
  every survivor row, every result and every SCI beat, and checks that
  requests are held until granted.
