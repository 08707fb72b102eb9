Third mutant run
================

After the second mutant run two survivors of the general draw were left that
a test can reach, both through an abort. We added one case for each to the
``overrun`` run, after the aborts that it already makes, so that the bench
stays at twelve runs.

.. list-table::
   :header-rows: 1

   * - case
     - aimed at
   * - subframe D cut 60 cycles after its first SCI beat, then the new
       ``biased_start`` case
     - ``slrx_viterbi_acs.sv:109``, state 15 left out of the path-metric
       clear at the start of a decode
   * - subframe F holding the last beat of its first LLR packet with
       ``tready`` low, and G's first beat aborting F in the cycle that
       ``tready`` returns
     - ``slrx_llr_port.sv:69``, ``m_axis_tvalid`` kept instead of loaded in
       the cycle of an abort

The run was ``make mutants SIGNOFF_JOBS=4``, that is ``signoff run
signoff/slrx.toml --only lock,design,bench,mutants --out build/signoff-mutants
-j 4``, on commit ``cafd08c`` (1,396 s for the mutants). Every bench run
passes on the RTL, together in 15.6 s, and the workload still gives
``FIGURE subframe_cycles 14336``.

.. list-table::
   :header-rows: 1

   * - draw
     - second run
     - third run
     - bar
   * - all modules
     - 24 of 30
     - 26 of 30 (87%)
     - 26 (85%)
   * - control logic
     - 18 of 20
     - 18 of 20 (90%)
     - 14 (70%)

Path-metric clear
-----------------

With the mutant, state 15 takes its odd predecessor's metric at a clear
whenever that predecessor wins the compare, so it starts with the metric of
the previous decode. We had read this as a bias that only a marginal decode
would show, and the ``low_snr`` case did not show it. The reason is another
one. A decode ends with six search steps of zero branch metrics, which carry
the best final metric to every state. All path metrics are then equal, the
odd predecessor never wins, and the clear is complete even with the mutant.
Only a decode that an abort ends inside the trellis leaves unequal metrics
behind.

The new case therefore aborts a decode and runs one decode straight after
it. We chose it with the model, by giving state 15 a start metric of -4,000
to 4,000 in steps of 250. Candidate 9 of ``low_snr_5`` passes its CRC for
every start of 0 or below and fails it for every start from 250 up, so it is
played alone as ``biased_start``. Whether the aborted decode leaves state 15
ahead depends on the cycle of the abort. Of the offsets from the first SCI
beat that we tried (20 to 200 cycles), 20 and 60 caught the mutant, and the
bench uses 60.

LLR port in an abort
--------------------

The mutant keeps ``m_axis_tvalid`` in the cycle of an abort where the RTL
loads it with ``take``. The two differ only when a beat leaves the port in
that cycle and none enters, or the reverse. Within a packet the demapper
sends about a beat a cycle, so an abort in the stream with ``tready`` high
almost always finds a beat leaving and another entering. Forty abort points
in the first 600 LLR beats of ``two_ues`` did not catch it. The new case holds
the packet's last beat with ``tready`` low, so that no beat follows it, and
returns ``tready`` in the abort's own cycle. The mutant then offers the last
beat a second time, which the sink takes as a wrong beat of the next packet.
The bench also checks that exactly the packet's beats came, with no abort
beat, since the packet closed with its last beat. The window is one cycle
wide. We found it by moving the release of ``tready`` one edge at a time,
and only the release two edges after the call that offers G's first beat
catches the mutant.

Survivors
---------

Both new cases catch their mutant in the ``overrun`` run, and every other
verdict of the two draws is that of the second run. The general draw keeps
four survivors, which the bar allows. The control draw keeps the two of the
inverse DFT's partial output words (``slrx_idft.sv`` lines 1072 and 1144),
and one mutant of it was proved equivalent and replaced.

We read each survivor again against the RTL and the interface. The
interface specifies no value for data or sideband while ``tvalid`` is low,
so no check of idle outputs applies to them.

* ``slrx_idft.sv:1036``, the fill pipe without its reset. The write request
  that feeds the pipe keeps its reset, so the pipe shifts in zeros from the
  first edge of a reset and is empty after five cycles, long before the 16
  cycles of the minimum reset end. Not observable.
* ``slrx_mrc.sv:582``, bit 44 of ``write_data`` inverted in the cycle that
  the head word loads. That is the first take of a job, when no output word
  is waiting, since a job starts only after every write of the last one was
  granted and an abort clears the waiting word. The word is loaded again
  before its next write. The crossbar's request stage also takes the word
  with a read grant, but a read never writes it to a bank. Not observable.
* ``slrx_xbar.sv:145``, bit 6 of the read-select reset constant, which is
  the SCI decoder's port. It gives that port stray read-valids in the first
  cycles after a reset. The decoder's clock gate is closed then, since its
  enable is start, busy, abort or reset, so the decoder never counts them.
  Had it counted one, its count of reads in flight would have wrapped and
  the drain after an abort would never end, which the new decode abort would
  show. Not observable.
* ``slrx_viterbi_traceback.sv:51``, the traceback read without its reset
  and cancel. After a cancel in the read phase it gives one more
  ``data_valid``, which shifts the traceback state and the decoded bits once.
  The next decode clears the state at its start and shifts all 48 bits out
  in its 102 reads before ``complete``. In a reset the read phase is cleared
  and the read falls at the next edge. Not observable.

The mutant check failed this run on one item alone, the row of
``signoff/pending`` under which nothing failed any more. We removed the row
after the run and did not repeat the run without it.
