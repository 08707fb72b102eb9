Release 1.1
===========

Release 1.1 of ``slrx`` is the commit on main whose message begins
"Release 1.1", tagged ``release-1.1``. It rests on the sixth whole sign-off
run (``runs/signoff_sixth.rst``): a clean clone of main at ``66ee3d8``, with
``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record`` from 23:11 UTC on 2026-12-21 to 01:20 UTC on
2026-12-22. The sign-off command's last line was::

    SIGNOFF PASS slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The commits after ``66ee3d8`` up to the release change the floorplan
check's chain trace (``scripts/check_floorplan.py``), documents, run
records, ``runs/signoff.csv`` as that run wrote it, and the text of the
project's row in ``signoff/pending``. The flow reads none of them, so a
clean checkout of the release builds the same RTL, netlist and layout as
that run.

The sign-off command passed every check that applies. The block is not
signed off while the project's own row ``clock_skew`` stands in
``signoff/pending`` (see Open at the release), because the clock report of
the same run failed on it. The run was made without ``--release``, whose
bars allow no open item.

Release 1.0 (tag ``release-1.0``) stays as it was made.

Changes from release 1.0
------------------------

* SCI format 1 with fewer than 8 subchannels: the fields after the
  frequency field are taken where they lie, so I_MCS and the modulation are
  right at every pool size.
* A decode passes only when its CRC holds and at least 48 of the 144
  rate-recovery sums are non-zero. A PSCCH with too little soft input, or an
  empty candidate, no longer yields the all-zero SCI and a packet.
* ``CFAR_PASSES``, ``SCI_OK``, ``SCI_FAILED`` and ``IRQ_STATUS`` bit 1 count
  each unit result, also one that comes at the edge of a subframe start, so
  an SCI beat sent at an abort is counted.
* The symbol-0 and symbol-1 powers sum the groups that are written, so beats
  dropped by an early ``tlast`` no longer change the gain.
* The shift mode times ``scan_en`` as an input under the tester budget.
* The repair on the routed database holds slews 10% under their limits.
* The bench has four new cases for these repairs, and the documents state
  the block's behaviour at the ports more fully.

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, with the memory and clock gate wrappers
     - ``rtl/``, listed in ``rtl/files.f``
   * - simulation models of the memories and the clock gate
     - ``sim/``
   * - the self-checking top-level bench
     - ``tb/``
   * - generated test cases, unit benches, the four-state reset check
     - ``tests/``
   * - the bit-exact reference model and its tests
     - ``model/``
   * - constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - floorplan, power grid, scan, placement, clock tree, routing, fill,
       GDS, picture and hand-off scripts
     - ``flow/``, ``Makefile``
   * - tool includes, the synthesis script and the tool versions
     - ``tools/``
   * - the sign-off configuration, the specification's limits, the supply
       feed points and the open row
     - ``signoff/``
   * - the project's checks (scan flush, clock report, idle power,
       floorplan, cells), the pin table and feed point generators, the CI
       runner
     - ``scripts/``, ``.ci/run``
   * - specification, unit descriptions, interface, floorplan and clocking,
       integration notes, design review, this page
     - ``doc/``
   * - run records and the recorded sign-off figures
     - ``runs/``

The hand-off views are built files and are not committed. ``make handoff``
writes into ``build/handoff/``, from the final database:

* ``slrx.gds``: the merged layout;
* ``slrx.lef``: the abstract with pins on their edges and layers,
  obstructions and the M9 supply straps as pins;
* ``slrx_slow.lib`` and ``slrx_fast.lib``: timing views of the routed block
  with its extracted wires;
* ``slrx.v`` and ``slrx_supplies.v``: the final netlist without and with
  supply connections;
* ``slrx_slow.spef`` and ``slrx_fast.spef``: extracted parasitics;
* ``slrx_func_slow.sdc``, ``slrx_func_fast.sdc``, ``slrx_shift_slow.sdc``
  and ``slrx_shift_fast.sdc``: each mode's constraints at each corner as
  plain SDC with numbers.

``make handoff-check`` reads them back, and ``doc/integration.rst``
describes them.

What was run
------------

* Release 1.1's run (``runs/signoff_sixth.rst``): ``make signoff
  SIGNOFF_ARGS=--record`` on a clean clone of ``66ee3d8`` with an empty
  build folder. The flow took 7 minutes; the sign-off command ran every
  check at five jobs in 1 hour 45 minutes, 28 passed and six had nothing to
  judge (``record`` wrote the figures rather than compare them). The
  project's checks then ran on the same final netlist and database: scan
  flush, four-state reset check, Vt and gating and idle power passed; the
  floorplan check failed on the search bound of its chain trace, and passed
  on the same database once the bound was removed; the clock report failed
  on the ``core_clk`` skew, so ``make signoff`` ended with status 2.
* ``make signoff-scripts-bad LAYOUT_THREADS=4`` in the same checkout after
  the run, with the floorplan check of ``1734ccb``: the scan flush with
  chain 3 broken, the clock report with a bank clocked late and the idle
  power with the full-load activity in the idle window each failed as
  meant, and the make ended with status 0.
* ``make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4`` in the
  same checkout while the command ran (``runs/handoff_fifth.rst``): every
  view built, each read back in a fresh session of the timer, the bad
  inputs caught.
* The bump plan twice as sparse, in one ``signoff run --only ir`` with its
  own feed points in the same checkout after the run: ``VDD`` 2.12%,
  ``VSS`` 4.32%, over the 3% limit.
* Before the run, on the same layout in another clone, the sign-off
  command's timing checks (``--only`` with their own ``--out``); on the
  layout before the slew margin was raised they failed electrical on one
  pin (0.3203 ns against 0.32).
* The bench's four new cases, each failing on release 1.0's RTL and passing
  on the repaired RTL (``runs/signoff_sixth.rst``).
* CI: ``.ci/run`` on a clean clone of ``66ee3d8`` with an empty ``HOME``,
  from 23:22 UTC on 2026-12-21: all 7 steps passed in 995 s (model tests,
  unit benches, the four-state reset check and its bad input, the flow
  through global placement, and the sign-off command's design, bench,
  coverage and mutants checks). On a clean clone of ``1734ccb``, from 01:21
  UTC on 2026-12-22, all 7 passed again in 1,173 s.

What was not run
----------------

* ``signoff run signoff/slrx.toml --release``: the release bars allow no
  open item, and the project's row ``clock_skew`` is open.
* No [[fault]] is listed, so the sign-off command planted no project fault;
  the project's checks were seen to fail on their bad inputs by ``make
  signoff-scripts-bad`` and by CI's flow step (the floorplan check), not
  inside the run.
* The equivalence of the RTL and the final netlist rests for 1,914 of its
  100,976 compare points on 20,000 random cycles rather than a proof (the
  note of the sign-off command's ``rtl`` check, which passed).
* The views were read in one timer only, and LVS of ``slrx_supplies.v`` was
  not run.
* Timing through the memories and all power and drop figures rest on the
  memories' typical-only views and stated power: they are estimates.
* Two figures of the interface, the end of a subframe with decodes but no
  LLR packet (``26 - c`` cycles after the last decode) and the single edge
  on the SCI stream after an aborting first beat, were derived from the RTL
  and not simulated; the end of a subframe with no decode at all has no
  cycle figure.

Open at the release
-------------------

* ``core_clk`` skew is 97.1 ps at the slow corner and 73.0 ps at the fast
  one (flops only) against the clock tree's own target of 70 ps
  (``signoff/pending``, row ``clock_skew``; four attempts on release 1.0's
  layout in ``runs/closure_layouts.rst``). Timing, the port window and the
  register clock slew are met in every mode and corner.
* Six mutants survive the bench, within the bars (26 of 30, 18 of 20);
  ``runs/mutants_fourth.rst`` gives what each changes and why no test was
  added. The bench checks little cycle timing, and no run resets or aborts
  the block during an inverse DFT pass or a traceback read.
* A bump plan twice as sparse in each direction drops 4.32% (30.2 mV) on
  ``VSS``, over the 3% limit, and 2.12% on ``VDD`` (estimates); the SoC must
  keep the sign-off bump pitch (``doc/integration.rst``, Power).
* The heaviest decode case (ten UEs) takes 29,266 cycles at the 1,200-cycle
  symbol spacing, over the 17,000 of the bound but within the turbo
  decoder's 31,875; it is not part of the bound.
* The block has 149,326 cells after synthesis at ``LANES`` = 2, about three
  times the planned 52,000 (an estimate), within the sign-off ceiling of
  156,000.
