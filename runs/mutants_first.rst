First mutant run
================

The first run of sign-off's mutant check that could start (commit ``7dbc812``,
``signoff run signoff/slrx.toml --only lock,design,bench,mutants -j 6`` in a
clean clone, 1,030 s) drew 30 mutants over all modules and 20 more in control
logic. Before ``7dbc812`` it could not start, because two indexed part-selects
with a variable start on the left of an assignment reached the Yosys netlist
as shifts by a negative amount, which Verilator took as no shift. With no
mutant on, the bench then failed.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 22 of 30 (73%)
     - 26 (85%)
   * - control logic
     - 13 of 20 (65%)
     - 14 (70%)

Survivors of the general draw, with our reading of each after reading the
RTL:

* ``slrx_idft.sv:969``, the fill pipe loses its reset. Not observable: the
  write request still resets, and the five-stage pipe empties long before the
  16 cycles of the minimum reset end.
* ``slrx_viterbi_traceback.sv:51``, the traceback read loses its reset and
  cancel. Not observable: a reset clears the extra read at once, and after an
  abort the next decode clears the traceback state before it is used.
* ``slrx_chest_lane.sv:57``, bit 2 of the value in ``shifted > 32767``
  inverted. That bit cannot change the compare, so the mutant is equivalent;
  its proof did not finish in the time allowed.
* ``slrx_xbar.sv:142``, a read-select reset constant. It gives the SCI
  decoder a stray read-valid about two cycles after reset, while the
  decoder's clock gate is closed, so very likely not observable.
* ``slrx_mrc.sv:585``, a bit of the kept half of an edge word. That half holds
  samples of the neighbouring PSCCH, already decoded, or of unused PRBs, and
  nothing reads them again. Not observable with this pool layout.
* ``slrx_viterbi_sums.sv:75`` (a bit of a soft value) and
  ``slrx_viterbi_acs.sv:110`` (a path-metric bit). Observable only through a
  marginal decode: the cases run at 30 dB SNR, where the Viterbi decision does
  not move.
* ``slrx_idft_rotate.sv:31``, a rounding constant raised by 16. About one
  product in 2,048 moves by one bit, which the 6-bit LLRs usually hide.

Survivors of the control draw: ``slrx_viterbi.sv:198`` (soft bits not zeroed
in the search steps, again observable only through a marginal decode),
``slrx_idft.sv`` lines 871, 956, 998, 1011 and 1029, and
``slrx_mrc_lane.sv:45``. The inverse DFT's are undecided: they may change
only when a partial word is written, or nothing stored.

A ``lengths`` case was added to the ``heaviest`` run (commit ``0005970``), so
that the inverse DFT runs its 144- to 480-point plans bit-exact. It caught no
further mutant: the figures stayed at 22 of 30 and 13 of 20.

The next test is a case with PSCCHs at low SNR, whose CRC only just passes in
the model, which should reach the decoder's soft values and path metrics.
Until both bars are met the check stands in ``signoff/pending``.
