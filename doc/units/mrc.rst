Combining
---------

``slrx_mrc`` combines one data symbol of a PSCCH candidate or of a PSSCH over
the two antennas. For every subcarrier of the allocation it interpolates the
channel estimates of both antennas, applies the symbol-0 gains, forms the MRC
sum and the channel gain, and writes the combined samples back to the buffer.
The sum of the channel gains over the allocation goes to the demapper, which
takes the LLR thresholds from it. The model function is ``run`` in
``model/slrx_model/mrc.py``.

.. list-table:: Ports of ``slrx_mrc`` besides the common ones
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``pscch``
     - in
     - 1
     - 1 writes the output to words 2000 to 2002 from slot 0, 0 writes it in
       place over the antenna-0 words of the symbol
   * - ``symbol``
     - in
     - 4
     - data symbol 0, 1, 3, 4, 6, 7, 9, 10 or 12
   * - ``first_subcarrier``, ``length``
     - in
     - 10, 10
     - allocation, both multiples of 4, length 12 to 576
   * - ``mrc_shift``
     - in
     - 4
     - combining shift, a register value
   * - ``gain_ant0``, ``gain_ant1``
     - in
     - 16, 16
     - symbol-0 gains, unsigned Q2.14
   * - ``gain_valid``
     - out
     - 1
     - high in the last busy cycle of a job that was not aborted
   * - ``gain_sum``
     - out
     - 32
     - sum of the channel gains of the job, held until the next start
   * - ``mem_a_*``, ``mem_b_*``
     - both
     - port bundles
     - crossbar ports 2 and 3, reads and writes

Arithmetic
~~~~~~~~~~

Every narrowing below rounds half up and saturates to 16 bits, as the
formats section states.

* The estimate of data symbol ``n`` comes from the DMRS symbols around it,
  which sit three symbols apart. The nearer one gets the weight 21845 and the
  farther one 10923, which are 2/3 and 1/3 in Q1.15 and add up to exactly
  2^15. Each component of the estimate is
  ``h = narrow(21845 e_near + 10923 e_far, 15)``.
* Symbols 0 and 1 take the estimate of symbol 2 and symbol 12 that of symbol
  11, unchanged.
* In symbol 0 each component of the received sample of antenna ``a`` is first
  replaced by ``narrow(gain_a y, 14)``.
* The combined sample is ``z = sum over a of conj(h_a) y_a``, that is
  ``hI yI + hQ yQ`` for I and ``hI yQ - hQ yI`` for Q, summed over both
  antennas at full width and narrowed by ``mrc_shift``.
* The channel gain is ``g = sum over a of (hI^2 + hQ^2)``, narrowed by the
  same shift to 16 bits unsigned.
* ``gain_sum`` is the sum of ``g`` over the allocation. It is at most
  576 x 65535, below 2^26, so it never saturates and its top six bits are
  zero.

.. list-table:: DMRS symbols of each data symbol
   :header-rows: 1

   * - data symbol
     - 0, 1
     - 3
     - 4
     - 6
     - 7
     - 9
     - 10
     - 12
   * - nearer, farther
     - 2
     - 2, 5
     - 5, 2
     - 5, 8
     - 8, 5
     - 8, 11
     - 11, 8
     - 11

Since the two weights add up to 2^15, the estimate is
``e_near + ((10923 (e_far - e_near) + 2^14) >> 15)``. It always lies between
the two inputs, so it never saturates. Each lane has one multiplier per
component for this product, with a 16-bit unsigned factor and a 17-bit signed
operand. In symbol 0 no estimate is interpolated, and the same multipliers
form ``gain_a y`` instead, so the symbol-0 gains cost no multipliers of their
own. For symbols without a farther DMRS symbol the difference is zero, which
gives the nearer estimate back exactly.

Output words
~~~~~~~~~~~~

A PSCCH job writes its 24 combined samples to words 2000 to 2002, sample ``i``
in slot ``i mod 8`` of word ``2000 + i div 8``. A PSSCH job writes sample
``k`` over the antenna-0 sample of subcarrier ``k`` of the same symbol.

Allocations start and end on multiples of four subcarriers, so a PSSCH word is
either whole or half its own. The samples of the other half of the first or
last word come from the received antenna-0 word that the unit has read anyway,
and go back unchanged with the new half. The first word's other half is loaded
into the output word when the first group is taken. The last word's other half
is taken straight from the last group's buffer, which no read refills once
that group has been taken. No other unit writes the antenna-0 words of that
symbol while the job runs, so the merge is safe. PSCCH output words are always
whole.

Word traffic
~~~~~~~~~~~~

The unit works in groups of one word index ``j``, eight subcarriers. Port A
reads the antenna-0 words of the group (received, nearer estimate, farther
estimate) and port B the antenna-1 words, in that order, so a group takes six
reads, or four for symbols 0, 1 and 12. Read data fills buffers of
``LANES + 1`` groups. A group's reads may start in the cycle that the group
``LANES + 1`` before it gives up its buffer, because the data lands five
cycles after the grant. Each port counts its read data to know the buffer and
word it belongs to.

The output register serves both ports, so a finished word goes out on
whichever port is free. Reads go first, because a group's reads only just meet
its turn at ``LANES`` = 2, and each port then has one idle slot in four, which
the write takes. The write goes first when the next output word is already
complete and the lanes would stop for it. A finished word may enter the output
register in the cycle that the crossbar grants the word before it, so a write
granted in the idle slot never stops the lanes. A group is taken ``LANES``
slots a cycle, and a PSCCH job that starts in the middle of a word splits its
chunks at slot 4 so that no chunk spans two output words.

.. list-table:: Cycles per word group with no refusals
   :header-rows: 1

   * - ``LANES``
     - symbols 0, 1, 12
     - other symbols
   * - 1
     - 8
     - 8
   * - 2
     - 4
     - 4
   * - 3
     - 3
     - 3.5

At ``LANES`` = 3 the interpolated symbols need seven accesses a group on two
ports, so they run at 16 resource elements in 7 cycles, not three a cycle.
The bench measures 306 cycles for a 576-subcarrier interpolated symbol at
``LANES`` = 2 (594 at 1 and 301 at 3), that is 4 cycles a group and about 18
cycles of start and drain.

Pipeline
~~~~~~~~

Each lane has four register stages.

#. The selected samples: the received sample, the nearer estimate, and the
   multiplier operand, which is the received sample in symbol 0,
   ``e_far - e_near`` where there is a farther DMRS symbol and zero elsewhere.
   Each lane takes its six samples straight from the buffered words with one
   AND-OR over the three buffers and the slots of the word, under a one-hot
   select of buffer and slot. A whole word is never selected first, which
   saves about 1,300 cells against selecting the group's words and then the
   slot.
#. The scaled received samples and the estimates, from the one multiplier per
   component.
#. The sums of products over both antennas, at full width, one for I, one for
   Q and one for the channel gain.
#. The outputs narrowed by ``mrc_shift``.

All stages move together. They stop only while a complete output word waits
for the output register, which is busy with an earlier write that the
crossbar has not yet granted. Only control state has a reset. The lane
stages, the buffered words and the output words hold data that is used only
under a valid or filled flag, so they have none.

``busy`` falls after the last group has left the lanes and the last write has
been granted. ``abort`` clears every request and flag at once. Read data counts
only when its grant is in a five-cycle return pipe of its port, so reads
granted before an abort cannot enter the next job, even one that starts at
once. A PSSCH job that is aborted may have written some of its output words.

Size
~~~~

We synthesize the unit alone at ``LANES`` = 2 as the block is synthesized:
LVT and SLVT cells at the slow corner, a 941 ps clock, inferred clock gates
and every register kept. The layout estimate of synthesis meets the clock
with 3 ps to spare, and the slowest path is the interpolation product of
stage 2.

.. list-table:: Combining unit alone, ``LANES`` = 2
   :header-rows: 1

   * - cells
     - registers
     - area
     - share of the area in registers
   * - 30,703
     - 6,370
     - 4,913 um2
     - 38%

The three buffered groups of six words take 4,608 registers. Each lane is
9,160 cells with 473 registers, and its twelve products and four
interpolation products take most of it. The lane stays at 7,700 cells even
with a 2 ns clock, so two lanes alone come to over 15,000 cells at the rate of
two resource elements a cycle.
