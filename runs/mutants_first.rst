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

Survivors of the general draw, with our reading of each:

* ``slrx_idft.sv:969``, the reset of the fill pipe lost. It shows only when a
  core reset lands during a PSSCH transform.
* ``slrx_viterbi_traceback.sv:51``, the reset and cancel of the traceback read
  lost. It shows only when a reset or abort lands during a traceback.
* ``slrx_xbar.sv:142``, a read-select reset constant. It shows as a stray
  read return to the SCI decoder's port in the cycles after a core reset.
* ``slrx_viterbi_sums.sv:75``, bit 11 of a rate-recovery sum stuck at 0. The
  cases never drive a sum that large.
* ``slrx_chest_lane.sv:57``, a bit of the saturation compare of the estimates.
  The cases never bring an estimate near full scale.
* ``slrx_idft_rotate.sv:31``, the rounding constant of one twiddle lane raised
  by 16. It changes a product only when its fraction lies in a window of
  16/32768, which the cases did not hit.
* ``slrx_viterbi_acs.sv:110``, one path-metric bit inverted. The decoded bits
  did not change in any case.
* ``slrx_mrc.sv:585``, a bit of the kept half of an edge word. That half holds
  PSCCH samples that are no longer read when the PSSCH is combined, so we
  read it as unobservable at the ports.

Survivors of the control draw: ``slrx_viterbi.sv:198``, ``slrx_idft.sv`` lines
871, 956, 998, 1011 and 1029, and ``slrx_mrc_lane.sv:45``. Several of the
inverse DFT's are in its write ordering and may change only when words are
written, not what.

The bench is being extended with resets and aborts at more points of the
schedule and with cases that drive sums and estimates to saturation. Until
both bars are met the check stands in ``signoff/pending``.
