Sixth whole sign-off run: the repaired block
============================================

Release 1.0 had four faults of the RTL and a shift mode that timed less than
its constraints said. The repairs change the RTL and the constraints, so the
block was laid out once more on the fixed outline and signed off again.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault in release 1.0
     - cause
     - repair (commit)
   * - SCI format 1 with fewer than 8 subchannels read I_MCS from the wrong
       bits, so the packet had the wrong modulation and every LLR was wrong
     - the fields after the narrower frequency field were aligned with a
       left shift, moving them down instead of up
     - a right shift by the difference (``8aea462``)
   * - a PSCCH with every rate-recovery sum at zero (too weak for the LLR
       shift, or an empty candidate on noise) decoded as the all-zero SCI,
       whose CRC passes, and sent an SCI beat and a packet of noise LLRs
     - every branch metric zero, every compare keeps the even predecessor,
       and the CRC of the all-zero block is zero
     - a decode passes only with its CRC and at least 48 non-zero sums of
       the 144, as many as the block has bits; the model does the same
       (``8aea462``)
   * - an SCI beat that went out at the edge of an aborting start was not
       counted in ``SCI_OK`` nor flagged in ``IRQ_STATUS`` bit 1
     - the counters took the decoder's result only in the sequencer's
       waiting state, which the start left at that very edge
     - ``CFAR_PASSES``, ``SCI_OK``, ``SCI_FAILED`` and the SCI-found event
       take each result as the unit gives it, once (``8aea462``)
   * - beats of a group that an early ``tlast`` dropped still added into the
       symbol-0 and symbol-1 powers and so into the gain
     - each beat's energy was added as it arrived
     - a group's energy adds in when the group is written; the model does
       the same (``8aea462``)
   * - the ``scan_en`` tree was timed in no mode
     - the shift constraints held ``scan_en`` high by case analysis
     - ``scan_en`` is an input of the shift mode under the 2 ns tester
       budget (``ab192a9``)

Each of the four RTL faults has a test in the top-level bench (``c086bb1``,
``tb/README.rst``): ``few_subchannels`` (pools of five and three
subchannels), ``silent_pscch`` (a PSCCH at amplitude 500 with a PSCCH LLR
shift of 7, every sum zero), ``sci_at_abort`` (the next subframe's first
beat taken at T - 2, T - 1 and T, where T is the edge at which the SCI valid
rises) and ``short_symbol0`` (symbol 0 three beats long). Each was run with
the simulator on release 1.0 with the new bench and cases copied in, and on
the repaired RTL:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.0
     - repaired
   * - ``few_subchannels``
     - BENCH FAIL, first LLR beat ``0417ee7e171f7df`` against
       ``08185f3b179e7df`` (``tuser`` 0x41 for 0x81)
     - BENCH PASS, 56,485 cycles alone
   * - ``silent_pscch``
     - BENCH FAIL, 9 SCI beats and 810 LLR beats against 1 and 720
     - BENCH PASS, 53,177 cycles alone
   * - ``sci_at_abort``
     - BENCH FAIL, at T - 1 one SCI beat with ``SCI_OK`` + 0 and
       ``IRQ_STATUS`` 0x4
     - BENCH PASS, ``SCI_OK`` + 1 and ``IRQ_STATUS`` 0x6 at T - 1
   * - ``short_symbol0``
     - BENCH FAIL, 89 LLR beats of symbol 0 differ
     - BENCH PASS, both gains 16384

The sign-off command runs at most twelve bench runs, and the list already
held twelve, so the four cases are played after a core reset at the end of
``large_and_small``, ``false_alarm``, ``overrun`` and ``zeros_over_ones``.
The sign-off command's bench check, run on a worktree of release 1.0 with
the new bench and cases, failed exactly those four runs. Two of the cases
depart from the fault reports' settings: ``few_subchannels`` runs at the
default ``SCALING`` 0x877D and CFAR rank 7 (at 0x307C 90% of its LLRs
saturate), and the PSCCH of ``silent_pscch`` carries SCI 0x9E322800, since
the model's transmitter cannot set the reserved bit of 0x9E322900.

Regenerating the cases from the repaired model changed one expectation of
release 1.0: the all-ones subframe of ``zeros_over_ones`` had expected ten
SCIs of zeros and ten QPSK packets, which now fail their decodes.

Layouts
-------

The flow ran from synthesis on the fixed outline in a clone of ``ab192a9``
(eight layout threads). Synthesis gave 149,335 cells. The sign-off command's
timing checks on that layout (``--only`` with its own ``--out``) passed
slack (45 of 45), clocks, sdc, constrained, exceptions and corners, and
failed electrical on one pin::

    FAIL  electrical   11 of 13 items passed, 1069 s
            fail slew/func/SS: 1 pins over; worst hold109986/Y 0.3203 ns (at most 0.32)

``hold109986`` is a hold buffer on an input pin of bank 7. The repair on the
routed database holds each slew 5% under its limit (0.304 ns) on the
router's own extraction, and the sign-off extraction put this one at least
5.4% above that. The margin was raised to 10% (``66ee3d8``), which only the
repair after detailed routing uses. The flow ran again from the floorplan,
since every stage reads the settings, and gave the same timing reports up
to global routing; the rerouted layout passed:

.. list-table::
   :header-rows: 1

   * - layout
     - routed cells
     - setup (ps, SS)
     - hold (ps, FF)
     - electrical
   * - slew margin 5%
     - 200,575
     - +35.5
     - +9.6
     - 1 pin at 0.3203 ns, FAIL
   * - slew margin 10%
     - 200,598
     - +35.5
     - +9.6
     - PASS

In the shift mode the ``scan_en`` tree is now the worst setup path at every
corner. On the first layout it had at least +1,241.5 ps of setup (SS, the
test pin of bank 7's clock gate); on the second, which is the whole run's,
its 34,716 endpoints have at least +1,435.3 ps (SS, the test pin of the
channel estimator's gate), +1,781.4 (TT) and +1,963.1 (FF) of setup and
+32.3 ps (SS) and +34.0 ps (FF) of hold. Release 1.0's shift mode, which
held ``scan_en`` constant, had +2,014.8 ps of setup at SS.

The whole run
-------------

A clean clone of main at ``66ee3d8`` was made beside the main checkout,
``build/`` was linked to a new, empty folder under ``/var/cache``, and the
README's command was run with the figures to be recorded::

    make signoff SIGNOFF_ARGS=--record

The flow began at 23:11:59 UTC on 2026-12-21 and reached the GDS and the
picture at 23:19:24 (eight layout threads). Its synthesized netlist,
``final.def`` and ``final.v`` are byte for byte (MD5) those of the second
layout above. The sign-off command then ran at five jobs for 6,314 s (to
01:04:41 on 2026-12-22), and the project's checks after it. Beside the
command ran the hand-off views (``runs/handoff_fifth.rst``, 23:19 to 23:27)
and CI on another clone (23:22 to 23:39). The machine's used memory, sampled
every 30 s, peaked at 38,834 MiB with all three (23:27) and at 33,566 MiB
with the command alone (00:09).

The command printed (``build/signoff/slrx/`` of that checkout)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  lvs          7 of 7 items passed, 458 s
    PASS  placement    4 of 4 items passed, 596 s
    PASS  equiv        6 of 6 items passed, 676 s
    PASS  grid         7 of 7 items passed, 1087 s
    PASS  crossings    6 of 6 items passed, 1623 s
    PASS  bench        16 of 16 items passed, 2535 s
    PASS  coverage     3 of 3 items passed, 2598 s
    PASS  electrical   13 of 13 items passed, 3115 s
    PASS  parasitics   3 of 3 items passed, 3123 s
    PASS  slack        45 of 45 items passed, 3129 s
    PASS  corners      11 of 11 items passed, 3129 s
    PASS  macros       11 of 11 items passed, 3270 s
    PASS  power        4 of 4 items passed, 3741 s
    PASS  ir           2 of 2 items passed, 3901 s
    PASS  exceptions   3 of 3 items passed, 4762 s
    PASS  constrained  19 of 19 items passed, 4765 s
    PASS  clocks       16 of 16 items passed, 4765 s
    PASS  sdc          21 of 21 items passed, 4766 s
    PASS  gatesim      24 of 24 items passed, 4828 s
    PASS  rtl          7 of 7 items passed, 5523 s
    PASS  routing      6 of 6 items passed, 5599 s
    PASS  drc          3 of 3 items passed, 6248 s
    PASS  mutants      2 of 2 items passed, 6314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the one that run wrote. Against release 1.0's
record, the timed endpoints rose from 139,164 to 173,944, most of them the
34,716 ``scan_en`` endpoints of the shift mode, and the count of
exceptions went from 7 to 6, each of the six with its reason and its
paths (the ``exceptions`` check). The run was made without
``--release``: the project's own row ``clock_skew`` stands in
``signoff/pending``, and the release bars allow no open item.

.. list-table:: Worst slack of each mode and corner (ps), ``report.json``
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +35.5
     - +27.6
   * - func, TT
     - +188.2
     - +16.9
   * - func, FF
     - +250.3
     - +9.6
   * - shift, SS
     - +1,435.3
     - +27.6
   * - shift, TT
     - +1,781.4
     - +16.9
   * - shift, FF
     - +1,963.1
     - +9.6

Other figures of the run (``report.json``):

* goals: die 393.444 x 282.96 um, 111,328.9 um2; core 389.124 x 278.64 um;
  subframe 14,336 cycles against at most 17,000.
* size: 149,326 cells after synthesis (148,195 with buffers and ties aside,
  against at most 156,000), 32,857 registers; 189,868 cells placed, 49.8%
  utilization; 30,643.7 um2 of cells and 23,046.24 um2 of memories.
* clocks: register clock slew at most 48.5 ps at the typical corner
  (``u_viterbi.u_sums.sums[500]``), 0 of 32,858 pins over 60 ps; in
  ``func``, port registers of ``core_clk`` at most 40.9 ps from the mean at
  the slow corner (``u_llr_port.m_axis_tvalid``, window 47.1 ps), 34.9 ps
  typical and 34.0 ps fast; ``core_clk`` mean arrival 365.4 ps slow, 277.0
  typical, 226.5 fast.
* electrical: worst slew 0.2969 ns at ``hold109994/Y`` (SS, limit 0.32).
* bench: 16 of 16 items, ``subframe_cycles`` 14,336; gate-level: 24 of 24.
* coverage: lines 94.8%, branches 93.8%.
* mutants: 86.7% of the general draw (26 of 30) and 90.0% of the control
  draw (18 of 20); the six survivors are those of release 1.0's run
  (``runs/mutants_fourth.rst``).
* power: 67.57 mW on the workload at the typical corner, 37.47 mW of it the
  memories' stated power (estimate).
* ir: worst drop 6.77 mV (0.97%) on ``VDD`` at bank 7's memory (374.7,
  238.7) um and 7.67 mV (1.10%) on ``VSS`` at a ``core_clk`` leaf buffer
  (200.6, 3.8) um, fed at the 135 points of ``signoff/slrx_sources.toml`` on
  each rail (estimates).
* drc: 232 of the die's 1,160 windows, no marker beyond the 17 rules that
  stock blocks break (196,052 markers there, not judged).
* routing: no open, short or rule violation on 203,634 signal nets;
  2,656,094 um of wire, 2,433,832 vias, nothing on M1, M8 or M9.
* equivalence to the RTL: 1,914 of 100,976 compare points rest on 20,000
  random cycles rather than the proof (the ``rtl`` check's note).

The project's checks
--------------------

``make signoff`` ran them after the command, on the run's final netlist and
database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``scripts/scan_flush.py``)
     - PASS, 8 chains of 4,106 and 4,107 flops, 8,342 shift cycles
   * - four-state reset check
     - PASS
   * - floorplan and chains (``scripts/check_floorplan.py`` on ``final.def``)
     - FAIL, 2 of 89 missed: chain 4 not traced from one flop to the next,
       288 flops on no chain; PASS with 89 checks once the trace's bound
       was removed (``1734ccb``), on the same files
   * - Vt and gating (``scripts/check_cells.py`` on ``final.v``)
     - PASS, 189,868 standard cells, 43,614 SLVT (23.0%, at most 28%),
       32,639 of 32,857 flops behind a clock gate (99.3%, at least 85%)
   * - clock report (``scripts/report_clocks.py``)
     - FAIL, ``core_clk`` skew 97.1 ps slow and 73.0 ps fast, ``cfg_clk``
       4.6 and 4.8 ps, limit 70 ps; hold cells: scan 2,540, memory 1,114,
       functional 7,297, all 10,951 (pending row ``clock_skew``)
   * - idle power (``scripts/idle_power.py``)
     - PASS, 13.4% (4.114 of 30.671 mW, typical corner), limit 15%

The floorplan check's chain trace followed buffers and inverters from each
chain cell's output and gave up after 64 nets. On this layout the output of
one flop of chain 4 also feeds functional logic through more of the
repair's buffers than that, so the trace stopped short of the next SI pin
and counted the rest of the chain as off it. The scan flush, which shifts a
pattern through the netlist, passed on every chain. Without the bound the
check passes on the run's ``final.def`` and still fails its bad input, with
chain 5 broken among six misses.

The clock report's skew at the fast corner is now over the target too (58.1
ps on release 1.0's layout). No attempt on the skew was made on this layout.

The project's checks ran from about 01:05 to 01:20:53 UTC, so the whole
``make signoff`` took 2 hours 9 minutes. It ended with status 2, from the
floorplan check and the clock report. In the same checkout after
``1734ccb``, the floorplan check on the run's files printed ``CHECK
FLOORPLAN PASS: 89 checks``, and ``make signoff-scripts-bad
LAYOUT_THREADS=4`` (01:21 to 01:23 UTC) ended with status 0, each of its
checks failing on its bad input.

Bump plan twice as sparse
-------------------------

After the run, in the same checkout, the bump plan twice as sparse in each
direction went through one ``--only ir`` run with feed points written by the
script that the first hand-off used (01:12 to 01:46 UTC, four jobs)::

    python3 scripts/handoff_sparse_sources.py build/flow/final.def --out build/sparse_sources.toml
    signoff run signoff/slrx.toml --only ir --out build/signoff-sparse -j 4 -D power_sources=build/sparse_sources.toml

The plan has 15 ``VDD`` bumps (45 points) and 10 ``VSS`` bumps (30
points)::

    FAIL  ir           1 of 2 items passed, 1999 s
            fail drop/VSS: 4.3181 % (at most 3), 30.2 mV at clkbuf_leaf_2_core_clk (200.61, 3.78)

``VDD`` dropped 2.1163% (14.8 mV) at ``clkbuf_0__034903_`` (201.2, 4.1) um.
Both are estimates on the memories' stated power. On release 1.0's layout
the same plan gave 2.66% and 4.14%.

Not run
-------

* ``--release``, for the open row ``clock_skew``.
* The views in a second timer, and LVS of ``slrx_supplies.v``.
