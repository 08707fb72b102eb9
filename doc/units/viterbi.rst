SCI decoder
-----------

The owner of ``slrx_viterbi`` completes this section: PSCCH QPSK LLRs,
descrambling with ``c_init = 510``, the rate-recovery sums (TS 36.212 clauses
5.1.4.2 and 5.4.3), the tail-biting Viterbi decoder with generators 133, 171
and 165 (octal) and wrap-around passes, the CRC-16 check (TS 36.212 clause
5.1.1), SCI format 1 fields and the SCI beat.
