Channel estimation and OS-CFAR
------------------------------

``slrx_chest`` runs the three channel estimation jobs of the sequencer. It
contains the DMRS generator ``slrx_dmrs_gen``, the delay profile and order
statistic test ``slrx_cfar``, and ``2 min(LANES, 2)`` multiplier lanes
``slrx_chest_lane``. The three share the unit's clock gate. Lanes 0 to
``L - 1`` (set 0) work on antenna 0 and the others (set 1) on antenna 1, where
``L = min(LANES, 2)``. The model is ``model/slrx_model/chest.py`` for the jobs
and ``model/slrx_model/cfar.py`` for the test.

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
   16384 and 0 with their signs, where 32768 stands for exactly 1. The lanes
   form ``q(m)`` times the conjugate twiddle at full width. With ``Ev(n)`` the
   sum over even ``m`` and ``Od(n)`` over odd ``m`` for ``n`` = 0 to 5, the
   unit takes ``C(n) = Ev(n) + Od(n)`` and ``C(n + 6) = Ev(n) - Od(n)``.
   Each product component is at most 2^31 in size, so the sums fit 36 bits.
#. ``Cn = narrow(C(n), 18)`` per component, to 16 bits with saturation.
#. ``|Cn|^2 = CnI^2 + CnQ^2``, exact in 32 bits.

The delay profile ``E(n)`` is the sum of ``|Cn|^2`` over the four rows,
saturated to 32 bits unsigned. A received DMRS with cyclic shift ``n_cs``
puts its peak at ``n = n_cs``.

The test cell is ``n*``, the ``n`` in {0, 3, 6, 9} with the largest ``E(n)``,
the lowest on ties. The reference cells are the nine others outside
``n* - 1``, ``n*`` and ``n* + 1`` (modulo 12). They are sorted by a linear
insertion sorter of the kind described in the thesis Hardware Architecture
for Order Statistic CFAR Algorithms, chapter on the sorter. It is a row of
nine identical cells that all compare themselves with each new value in the same
cycle, so that the value enters at its place and the larger ones move up by
one. The cells are cleared at the start of each test, so the removal of the
oldest value that a sliding window needs is not built.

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

We measured the ratio ``E(n*) / OS`` at rank 5 on received subframes of the
transmitter and channel models at -18 dBFS (30 subframes). A PSCCH at 3 dB
SNR gave 23 or more. Noise alone and the 24-subcarrier chunks of a PSSCH gave
at most 4.8, and above 4 for 0.7% of the candidates. We therefore suggest
rank 5 with ``cfar_scale`` = 0x80 (8.0).

Access order and timing
~~~~~~~~~~~~~~~~~~~~~~~

Words are read, estimated and written back one word of each antenna at a
time, ``L`` samples a lane set and cycle. The four accesses of a word pair
(two reads, two writes) fill the single port in the four cycles that two
lanes take, which is why a third lane would not help and the unit stops at
two. Set 1 runs two cycles behind set 0, and each word starts on a frame of
``8 / L`` cycles. With no refusals, reads then fall on two cycles of the frame
and write-backs on the other two, and PSSCH_EST runs at one word pair a frame.

* A word's first group of samples enters the lanes only after the word's
  antenna-0 read has gone out. A read lands in the input register of its
  antenna, which is free by then unless the pipeline held.
* A word that completes leaves for the port with its last group at once if
  the port is free, else it waits in its output register.
* The whole pipeline from the DMRS generator to the output registers holds
  when the next cycle would use a word that has not landed, or land a group on
  a word not yet written out. The decision is taken a cycle ahead from
  registered state. After a hold the DMRS generator refills the sine
  generator, which costs 5 cycles.
* A read that lands while its input word is still in use is dropped, and the
  read pointer goes back to the earliest word still expected. Reads during a
  hold go only to an empty input word.

Each word of an estimate job is written once, as a whole word, and PSCCH_TEST
never writes.

.. list-table:: Job length in cycles from start to busy falling, no refusals
   :header-rows: 1

   * - job
     - ``LANES`` = 1
     - ``LANES`` = 2 or 3
   * - PSCCH_TEST
     - 384 to 388
     - 239 to 241
   * - PSCCH_EST, aligned or starting at slot 4
     - 46 or 54
     - 30 or 34
   * - PSSCH_EST, 3 resource blocks
     - 270
     - 210
   * - PSSCH_EST, 48 resource blocks
     - 2,414
     - 1,266

A PSSCH job includes its set-up of about 70 cycles. Every hold costs the
refill of the sine generator, so refusals slow the unit more than their own
count. With 30% of the requests refused at random, the 48-resource-block job
takes 4,713 cycles at two lanes, 3.7 times as long. In the block only ingress
can take a bank from this port, which is rare while a PSSCH is processed.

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

Synthesis of the unit alone at ``LANES`` = 2 on the LVT cells at the slow
corner with a 941 ps clock meets the clock by the layout estimate of
synthesis. The slowest stage is the 16 by 17 multiplication in the lanes.

.. list-table:: Channel estimation unit alone, ``LANES`` = 2
   :header-rows: 1

   * - part
     - cells
   * - four multiplier lanes, 2,712 each
     - 10,848
   * - DMRS generator, of which 4,464 in its two sine generators
     - 7,697
   * - delay profile and OS-CFAR
     - 6,805
   * - job control, input and output words, port
     - 4,666
   * - whole unit, flat, with 4,944 registers and 4,296 um2
     - 28,822

The parts are synthesized alone and add up to more than the whole. The lanes
and the two sine generators, which set the rate, take over half. The input,
output and write data words of the port are 1,280 of the registers.
