Second mutant run
=================

After the first mutant run we added five test cases to the bench, each aimed
at a class of survivors of that run, and played them in the existing runs so
that the bench stays at twelve runs.

.. list-table::
   :header-rows: 1

   * - case
     - played in
     - aimed at
   * - ``low_snr``
     - ``test=heaviest``
     - soft bits, path metrics and search steps of the SCI decoder, through
       twenty PSCCHs at -1.5 dB whose CRC only just passes or fails
   * - ``weak_ue``
     - ``test=two_ues``
     - the rounding of the inverse DFT's twiddle lanes, through a UE 24 dB
       below its neighbour with the PSSCH LLR shift at 0, so that its LLRs
       carry the last bit of the transform
   * - ``stale_words``
     - ``test=zeros_over_ones``
     - partial words of combining and the inverse DFT, through a symbol cut
       short by an early ``tlast`` so that the next subframe reads the words
       that the first one left
   * - ``large_and_small``
     - its own run
     - the working-plane words shared by the PSSCH transform and the sums
   * - ``overlap``
     - its own run
     - the PSSCH order and the overlap packet

The run was ``signoff run signoff/slrx.toml --only design,bench,coverage,mutants
-j 4`` (2,001 s for the mutants) on commit ``9bdb4f8`` with the bench and cases
of ``f73c2b6``. That tree fails the ``heaviest`` run, because the ``low_snr``
case reads ``SCI_FAILED`` 16 where the model counts 8. The SCI decoder drops
``busy`` in the cycle that its ``result_valid`` rises for a failed CRC, its
clock gate closes, and ``result_valid`` stays high until the next decode
opens the gate, where the sequencer counts the stale failure once more. A
check with no passing bench cannot run, so we measured on a copy of that tree
whose sequencer ignores ``result_valid`` in the first cycle of a decode job.
Commit ``43d26d9`` then made the same fix in the RTL, and the bench passes
on it.

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - second run
     - bar
   * - all modules
     - 22 of 30
     - 24 of 30 (80%)
     - 26 (85%)
   * - control logic
     - 13 of 20
     - 16 of 20 (80%)
     - 14 (70%)

Three survivors of the first run are caught now. The ``low_snr`` case
catches the soft bit of ``slrx_viterbi_sums.sv:75`` and the search steps that
keep their soft bits (``slrx_viterbi.sv:198``), both in the ``heaviest`` run,
and the ``weak_ue`` case catches the rounding constant of
``slrx_idft_rotate.sv`` in the ``two_ues`` run.

The RTL changed between the two runs (registers kept inverted in the decoder,
combining and crossbar, resets taken off data registers of the inverse DFT),
so some mutants of the draw moved. The control draw now meets its bar. The
general draw is two short.

Survivors of the general draw, as we read them:

* ``slrx_idft.sv:973``, the fill pipe without its reset. Not observable. The
  pipe shifts in zeros during the reset, because the write request that feeds
  it is reset, and it is empty long before the 16 cycles of the minimum reset
  end.
* ``slrx_mrc.sv:582``, bit 44 of ``write_data`` inverted in the cycle that
  the head word loads. ``write_data`` only holds its value in that cycle, and
  a job starts only when every write of the last one has been granted, so
  the held word is never written again. Not observable. The ``stale_words``
  case does not catch it, which agrees.
* ``slrx_viterbi_acs.sv:109``, state 15 left out of the clear at the start of
  a decode. It keeps the final metric of the previous decode, which biases
  only the first pass, whose decisions are never read. Observable only in a
  decode whose outcome a biased start moves. Twenty such decodes at -1.5 dB
  did not show it.
* ``slrx_xbar.sv:145``, a read-select constant after reset. It can only send
  a stray read-valid to a unit while the unit is held in reset or idle.
  Very likely not observable.
* ``slrx_viterbi_traceback.sv:51``, the traceback read losing its reset and
  cancel. It lasts one cycle longer after an abort, and the next decode
  clears the traceback state before it reads it. Not observable.
* ``slrx_chest_lane.sv:57``, bit 2 of a compare operand that cannot change
  the compare. Equivalent, though its proof did not finish in time.

Survivors of the control draw: ``slrx_idft.sv`` lines 875 (end-of-row slots
taken as foreign), 960, 1007 and 1064. These change which slots of a partial
output word the inverse DFT fills from a read of the word. None of the PSSCH
placements in the cases, odd and even candidates with both partial starts and
partial ends, nor the words left in place by ``stale_words``, showed a
difference.

What the new cases did find is the double count of ``SCI_FAILED`` above, a
fault of the RTL rather than a mutant. Neither bar is relaxed. The general
draw stays in ``signoff/pending``.

We repeated the check on ``fa79963``, the RTL with the fix and the overlap
rule, with ``signoff run signoff/slrx.toml --only
lock,design,bench,coverage,mutants --out build/verif/cov -j 4`` (1,752 s for
the mutants). Every run passes. The general draw gives 24 of 30 again and the
control draw 18 of 20 (90%). The survivors are those above, less
``slrx_chest_lane.sv:57`` and the inverse DFT's lines 875 and 960, plus
one new one in the LLR port, ``slrx_llr_port.sv:69`` (``free`` stuck at 0 in
the load of ``m_axis_tvalid``), which we have not yet read.
