First coverage run
==================

Sign-off's coverage check asks that all bench runs together reach 90% of the
RTL's lines and of its branches. We ran it together with the mutant check of
the second mutant run (see that record for the tree, commit ``9bdb4f8`` with
the bench and cases of ``f73c2b6`` and the sequencer's count fix)::

    signoff run signoff/slrx.toml --only design,bench,coverage,mutants -j 4

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - lines
     - 94.4%
     - 90%
   * - branches
     - 93.2%
     - 90%

The check passed in 785 s, most of it the instrumented build. It left 127
points in constant functions or in code that constants switch off out of the
count, and needed no exclusion.

The new cases reach branches that the earlier runs did not. ``weak_ue`` sets
the combining shift to 15 and the LLR shifts to 1 and 0, where a narrowing
only saturates. ``stale_words`` closes a symbol with an early ``tlast`` in the
middle of a subframe. ``low_snr`` gives failed CRCs followed by further
decodes and passing SCIs with a reserved MCS, whose allocation the sequencer
refuses. ``overlap`` and ``large_and_small`` give the PSSCH order and the
working-plane reuse, and the second stall pattern of ``backpressure`` holds
the LLR stream for long stretches.

What stays uncovered (``coverage/uncovered.txt``, 102 points):

* Size entries of the demapper's threshold scale, the DMRS generator and the
  inverse DFT plan for PSSCH lengths that 5-PRB subchannels never give (4, 5,
  6, 9, 10, 15, 16, 24, 25, 30 and 45 PRBs). They need a pool with another
  subchannel size.
* The frequency-field widths of pools with fewer than eight subchannels.
* Saturation of the scaled sample in the combining lanes, the
  symbol-0 gain of an all-zero symbol 0, and the order-statistic rank outside
  1 to 9.
* ``default`` arms of state machines and the scan bypass of the reset
  synchronizer, which functional mode never takes.

A repeat on ``fa79963`` with the overlap rule, with ``signoff run
signoff/slrx.toml --only lock,design,bench,coverage,mutants --out
build/verif/cov -j 4``, gave 94.6% of lines and 93.3% of branches.

CI runs the check as ``make coverage`` in a lane of its own on three cores,
beside the mutant check, so that the coverage build does not lengthen the
lane of the simulations.
