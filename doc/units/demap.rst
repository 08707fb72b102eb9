Demapper
--------

The owner of ``slrx_demap`` completes this section: max-log LLRs for QPSK,
16QAM and 64QAM, thresholds from the channel-gain sums, LLR scaling to 6 bits,
the symbol-0 weight, descrambling (TS 36.211 clause 9.3.1), deinterleaving
(TS 36.212 clause 5.2.2.8 with ten columns) and the LLR stream framing.
