OS-CFAR on PSSCH chunks
=======================

The cyclic-shift test was measured on the model at rank 5 and scale 8.0 for
the channel estimation note. The run was made on 2026-12-21 at 22:07 UTC
with the model as ``8aea462`` left it, from the top of the repository, with the
script's fixed seed 21 and its defaults (1,000 random scenes at each SNR from
4 to 38 dB, 10,000 scenes of a 48-PRB PSSCH at 14 dB, four processes)::

    python3 model/cfar_chunks.py

It took 150 s. Its totals:

.. code-block:: text

    SNR PSSCH chunks   >4 %  pass %  largest  noise   >4 %  pass %  largest
    all        60158  10.08    0.69     35.3  76106   0.93    0.00     10.1
    PSSCH chunks: 6065 of 60158 above 4, 413 pass
    noise-only candidates: 706 of 76106 above 4, 1 pass
    PSCCHs: 43736 of 43736 pass
    48-PRB PSSCH on candidate 0 at 14 dB: 10000 scenes, 341 (3.41%) with a
    chunk that passes (56 with more than one), largest chunk ratio 29.1

.. list-table:: Per SNR, from the same run
   :header-rows: 1

   * - SNR (dB)
     - PSSCH chunks above 4
     - PSSCH chunks that pass
     - largest chunk ratio
     - noise alone above 4
     - smallest PSCCH ratio
   * - 4
     - 5.67%
     - 0.09%
     - 11.9
     - 0.97%
     - 14.8
   * - 14
     - 10.78%
     - 0.84%
     - 17.7
     - 0.73%
     - 145.7
   * - 26
     - 11.58%
     - 0.84%
     - 35.3
     - 0.95%
     - 2,426.6
   * - 34
     - 11.96%
     - 1.11%
     - 26.6
     - 0.80%
     - 7,987.4

The earlier figure of at most 4.8 came from 30 subframes at -18 dBFS. Over
the SNR range the PSSCH chunks exceed it often and have no bound, so the note
now gives these rates. The one noise-only candidate that passed was at 30 dB
(ratio 10.1). Only symbols 2 and 5 were written into the model's buffer, as
the test reads nothing else, and no bench or RTL run was made.
