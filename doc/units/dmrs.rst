DMRS sequences
--------------

* PSCCH: the length-24 base sequence of group ``u = 8`` (TS 36.211 clause
  5.5.1.2, the table for two resource blocks), ``r(n) = exp(j pi phi(n) / 4)``
  with ``phi`` = -3, 1, 3, -3, 1, -1, -3, 3, -3, 3, -1, -1, -1, -1, 1, -3, -3,
  -3, 1, -3, -3, -3, 1, -3. The cyclic shift is one of 0, 3, 6, 9 (of 12) and
  the orthogonal cover is +1 on all four DMRS symbols.
* PSSCH: a Zadoff-Chu base sequence of length ``M`` (TS 36.211 clause
  5.5.1.1) with sequence number 0, group hopping from ``N_ID = CRC`` of the SCI
  (TS 36.211 clause 9.8), the cyclic shift ``floor(N_ID / 2) mod 8`` and the
  orthogonal cover ``[1, 1, 1, 1]`` for even ``N_ID`` and ``[1, -1, 1, -1]``
  for odd.

The owner of ``slrx_dmrs_gen`` completes this section: the exact group-hopping
index per DMRS symbol, the phase recursion and the sine generation in fixed
point.
