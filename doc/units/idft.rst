Inverse DFT
-----------

``slrx_idft`` turns ``M`` frequency samples into ``M`` time samples,

.. math::

   z[n] = 2^{-S(M)} \sum_{k=0}^{M-1} Z[k] \, e^{+j 2 \pi k n / M},

for ``M = 24`` (PSCCH) and ``M = 12 N`` with ``N`` in 1, 2, 3, 4, 5, 6, 8, 9,
10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40, 45 and 48. Input and
output samples are 16-bit I/Q in the buffer. The total scaling is
``S(M) = ceil(log4 M)``, so the output stays between 1/sqrt(2) and 1 times the
unitary transform. The model functions are ``idft(samples)`` and
``total_shift(length)`` in ``model/slrx_model/idft.py``. The unit has no
memory of its own beyond registers and works through its two crossbar ports.

.. list-table:: Job parameters
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``length``
     - 10
     - ``M``; an unsupported value leaves ``busy`` low
   * - ``source``
     - 14
     - sample address of ``Z[0]``, any alignment
   * - ``destination``
     - 14
     - sample address of ``z[0]``, any alignment, equal to ``source`` or
       disjoint from it
   * - ``work_base``
     - 11
     - first word of the working area, 72 words for PSSCH (1952) and 21 for
       PSCCH (2003)

Stages
~~~~~~

We factor ``M`` into stages of radix 2, 3, 4, 5 and 6 (decimation in time).
Radix 6 comes first wherever a 2 and a 3 pair up, then 5, 3 and 4, and the last
stage is always radix 4. With radix 6 no length needs more than five stages
and 576 points need four.

.. list-table:: Stage plans
   :header-rows: 1

   * - lengths
     - radices
   * - 12, 36, 108, 324
     - 3 ... 3 4
   * - 24, 72, 96, 120, 144
     - 6 4, 6 3 4, 6 4 4, 6 5 4, 6 6 4
   * - 48, 192, 240, 288
     - 6 2 4, 6 4 2 4, 6 5 2 4, 6 6 2 4
   * - 60, 180, 300, 540
     - 5 3 4, 5 3 3 4, 5 5 3 4, 5 3 3 3 4
   * - 216, 360, 384, 432, 480, 576
     - 6 3 3 4, 6 5 3 4, 6 4 4 4, 6 6 3 4, 6 5 4 4, 6 6 4 4

Stage ``t`` has radix ``R``, span ``S = M / (N_s R)`` where ``N_s`` is the
product of the earlier radices, and ``M / R`` positions ``p = K S + l`` with
``K < N_s`` and ``l < S``. It reads input ``q`` of position ``p`` at
``K R S + q S + l``, multiplies it by the twiddle
``exp(+j 2 pi e / M)`` with ``e = q K S mod M``, takes the ``R``-point inverse
DFT and writes output ``m`` to ``m M / R + K S + l``. After the last stage the
array is in natural order. Each stage shifts right by
``ceil(log4 L_t) - ceil(log4 L_{t-1})`` bits, where ``L_t`` is the product of
the radices up to stage ``t``. Stages therefore shift by 0, 1 or 2 bits and
the shifts add up to ``S(M)``.

Arithmetic
~~~~~~~~~~

* The twiddle angle is ``((e * round(2^32 / M)) mod 2^32 + 2^15) >> 16``, a
  16-bit fraction of a turn, and ``slrx_sincos`` gives its phasor. For
  ``e = 0`` the sample passes unchanged.
* The twiddle product is rounded half up by 15 bits and saturated to 16 bits.
* The butterflies work exactly on integers, with Q15 constants where needed:
  ``sqrt(3)/2`` = 28378 for radix 3 and 6, and for radix 5
  ``(cos 72 - cos 144)/2`` = 18318, ``sin 144`` = 19261,
  ``sin 72 - sin 144`` = 11904 and ``sin 72 + sin 144`` = 50425. Radix 6 is
  the prime-factor form of 2 by 3 and needs no inner twiddle. Radix 5 uses
  four constant products and ``(cos 72 + cos 144)/2 = -1/4`` as a shift.
* The radix-5 butterfly, times ``2^15``, with ``t1 = x1 + x4``,
  ``t2 = x2 + x3``, ``t3 = x1 - x4`` and ``t4 = x2 - x3``:

  * ``X0 = 32768 (x0 + t1 + t2)``,
  * ``c = 32768 x0 - 8192 (t1 + t2)`` and ``b = 18318 (t1 - t2)``,
  * ``X1, X4 = c + b +- j (19261 (t3 + t4) + 11904 t3)``,
  * ``X2, X3 = c - b +- j (19261 (t3 + t4) - 50425 t4)``.
* Each butterfly output is rounded half up once, by the stage shift plus 15
  bits where constants were used, and saturated to 16 bits.

The model prints the error against a floating-point transform for every
length (``python3 -m slrx_model.idft``). With inputs of +-3000 the rms error
is 0.7 to 1.4 LSB and the largest error 1.1 to 6.3 LSB.

Arrays in the buffer
~~~~~~~~~~~~~~~~~~~~

Each stage reads one array and writes the next. The first array is the
source, the last the destination.

* Up to 288 points both intermediate arrays fit the working area, which is
  split into halves of ``ceil(M / 8)`` words.
* Above 288 points the arrays alternate between the working area and the
  destination, counted back from the last stage, so the last stage always
  reads the working area. With an odd stage count (324 and 540 points) the
  first stage then writes the destination. When the source is the
  destination it works in place, which is safe because the first stage has
  no twiddles and writes each position back to the addresses it was read
  from.

The samples of a stage stream through the unit in chunks of four.

#. The read port fetches one chunk a cycle: four consecutive inputs of one
   row ``q`` of a slice of four positions, or for the last stage the four
   inputs of one butterfly. A chunk that straddles two words takes two reads.
#. The read data goes straight into the chunk register in front of the
   lanes. The grant that completes a chunk hands its angles to the sine
   generators a cycle later, so their output registers feed the lanes in the
   same cycle as the chunk register. Row stages need one angle a chunk and
   give it to every generator. The last stage needs three, one a generator.
   At ``LANES`` = 1 two generators serve the two lanes, and the last stage
   takes inputs 2 and 3 in a second beat, a cycle later.
#. Four twiddle lanes (two at ``LANES`` = 1) multiply the chunk by its phasor
   with both sums of products in one register stage, narrow the sums and push
   the chunk into a queue of 10 chunks (6 at ``LANES`` = 1). A read is issued
   only while the queue has room for every chunk in flight. Ten chunks cover
   the ten cycles from a read request to the cycle that takes its chunk out of
   the queue.
#. The matrix holds one slice of up to six rows by four positions. Rows 0 to
   3 of alternate slices go in as rows or as columns, so row ``r`` of the next
   slice moves in as soon as the butterfly unit has taken column ``r`` of
   this one. Rows 4 and 5 always go in as rows, once the unit has taken the
   whole slice. The last stage hands its chunks to the butterfly unit
   directly.
#. One butterfly unit takes one column a cycle, or two for radix 2 and 3, and
   narrows its outputs after two register stages. It holds its stages while a
   row has no room for its outputs, and the queue takes up the chunks that
   keep arriving.
#. Output ``m`` goes to row ``m``, a ring of 12 slots for streams 0 to 3 and
   of 8 for streams 4 and 5 on output stream ``m``. A row holds samples from
   the start of its oldest unwritten word on, so a finished word can wait
   while the next one fills.
#. The write port writes finished words, the lowest stream first. A finished
   word whose row keeps the butterfly unit waiting goes before all others and
   keeps its bank from a new read. Streams 4 and 5 serve radix 5 and 6 only,
   whose slices take five or six chunk reads for four samples a stream, so
   their words fill more slowly and smaller rings are enough. A word that the stream only partly covers is first read on the
   write port, as soon as it is the oldest unwritten word of its stream, its
   foreign samples copied into the row, and then written whole. Words shared
   by several streams are completed from the highest stream down, so no merge
   reads stale data. This covers the edge words of the destination and the
   stream boundaries of every array. The write port starts nothing before the
   pass runs, because until then the rows still describe the last pass.

The write port never asks for the bank that the read port asks for in the
same cycle. A row in another bank is written instead, or the read waits when
the word keeps the butterfly unit waiting. The bench checks this in every
cycle. All writes of a stage are granted before the next stage reads.

The choice of the word to write is the deepest control logic of the unit,
and the crossbar's grants of the same cycle enter it. We keep it short in
three ways, none of which moves an access by a cycle.

* Each row counts its stream end (8 bits) and its delivered samples (4 bits)
  from the start of its oldest unwritten word. Whether that word is finished,
  partial or the last of its stream then takes a few gates and no address
  compare.
* The bank of the next chunk read is kept in a register beside the chunk
  generator, so the bank compares do not wait for the address sum.
* The row is chosen twice from registers alone, once for a read port that is
  free in this cycle and once for a read that the crossbar holds. The read
  grant selects one of the two one-hot choices, which select the word. The
  write grant reaches the write word register only through the enable of its
  clock gate.

The unit bench prints a digest of every request of both ports with its
address and write data, so a change that must keep the cycles can be
compared run by run against the unit before it.

Rate and cycles
~~~~~~~~~~~~~~~

A stage reads one chunk a cycle, which is four samples a cycle, or two at
``LANES`` = 1. Each stage adds about 25 cycles of setup, read latency, lanes,
butterflies and last words. The model gives a floor (the chunk cycles) and a
bound (chunk cycles plus 45 a stage); the unit runner holds every measured
count without refusals between them.

.. list-table:: Measured cycles from start to busy falling, no refusals
   :header-rows: 1

   * - length
     - LANES 1
     - LANES 2 and 3
     - LANES 2, offset 4
   * - 24
     - 84
     - 71
     - 71
   * - 36
     - 128
     - 109
     - 104
   * - 60
     - 161
     - 127
     - 129
   * - 180
     - 457
     - 289
     - 289
   * - 300
     - 699
     - 414
     - 408
   * - 540
     - 1471
     - 811
     - 806
   * - 576
     - 1252
     - 677
     - 700

Offsets are the allocation's sample offset in its word. Allocations start on
a PRB, so the offset is 0 or 4 in practice. Other offsets split chunks and
can add up to half the read cycles of the stages that touch the source or the
destination.

At ``LANES`` = 3 the unit runs as at ``LANES`` = 2. A chunk is half a word,
and six samples a cycle would need three-sample chunks or lanes that span two
rows, which we have not built. The subframe schedule should count the
``LANES`` = 2 figures for ``LANES`` = 3.

Size and timing
~~~~~~~~~~~~~~~

We synthesize the unit alone at the slow corner as the block is synthesized,
with LVT and SLVT cells, inferred clock gates and every register kept. It
meets the 941 ps clock by the estimate of the layout.

.. list-table:: Synthesis of slrx_idft alone
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2)
   * - 1
     - 35,899
     - 5,945
     - 5,385
   * - 2 and 3
     - 43,704
     - 6,752
     - 6,523

The worst paths, with a picosecond or two to spare, run through the twiddle
lanes and the constant products of the butterfly unit. In a placement of the
whole block the paths into the write word register keep about 110 ps to
spare and the enables of its clock gates about 250 ps.

More than half of the cells are arithmetic that the rate needs at four samples
a cycle: the four twiddle lanes with four 16 by 17 bit products each (about
8,600 cells), the three sine generators (about 6,300) and the butterfly unit
(about 11,000 in place). The rest is storage and its selection. The output
rows hold 2,048 bits, the chunk queue 1,330, the matrix 768 and the write
port's data register 256. Only control state takes the synchronous reset.
The stored samples, the chunk register and the data stages of the lanes and
the butterfly unit are always loaded before they are read, so they have none.
In the synthesis of the whole block this saves about 2,500 cells, mostly in the
selection into the output rows and the matrix.

Sine and cosine generator
~~~~~~~~~~~~~~~~~~~~~~~~~

``slrx_sincos`` turns a 16-bit angle ``a``, an unsigned fraction ``a / 65536``
of a full turn, into ``cos`` and ``sin`` in Q1.15. It accepts a new angle every
cycle and presents the result five cycles later, from registers. The inverse
DFT uses it for every twiddle and the DMRS generator for its phases. The model
function is ``sincos(angle)`` in ``model/slrx_model/sincos.py``, which returns
``(cos, sin)``.

.. list-table:: Ports of slrx_sincos
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``angle``
     - in
     - 16
     - fraction of a turn, sampled every cycle
   * - ``cosine``
     - out
     - 16
     - Q1.15 cosine of the angle of five cycles before
   * - ``sine``
     - out
     - 16
     - Q1.15 sine of the angle of five cycles before

We fold the angle into the first octant and work there with a table and a
second-order correction.

#. The top three bits select the octant. In odd octants the 13-bit residue
   ``r`` becomes ``8192 - r``, so the folded angle ``f`` runs from 0 to 8192
   (0 to pi/4).
#. The nearest table point is ``i = (f + 256) >> 9`` (0 to 16) and the offset
   ``d = f - 512 i`` lies in -256 to 255. The offset in radians is
   ``delta = (6434 d + 64) >> 7`` in units of 2^-19, where 6434 is
   ``2 pi 2^10`` rounded.
#. The table holds ``S_i`` and ``C_i``, the sine and cosine of ``i pi / 64``
   in Q1.17, rounded half up.
#. In units of 2^-19 the folded sine is
   ``4 S_i + ((C_i >> 4)(delta >> 1) >> 12) - ((S_i >> 9) h >> 10)`` and the
   folded cosine is
   ``4 C_i - ((S_i >> 4)(delta >> 1) >> 12) - ((C_i >> 9) h >> 10)``, with
   ``h = ((|delta| >> 5)^2) >> 8`` standing for ``delta^2 / 2``. Every shift is
   arithmetic and truncates.
#. The octant swaps the two values and sets their signs. The result is then
   rounded half up by four bits and saturated to 16 bits.

Only +1 leaves the range, so ``cos(0)`` and ``sin(pi/2)`` give 32767, while
``cos(pi)`` and ``sin(3 pi / 2)`` give -32768. Over all 65,536 angles the
largest error against the exact value is 0.75 LSB, and 91.9% of the results
are the exactly rounded value. The model prints these figures with
``python3 -m slrx_model.sincos`` and fails if the error reaches one LSB.

The pipeline registers are the folded index and offset, the table entries with
``delta``, the two slopes with ``h``, the two partial sums with their
corrections, and the outputs. Every multiplier thus has a cycle of its own.
Synthesized alone at the slow corner it takes 2,442 cells (243 registers).
