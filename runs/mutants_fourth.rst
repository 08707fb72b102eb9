Survivors of the third whole run
================================

Six mutants survived the bench in the third whole run
(``runs/signoff_third.rst``). For five of them we looked for a better test.
Each mutant was applied by hand to a scratch copy of the RTL, taken from the
mutated netlist that the sign-off mutants check writes, and the bench was
built and run on that copy with the simulator as ``tools/sim.mk`` builds it.
Where a run gave no verdict, a probe bound outside the repository hashed
every top-level output in every cycle, valid or not, so that equal hashes
mean that no output changed. Probes, scratch copies and aimed stimuli stay
outside the repository: the sign-off bench may not reach into the design.

On the unchanged RTL all twelve bench runs print ``BENCH PASS``. A scratch
copy with one compare of the inverse DFT inverted in every slot fails the
workload run at once, so the method does catch mutants.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - what was run
     - result
   * - ``rtl/slrx_idft.sv:1036``, ``!rst_n`` stuck at 0 in ``!rst_n ||
       abort`` (the fill pipe is not cleared by a reset)
     - the fill pipe holds its entry for 5 cycles after a reset instead of
       1; it empties itself within 6 cycles, and a core reset lasts at least
       16 (20 in the bench), and the partial-word flags it could reach are
       cleared before the next pass
     - a core reset fired while a fill is in flight (scratch stimulus)
     - equal output hash, ``BENCH PASS``: no output changes
   * - ``rtl/slrx_mrc.sv:582``, bit 44 of ``write_data`` inverted at the
       first half load
     - a write waiting at that load would carry the flipped bit, but the
       load is a job's first step and a job starts only when the combining
       unit is idle with its last write granted
     - the ``heaviest`` run with a probe: 90 such loads, none with a write
       waiting
     - equal output hash: no output changes
   * - ``rtl/slrx_viterbi_traceback.sv:51``, ``!rst_n || cancel`` stuck at
       0 (the read flag is not cleared by a reset or an abort)
     - after an abort during the traceback reads, state and bits take one
       extra shift; the next decode clears the state, its 102 reads
       overwrite all 48 bits, and the CRC result loads only when a traceback
       completes
     - an abort aimed at the traceback reads (scratch stimulus)
     - equal output hash, ``BENCH PASS``: no output changes
   * - ``rtl/slrx_idft.sv:1144``, ``delivered_count == 2'd2`` inverted in
       slot (2, 2)
     - slot 2 of row 2 is written one cycle early with the sample that the
       next cycle writes there anyway; it would show only if row 2's output
       ended on ring slot 1 or a radix-3 pass started on an odd slot, and
       the plans of all 23 transform lengths, with output offsets 0 and 4,
       do neither
     - ``heaviest``, ``workload`` and ``two_ues``
     - equal output hashes: no output changes
   * - ``rtl/slrx_idft.sv:1072``, row 4's clear at the start of a pass
       enabled in every cycle
     - row 4 issues the read of a partial word again while the first read
       is outstanding: 9 to 391 extra reads a run, none returned after its
       word moved on, so the data stays exact and only the schedule slows
     - all twelve runs
     - ``subframe_cycles`` 14,339 against 14,336 in ``workload``, 18 cycles
       more in ``two_ues`` and 544 in ``heaviest``; every run passes

The same compare as the fourth mutant, inverted in each of the 64 slots in
turn, is caught in 32 slots and survives every run in the other 32, all of
them early writes that the next delivery overwrites. The control draw may
therefore land on another such slot.

The sixth survivor, ``rtl/slrx_xbar.sv:265`` (the crossbar's pending flag
held high), keeps the processing clock running and changes no output; the
project's gating check (``tests/unit/gating``) catches it, and no short
bench run does.

What was not done
-----------------

* No test was added. Four of the five change no output in any run we made,
  and the aimed resets and aborts that reached them needed a stimulus inside
  the design.
* The fifth is caught by a check that the workload run's cycle count equals
  the schedule's figure at each ``LANES`` value (19,473, 14,336 and 14,137,
  each seen in a scratch build). With that check the mutant fails the bench
  and the unchanged RTL passes all twelve runs, but the gating check's copy
  with a late enable runs the workload in 14,337 cycles and must pass it, so
  the two checks conflict. The choice is open.
* The bench checks no cycle timing, so a unit that loses a few cycles
  passes.
* No bench run resets or aborts the block while an inverse DFT pass or a
  traceback read is in progress.
* The twelve runs took 17.4 s together in the fourth whole run's bench
  check (its figure ``rtl_simulation_s``), and 25.8 s in the mutants check's
  own build of a continuous integration run on a loaded machine (the
  simulator's times), against the 40 s that the sign-off bench allows. A
  test added later must fit in what is left.
