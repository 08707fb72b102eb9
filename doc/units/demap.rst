Demapper
--------

``slrx_demap`` turns the inverse DFT outputs of one PSSCH into 6-bit LLRs. It
reads the nine data symbols, computes max-log LLRs with thresholds taken from
each symbol's channel-gain sum, weights symbol 0, descrambles, and sends the
LLRs in deinterleaved order on the LLR stream. The model functions are
``llrs`` and ``beats`` in ``model/slrx_model/demap.py``.

.. list-table:: Ports of ``slrx_demap`` besides the common ones
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``first_subcarrier``, ``length``
     - in
     - 10, 10
     - PSSCH allocation ``f`` and ``M = 12 N``, with ``N`` one of the PRB
       counts of the inverse DFT
   * - ``modulation``
     - in
     - 2
     - 0 QPSK, 1 16QAM, 2 64QAM, so ``Qm`` is 2, 4 or 6
   * - ``n_id``, ``subframe_number``
     - in
     - 16, 4
     - scrambling initialization
   * - ``candidate``
     - in
     - 4
     - copied into ``tuser``
   * - ``llr_shift``, ``symbol0_weight``
     - in
     - 4, 4
     - register values, the weight unsigned Q1.3
   * - ``gain_sum``
     - in
     - 9 x 32
     - combining's ``gain_sum`` of data symbols 0, 1, 3, 4, 6, 7, 9, 10, 12
   * - ``m_axis_*``
     - out, in
     - 48, 1, 1, 1, 8
     - LLR stream, every output from a register
   * - ``mem_*``
     - both
     - port bundle
     - crossbar port 6, reads only, ``mem_we`` and ``mem_wdata`` tied to 0

Output order
~~~~~~~~~~~~

Rate matching counts ten columns, the data symbols 0, 1, 3, 4, 6, 7, 9, 10 and
12 and the gap symbol 13, as column 0 to 9. The channel interleaver of TS 36.212
clause 5.2.2.8 writes the coded bits row by row into ``M`` rows of ten columns,
``Qm`` bits an entry, and sends them column by column. Its reverse is the
output order.

* For row ``k`` from 0 to ``M - 1``, for column ``c`` from 0 to 9, the ``Qm``
  LLRs of bit ``b0`` to ``b(Qm-1)`` of that entry.
* The entry of column ``c < 9`` and row ``k`` is the inverse DFT output ``k``
  of its data symbol, in the antenna-0 word of subcarrier ``f + k``.
* Column 9 carries LLRs of zero.
* Beat ``i`` carries LLRs ``8i`` to ``8i + 7``, LLR ``j`` in bits ``6j + 5`` to
  ``6j``. A PSSCH is ``15 N Qm`` beats, 4,320 for 48 PRBs of 64QAM.

LLRs
~~~~

The amplitude of a column is ``A = gain_sum 2^-S(M) / sqrt(M)``, with ``S(M)``
the total scaling of the inverse DFT. An IDFT output of a unit-energy
constellation point ``d`` is close to ``A d``. The thresholds are

* 16QAM, ``T1 = 2 A / sqrt(10)``,
* 64QAM, ``T1 = 4 A / sqrt(42)`` and ``T2 = 2 A / sqrt(42)``.

For the component ``x`` (I for even bits, Q for odd bits) the LLRs of the
Gray mappings of TS 36.211 clause 7.1 are

* ``b0``, ``b1``: ``x``,
* ``b2``, ``b3``: ``T1 - |x|``,
* ``b4``, ``b5``: ``T2 - |T1 - |x||``.

A positive LLR means bit 0. The LLR is multiplied by the weight ``w``, which is
``symbol0_weight`` in column 0 and 8 elsewhere, and narrowed to
``sat31((w L + 2^(s - 1)) >> s)`` with ``s = llr_shift + 3``. The range is -31
to 31, so that the negation below never overflows. Where the scrambling bit is
1 the narrowed LLR is negated.

Thresholds
~~~~~~~~~~

``2^-S(M) / sqrt(M)`` times the factor ``2 / sqrt(10)`` (16QAM) or
``2 / sqrt(42)`` (64QAM) is written as ``mantissa 2^-e``, with the mantissa
from 2^15 to 2^16 - 1 rounded half up. ``python3 -m slrx_model.demap`` writes
the table of both for every supported length into ``rtl/slrx_demap_scale.sv``,
from the same function that the model uses. With ``P = gain_sum mantissa``,
``T(e) = sat16u((P + 2^(e - 1)) >> e)``.

* 16QAM, ``T1 = T(e)``.
* 64QAM, ``T1 = T(e - 1)`` and ``T2 = T(e)``.

``S(M)`` is taken as ``ceil(log2(M) / 2)`` until the inverse DFT section
defines it. The table must then be generated again, and the unit bench checks
that the committed table equals the generator's.

The unit forms the nine products serially, two mantissa bits a cycle, and
narrows each in a ninth cycle, so the thresholds are ready about 83 cycles
after the start.

Scrambling
~~~~~~~~~~

The bit of row ``k``, column ``c`` and bit ``b`` has the transmission index
``i = (c M + k) Qm + b`` and is scrambled with ``c(i)`` of TS 36.211 clause
7.2, with ``c_init = n_id 2^14 + subframe_number 2^9 + 510`` (clause 9.3.1).
The output runs row by row, so nine columns need their own place in the
sequence at once.

* A master pair of Gold registers starts at ``c_init`` and jumps 1,600 steps,
  then ``M Qm`` steps for each column. A jump is 512, 64 or 8 steps a cycle,
  the largest that fits, through constant matrices.
* Column register ``c`` takes a copy of the master after the jumps to
  ``1600 + c M Qm``. For 48 PRBs of 64QAM the nine copies are ready about
  110 cycles after the start, which sets the first beat at about 118 cycles.
* A column register gives the next six bits of its column and steps on by
  ``Qm`` when its entry of the current row has been sent.

Data flow
~~~~~~~~~

Allocations start and end on multiples of four subcarriers, so the unit works
in quads of four rows. For each quad it reads the nine words that hold it, one
for each data symbol, and keeps the half of each word that belongs to the
quad. A queue of 40 entries then holds the quad in output order, row by row
with the gap entry last. The four entries at its head give one beat (QPSK),
two beats (16QAM) or three beats (64QAM), and the queue moves on by four. The
next quad's reads run while the queue is in use.

The LLR path has five register stages: the four entries with their thresholds
and scrambling bits, the inner distances, the outer distances with the lane
selection and weights, the weighted LLRs, and the narrowed and descrambled
beat. Beats go through an eight-entry FIFO into the stream registers. A beat is
issued only when the FIFO has room for every beat in flight, so the LLR path
never stops.

.. list-table:: Cycles with no refusals and ``tready`` high, 48 PRBs
   :header-rows: 1

   * - modulation
     - beats
     - cycles
   * - QPSK
     - 1,440
     - 2,382
   * - 16QAM
     - 2,880
     - 2,970
   * - 64QAM
     - 4,320
     - 4,438

16QAM and 64QAM run at one beat a cycle after the first. A QPSK quad is ten
beats, fewer cycles than its nine reads and their latency take, so QPSK runs
at about ten beats in sixteen cycles. It still ends before a 64QAM PSSCH of the
same size.

Stream framing and abort
~~~~~~~~~~~~~~~~~~~~~~~~

``tuser`` bit 0 marks the first beat of the PSSCH, bit 1 the abort beat, bits 5
to 2 hold ``candidate`` and bits 7 to 6 ``modulation``. ``tlast`` marks the
last beat. ``busy`` falls when the last beat has been taken.

On ``abort`` the unit drops its reads, queue, LLR path and FIFO at once. A beat
that is already presented stays until it is taken, as the stream protocol
requires. If the packet is open, that is its first beat has been presented
and its last has not, the unit then sends one beat of zero data with ``tlast``
and ``tuser`` bit 1 set, and ``busy`` falls when it is taken. Otherwise
``busy`` falls at once, or as soon as the presented last beat is taken.

Size
~~~~

Synthesis of the unit alone, on the LVT cells at the slow corner with a
941 ps clock, gives 16,003 cells, of them 5,058 registers, in 2,742 um2. The
layout estimate of synthesis meets the clock. The slowest stages are the
weight product of stage D and the narrowing of stage E.
