Channel estimation and OS-CFAR
------------------------------

``slrx_chest`` runs the three channel estimation jobs of the sequencer. It
contains the DMRS generator ``slrx_dmrs_gen``, the delay profile and order
statistic test ``slrx_cfar``, and two multiplier lanes ``slrx_chest_lane``,
which all share the unit's clock gate. Lane 0 works on antenna 0 and lane 1 on
antenna 1, and both take the same reference sample, so one sine generator
serves them. The unit is the same at every ``LANES``. The model is
``model/slrx_model/chest.py`` for the jobs and ``model/slrx_model/cfar.py`` for
the test.

.. list-table:: Ports of ``slrx_chest`` besides the common ones
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``job``
     - in
     - 2
     - 0 PSCCH_TEST, 1 PSCCH_EST, 2 PSSCH_EST, while 3 ends at once and does
       nothing
   * - ``first_subcarrier``, ``length``
     - in
     - 10, 10
     - allocation, both multiples of 4, which is 24 for the PSCCH jobs and
       ``12 N`` for a PSSCH of ``N`` = 3 to 48 resource blocks
   * - ``symbol``
     - in
     - 4
     - DMRS symbol 2, 5, 8 or 11 of PSCCH_EST
   * - ``cyclic_shift``
     - in
     - 2
     - shift index ``c`` of PSCCH_EST, which is the shift ``3c`` of 12
   * - ``n_id``, ``subframe_number``
     - in
     - 16, 4
     - ``N_ID`` (the SCI's CRC) and ``n_ssf`` of PSSCH_EST
   * - ``cfar_rank``, ``cfar_scale``
     - in
     - 4, 8
     - register values of the test
   * - ``result_valid``
     - out
     - 1
     - high for one cycle, the last busy cycle of a PSCCH_TEST
   * - ``result_pass``, ``result_shift``
     - out
     - 1, 2
     - test outcome and best shift index, held until the next test
   * - ``result_energy``
     - out
     - 32
     - ``E(n*)``, the candidate's PSCCH strength, valid with ``result_valid``
       and held until the next test selects its test cell
   * - ``mem_*``
     - both
     - port bundle
     - crossbar port 1, reads and writes

LS estimates
~~~~~~~~~~~~

Every estimate is the received sample times the conjugate of its reference,
``hI = narrow(yI rI + yQ rQ, 15)`` and ``hQ = narrow(yQ rI - yI rQ, 15)``,
with the products kept at full width and each result rounded half up and
saturated to 16 bits. ``r`` is the reference of the DMRS sequences section.

* PSCCH_EST writes the estimates of the 24 samples of its DMRS symbol over
  those samples, for both antennas, with the reference of cyclic shift
  ``3 c``.
* PSSCH_EST does the same for ``length`` samples of each of the four DMRS
  symbols, in symbol order, both antennas side by side.

The unit reads and writes whole words. It runs every sample of an edge word
through the lanes, and a sample outside the allocation is multiplied by
exactly +1 (32768 on the 17-bit reference input), which returns it
unchanged. An allocation that starts or ends inside a word thus leaves the
rest of the word as it was.

Cyclic-shift test
~~~~~~~~~~~~~~~~~

PSCCH_TEST reads the 24 samples of the candidate in DMRS symbols 2 and 5 of
both antennas and writes nothing. For each of the four rows (symbol 2 antenna
0, symbol 2 antenna 1, symbol 5 antenna 0, symbol 5 antenna 1) it forms:

#. ``p(k)``, the LS estimate of sample ``k`` with the unshifted reference.
#. ``q(m) = narrow(p(m) + p(m + 12), 1)`` for ``m`` = 0 to 11, rounded half
   up to 16 bits, which never saturates.
#. The 12-point DFT ``C(n) = sum over m of q(m) exp(-j 2 pi n m / 12)``. The
   twiddles are the Q1.15 values of ``exp(j 2 pi k / 12)``: 32768, 28378,
   16384 and 0 with their signs, where 32768 stands for exactly 1. The sums
   are exact.
#. ``Cn = narrow(C(n), 18)`` per component, to 16 bits with saturation.
#. ``|Cn|^2 = CnI^2 + CnQ^2``, exact in 32 bits.

The delay profile ``E(n)`` is the sum of ``|Cn|^2`` over the four rows,
saturated to 32 bits unsigned. A received DMRS with cyclic shift ``n_cs``
puts its peak at ``n = n_cs``.

The test cell is ``n*``, the ``n`` in {0, 3, 6, 9} with the largest ``E(n)``,
the lowest on ties. The reference cells are the nine others outside
``n* - 1``, ``n*`` and ``n* + 1`` (modulo 12). The order statistic is the
reference cell of the given rank, as in the OS-CFAR detector of the thesis
Hardware Architecture for Order Statistic CFAR Algorithms, and the test
compares the test cell with it scaled.

.. list-table:: Order-statistic test
   :header-rows: 1

   * - quantity
     - definition
   * - order index
     - ``cfar_rank`` limited to 1 to 9, where 0 counts as 1
   * - ``OS``
     - the reference cell of that rank, 1 being the smallest
   * - threshold
     - ``T = OS cfar_scale / 16``, ``cfar_scale`` unsigned with 4 fractional
       bits
   * - ``result_pass``
     - ``16 E(n*) > OS cfar_scale``, compared exactly, without rounding ``T``
   * - ``result_shift``
     - ``n* / 3``
   * - ``result_energy``
     - ``E(n*)``

The sequencer keeps ``E(n*)`` of every candidate as its PSCCH strength and
processes the PSSCHs strongest first (see Subframe schedule). The register
that selects the test cell already holds it, so the output costs no register.

We measured the ratio ``E(n*) / OS`` at rank 5 with the model
(``python3 model/cfar_chunks.py``, ``runs/cfar_chunks.rst``) on subframes of
the transmitter and channel models. There were 1,000 random scenes at each SNR
from 4 to 38 dB in steps of 2 dB. Each scene holds one to four UEs on
disjoint subchannels of a pool of ten 5-PRB subchannels, at random lengths,
cyclic shifts, MCS and powers within 3 dB, through the channel model's
default fading at -15 dBFS.

.. list-table:: ``E(n*) / OS`` at rank 5, 4 to 38 dB SNR
   :header-rows: 1

   * - candidate
     - count
     - above 4
     - extreme ratio
     - passes at rank 5 and scale 8.0
   * - PSCCH
     - 43,736
     - all
     - smallest 14.8, at 4 dB
     - all
   * - 24-subcarrier chunk of a PSSCH
     - 60,158
     - 10.1%, from 5.7% at 4 dB to 12.0% at 34 dB
     - largest 35.3
     - 0.69%, from 0.09% at 4 dB to 1.1% at 34 dB
   * - noise alone
     - 76,106
     - 0.7 to 1.1% at each SNR
     - largest 10.1
     - 1, a false-alarm rate of about 1.3 x 10^-5

We suggest rank 5 with ``cfar_scale`` = 0x80 (8.0). A chunk of a PSSCH can
still pass at this setting, and then its PSCCH estimates are written over two
PRBs of that PSSCH's DMRS (see Abort, resets and limitations). With one UE on candidate 0 sending a 48-PRB PSSCH at 14 dB SNR,
341 of 10,000 scenes (3.4%) had a chunk that passed, 56 of them more than
one, and the largest chunk ratio was 29.1.

Test on the lanes
~~~~~~~~~~~~~~~~~

The test takes each row in turn and puts its samples through both lanes, two
neighbouring samples a cycle with the same word in both input words. Lane 0
gets the even ``k`` with its reference from the sine generator, lane 1 the odd
``k`` with the reference that the DMRS generator gives for the second sample of
a pair. The lanes write nothing, so their output words keep the row.

* Lane ``a`` writes ``p(2j + a)`` into slot ``j`` of its output word for ``j``
  = 0 to 5. In the second half of the row it reads that slot back and writes
  ``q(m)`` in its place.
* The transform then takes the two lanes for 45 cycles. For each pair of bins
  ``n`` and ``n + 6`` (``n`` = 0 to 5), lane 0 multiplies the even ``q(m)`` and
  lane 1 the odd ``q(m)``, each by its conjugate twiddle, in six cycles. The
  even products and the odd products each add into sums ``Ev(n)`` and
  ``Od(n)`` of 34 bits, so ``C(n) = Ev(n) + Od(n)`` and
  ``C(n + 6) = Ev(n) - Od(n)``.
* The lanes take half of every twiddle. The Q1.15 twiddles are all even, so
  the halves are exact, the sums stay within 34 bits, and ``Cn`` is the sum
  narrowed by 17 in place of 18. ``Ev`` starts from the rounding constant
  ``2^16``, so the narrowing is a shift and a saturation.
* One cycle after each pair of bins, lane 0 squares ``Cn`` and lane 1
  ``C(n + 6)``, both as sample and reference, and the real parts add into the
  profile with saturation. The next row's first samples reach the lanes in the
  cycle after the last square.

The profile has two banks of six 32-bit entries, ``E(0)`` to ``E(5)`` and
``E(6)`` to ``E(11)``. The first row's squares enter them in place of a sum,
so they need no clear. Once the last square has landed, the unit picks ``n*``
in four cycles and then counts the reference cells.

The rank-th smallest cell ``OS`` satisfies ``OS cfar_scale < 16 E(n*)``
exactly when at least rank reference cells ``c`` satisfy
``c cfar_scale < 16 E(n*)``, because the cells that satisfy it are the
smallest ones. So the unit counts those cells instead of sorting them, and
passes when the count reaches the order index. The lanes form each product
``c cfar_scale`` in two halves of 16 bits, one cell a cycle, which gives the
same outcome as the threshold of the table above, compared exactly.

Access order and timing
~~~~~~~~~~~~~~~~~~~~~~~

An estimate job reads, estimates and writes back one word of each antenna at a
time, one sample a lane and cycle. Lane 1 runs two cycles behind lane 0 with
the reference that lane 0 used, and each word starts on a frame of eight
cycles. With no refusals, the reads of the two antennas fall on the first and
third cycles of the frame and the write-backs on the second and fourth, so
PSSCH_EST runs at one word pair a frame.

* A word's first sample enters the lanes only after the word's antenna-0 read
  has gone out. A read lands in the input word of its antenna, which is free
  by then unless the pipeline held. A test reads each word once and lands it
  in both input words.
* A word that completes leaves for the port with its last sample at once if
  the port is free, else it waits in its output word.
* The whole pipeline from the DMRS generator to the output words holds when
  the next cycle would use a word that has not landed, or land a sample on a
  word not yet written out. The decision is taken a cycle ahead from
  registered state. After a hold the DMRS generator refills the sine
  generator, which costs 5 cycles.
* A read that lands while its input word is still in use is dropped, and the
  read pointer goes back to the earliest word still expected. Reads during a
  hold go only to an empty input word. Words are numbered modulo 16, since
  the numbers in use never lie more than a few words apart.

Each word of an estimate job is written once, as a whole word, and PSCCH_TEST
never writes.

.. list-table:: Job length in cycles from start to busy falling, no refusals, any ``LANES``
   :header-rows: 1

   * - job
     - cycles
   * - PSCCH_TEST
     - 273
   * - PSCCH_EST, aligned or starting at slot 4
     - 46 or 54
   * - PSSCH_EST, 3 resource blocks, subframe 9
     - 286
   * - PSSCH_EST, 48 resource blocks
     - 2,414

A PSSCH job includes its set-up of 66 cycles, and up to 86 for subframes 5 to 9.
Every hold costs the refill of the sine generator, so refusals slow the unit
more than their own count. With 30% of the requests refused at random, the
test takes about 310 to 335 cycles and the 48-resource-block job about 5,100
to 5,400 cycles. In the block only ingress can take a bank from this port,
which is rare while a PSSCH is processed.

The sine generator gives one reference a cycle, so PSSCH_EST over ``N``
resource blocks takes at least ``48 N`` cycles, 2,304 for 48. The sequencer's
workload run measures 14,336 cycles against the bound of 17,000.

``busy`` falls once the last write is granted and no read is outstanding.
``abort`` clears every request, flag and counter at once, and read data that
arrives afterwards is ignored. An aborted estimate job may have written some
of its words.

Verification
~~~~~~~~~~~~

``make unit-test`` runs ``tests/unit/chest/run.sh``, which checks the model
against the floating-point sequences and test cases above. It then runs the
unit bench against the model on two sets of jobs. The first is a received
subframe with two UEs (ten tests, eight PSCCH estimates, two PSSCHs), the
second a random buffer (five tests with ranks 0 to 12, the four shifts, all 21
PSSCH sizes at random positions). The bench's crossbar refuses 0%, 30% and 90%
of the requests at random. Every run compares the whole buffer with the model
after each job and checks the port rules. It aborts a test and a PSSCH job in
the middle and runs them again. The bench also runs at ``LANES`` = 1 and 3, in
a Verilator build, and once with a wrong expected result, which must fail.

Size
~~~~

We synthesize the unit alone at ``LANES`` = 2 as the block is synthesized:
LVT and SLVT cells at the slow corner, a 941 ps clock, the same cells kept
out, inferred clock gates and every register kept. The layout estimate of
synthesis meets the clock with 2 ps to spare.

.. list-table:: Channel estimation unit alone, ``LANES`` = 2
   :header-rows: 1

   * - part
     - cells
   * - two multiplier lanes, 2,208 each
     - 4,416
   * - DMRS generator, of which 2,050 in its sine generator
     - 3,960
   * - delay profile and OS-CFAR
     - 2,918
   * - job control, input and output words, port
     - 3,899
   * - whole unit, flat, with 3,093 registers and 2,337 um2
     - 15,008

The parts are synthesized alone and add up to more than the whole. Registers
that hold data take no reset. The kit's flip-flops give only the inverted
output, so most registers also cost an inverter, and the unit keeps its data
in as few registers as the rate allows: the input, output and write data words
of the port are 1,280 of them.
