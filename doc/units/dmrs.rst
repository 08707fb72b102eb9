DMRS sequences
--------------

``slrx_dmrs_gen`` gives the estimator one reference sample a cycle, as the
cosine and sine of an angle, which both of its lanes use. An angle is an
unsigned 16-bit fraction of a turn, and the shared sine generator
``slrx_sincos`` turns it into Q1.15 values five cycles later. The model is
``model/slrx_model/dmrs.py``.

The angle of sample ``k`` (0 to ``length`` - 1) of a DMRS symbol is the sum,
modulo 65536, of a base angle, a cyclic shift angle and a cover angle. The
reference is ``r(k) = (cos, sin)`` of that angle from the sine generator.

* The cyclic shift angle is ``S((n_cs k) mod 12)`` with
  ``S(j) = floor(65536 j / 12 + 1/2)``, that is 0, 5461, 10923, 16384, 21845,
  27307, 32768, 38229, 43691, 49152, 54613 and 60075.
* The cover angle is 32768 where the orthogonal cover is -1, else 0.

PSCCH
~~~~~

The PSCCH uses the length-24 base sequence of group ``u = 8`` (TS 36.211
clause 5.5.1.2, the table for two resource blocks), ``r(n) = exp(j pi phi(n)
/ 4)`` with ``phi`` = -3, 1, 3, -3, 1, -1, -3, 3, -3, 3, -1, -1, -1, -1, 1, -3,
-3, -3, 1, -3, -3, -3, 1, -3. Its base angle is ``8192 phi(k) mod 65536``.
Cyclic shift index ``c`` (0 to 3) gives ``n_cs = 3c``, so the shift angle is a
multiple of a quarter turn. The cover is +1 on all four DMRS symbols.

The sine generator rounds +1/sqrt(2) to 23171 and -1/sqrt(2) to -23170, so
every PSCCH reference component is one of these two values.

PSSCH
~~~~~

The PSSCH of ``N`` resource blocks (3 to 48, ``N = 2^a 3^b 5^c``) uses a
Zadoff-Chu base sequence of length ``M = 12 N`` with sequence number 0 (TS
36.211 clause 5.5.1.1). ``N_ZC`` is the largest prime below ``M``.

* The sequence group of DMRS symbol ``l'`` (0 to 3, symbols 2, 5, 8 and 11)
  is ``u = (f_gh(l') + f_ss) mod 30`` with ``f_ss = floor(N_ID / 16) mod 30``.
  ``f_gh`` comes from the Gold sequence ``c`` of TS 36.211 clause 7.2 with
  ``c_init = floor(N_ID / 30)``, as
  ``f_gh(l') = (sum over i = 0..7 of c(8 (4 n_ssf + l') + i) 2^i) mod 30``,
  where ``n_ssf`` is the subframe number. The standard's group hopping (TS
  36.211 clause 9.8) counts slots. With four DMRS symbols in a V2X subframe we
  take ``4 n_ssf + l'`` as the index of symbol ``l'``. This index is our
  definition, and the transmitter model uses the same.
* The root is ``q = floor((2 N_ZC (u + 1) + 31) / 62)``, which is
  ``floor(N_ZC (u + 1) / 31 + 1/2)`` in integers.
* With ``T(k) = q k (k + 1) / 2 mod N_ZC`` the sample is
  ``x_q(k mod N_ZC) = exp(-j 2 pi T(k) / N_ZC)``. Because ``N_ZC`` is odd,
  ``T`` repeats with period ``N_ZC``, so ``k`` needs no wrap.
* The base angle is ``-floor((P + 512) / 1024) mod 65536`` with
  ``P = T(k) K``, where ``K = floor(2^26 / N_ZC + 1/2)``. It differs from the
  exact ``-65536 T(k) / N_ZC`` by less than 0.78 of an angle step.
* The cyclic shift is ``n_cs = floor(N_ID / 2) mod 8``. The cover is -1 on
  DMRS symbols 1 and 3 (symbols 5 and 11) when ``N_ID`` is odd.

Other lengths are not supported. For them the generator takes ``N_ZC`` = 571
and the estimates have no meaning.

Against floating point
~~~~~~~~~~~~~~~~~~~~~~

The unit test compares the model with the sequences of the transmitter model,
which follow the standard's formulas in floating point. The PSCCH references
are within 0.53 LSB and the PSSCH references within 3.4 LSB (Q1.15) for all 21
sizes, several ``N_ID`` and subframe numbers. The group of every DMRS symbol
matches the transmitter's for ten ``N_ID`` values and all subframe numbers.

Implementation
~~~~~~~~~~~~~~

For a PSSCH the generator keeps ``P = T(k) K`` and ``E = (T(k + 1) - T(k)) K``
modulo ``N_ZC K``. A step adds ``E`` to ``P`` and ``q K`` to ``E``, each a
27-bit addition with one conditional subtraction. A DMRS symbol starts from
``P = 0`` and ``E = q K``.

A PSSCH job begins with a serial set-up of 66 to 86 cycles. A restoring
divider takes ``N_ID / 30``, whose 12 bits start the Gold sequence, and then
``N_ID / 16 mod 30``, while the Gold sequence steps on to the subframe, eight
outputs a cycle. The group of each DMRS symbol comes from the next eight
outputs just before its root. Then the same divider and a shift-and-add
multiplier give ``q`` and ``q K``. The next symbol's ``q K`` is prepared while
the current one streams, and loading it takes one cycle. The size table is
read straight from ``length``, which holds until the job ends.

The PSCCH test takes its samples in pairs. The first of each pair goes
through the sine generator, and for the second the generator gives only the
two signs of ``phi(k + 1)``, since an odd multiple of an eighth turn comes out
of the sine generator as 23171 or -23170 in each component.

The sine generator has no enable. When the estimator holds its pipeline, the
generator keeps the last five angles it fed and feeds them again during the
last five cycles of the hold, so the samples leave the sine generator in step
with the estimator.
