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

The unit forms the nine products serially, two mantissa bits a cycle from the
lowest, and narrows each in a ninth cycle, so the thresholds are ready about
83 cycles after the start. The bits shifted out on the way are final, so only
the product over 2^16 is kept, and the narrowing shifts it by ``e - 18``. The
unit runner checks that no exponent of the table is below 18. Both thresholds
of a column come from ``w = min(P >> (e - 2), 2^18 - 1)`` as
``sat16u((w + 1) >> 1)`` and ``sat16u((w + 2) >> 2)``, so each column keeps
18 bits.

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
* After the jumps to ``1600 + c M Qm`` the master pushes a copy into a ring of
  nine register pairs, one for each column. For 48 PRBs of 64QAM the ring is
  full about 110 cycles after the start.
* The unit reads the words of every unit of rows in column order, so the head
  of the ring always belongs to the column of the next arriving word. The
  arrival takes the next twelve bits of the head, and the head steps on by
  the bits that the word covers, eight or twelve, and goes to the tail.
* The odd entries of this ring and of the threshold ring are kept inverted.
  Each move along a ring then runs from the inverting output of one flop
  straight into the next, which takes about 450 cells of inverters out of the
  block.

Data flow
~~~~~~~~~

Allocations start and end on multiples of four subcarriers. The unit works in
units of rows: two rows for 16QAM and 64QAM and four for QPSK. For each unit it
reads the nine words that hold it, one for each data symbol, in column order,
and turns each word into LLRs as it arrives, so that it keeps LLRs and never
samples. An arriving word gives two rows of one column (four for QPSK), whose
thresholds, weight and scrambling bits are the same. The LLR path has three
register stages.

#. The distances ``T1 - |x|`` and ``T2 - |T1 - |x||`` of both rows, at full
   width in twelve lanes, one for each component and kind of LLR of the two
   rows (for QPSK the sample of all four rows), and the column's weight.
#. The weighted values shifted right by ``t - 1`` bits, ``t = llr_shift + 3``,
   in seven bits with a flag for each side of the saturation. Rounding half
   up by ``t`` bits is then ``(v + 1) >> 1`` on these seven bits.
#. The rounded, saturated and descrambled LLRs, which go straight into the
   store.

The store keeps two units for every column, 36 bits a row (twelve bits for
QPSK, whose rows 0 and 2 share one entry and rows 1 and 3 the other). A group
of four resource elements in output order, row by row of ten columns with the
gap column last, is packed from the store into one beat (QPSK), two beats
(16QAM) or three beats (64QAM). A column's entries are free again once the
last row of its unit has gone out, and the next unit but one may then read
that column. The gap column is never read and gives zeros.

A beat goes into the stream register, or into a skid register while the
stream register waits for ``tready``. No new beat is formed while the skid
register is full, so ``tready`` reaches no logic but the output registers.
Read data counts only when its grant is in a five-cycle return pipe, so reads
granted before an abort cannot enter the next job. Only control state has a
reset. The store, the rings and the data stages of the LLR path are used only
under a filled or valid flag, or after every job has filled them, so they have
none.

.. list-table:: Cycles with no refusals and ``tready`` high, 48 PRBs
   :header-rows: 1

   * - modulation
     - beats
     - cycles
   * - QPSK
     - 1,440
     - 1,752
   * - 16QAM
     - 2,880
     - 2,978
   * - 64QAM
     - 4,320
     - 4,445

The first beat leaves about 125 cycles after the start, once the scrambling
ring is full and the first columns have arrived. With ``tready`` held high,
every 64QAM packet has one idle cycle before its fourth beat and every 16QAM
packet two idle cycles before its third beat, at 3 to 48 PRBs. After that
the packet runs at one beat a cycle. The unit is the same at every
``LANES``, and so are the gaps. The table's counts include them, and the
subframe bound is met with them. A 16QAM unit is ten beats for nine reads, so its reads only
just keep up, and each word is read four times over a job (twice for QPSK).
QPSK runs at ten beats in about 11.3 cycles.

Stream framing and abort
~~~~~~~~~~~~~~~~~~~~~~~~

``tuser`` bit 0 marks the first beat of the PSSCH, bit 1 the abort beat, bits 5
to 2 hold ``candidate`` and bits 7 to 6 ``modulation``. ``tlast`` marks the
last beat. ``busy`` falls when the last beat has been taken.

On ``abort`` the unit drops its reads, store, LLR path and skid register at
once. A beat that is already presented stays until it is taken, as the stream
protocol requires. If the packet is open, that is its first beat has been presented
and its last has not, the unit then sends one beat of zero data with ``tlast``
and ``tuser`` bit 1 set, and ``busy`` falls when it is taken. Otherwise
``busy`` falls at once, or as soon as the presented last beat is taken.

Size
~~~~

We synthesize the unit alone as the block is synthesized: LVT and SLVT cells
at the slow corner, a 941 ps clock, inferred clock gates and every register
kept. It has 11,564 cells, of them 2,835 registers, in 1,809 um2, with 46% of
the area in registers. The layout estimate of synthesis meets the clock, and
the slowest path is the weight product and shift of the LLR path's second
stage. The twelve LLR lanes take about 4,500 cells, the scrambling ring and
its master about 1,850 and the store 1,296 registers. The third stage of the
LLR path costs 131 registers and saves about 1,000 cells, which the second
stage took to meet the clock without it.
