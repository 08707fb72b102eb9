Release 1.0
===========

Release 1.0 of ``slrx`` is the commit on main whose message begins
"Release 1.0", tagged ``release-1.0``. It
rests on the fifth whole sign-off run (``runs/signoff_fifth.rst``): a clean
clone of main at ``cdf5328``, with ``build/`` linked to an empty folder, ran
``make signoff`` as the README gives it, from 06:22 to 09:44 UTC on
2026-12-21. The sign-off command's last line was::

    SIGNOFF PASS slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commits after ``cdf5328`` up to the release change only documents and
run records (``README.md``, ``doc/``, ``runs/``). The flow reads none of
them, and ``runs/signoff.csv``, the one file there that the sign-off command
reads, is unchanged, so a clean checkout of the release builds the same RTL,
netlist and layout as that run. The run's layout is, byte for
byte, that of the fourth whole run (``runs/signoff_fourth.rst``).

The sign-off command passed every check. The block is not signed off while
the project's own row ``clock_skew`` stands in ``signoff/pending`` (see Open
at the release), because the clock report of the same run failed on it. The
run was made without ``--release``, whose bars allow no open item.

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

* The release run (``runs/signoff_fifth.rst``): ``make signoff`` on a
  clean clone of ``cdf5328`` with an empty build folder. The flow (17
  minutes) rebuilt the fourth whole run's netlist and layout byte for byte;
  the sign-off command ran every check at five jobs in 2 hours 47 minutes,
  29 passed and five had nothing to judge; the ``lock`` check compared the
  limits with their locked copy and the ``record`` check all 20 recorded
  figures with ``runs/signoff.csv``. The project's checks then ran on the
  same final netlist and database: scan flush, four-state reset check,
  floorplan and chains, Vt and gating and idle power passed, and the clock
  report failed on the ``core_clk`` skew alone, so ``make signoff`` ended
  with status 2.
* ``make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4`` in the
  same checkout while the command ran (``runs/handoff_fourth.rst``): every
  view built, each read back in a fresh session of the timer, both bad
  inputs caught; the views are those of ``runs/handoff_third.rst`` byte for
  byte but for dates.
* After the machine was replaced, ``make gds`` in the same checkout with a
  new, empty build folder (``runs/signoff_fifth.rst``, Bump plan twice as
  sparse): the routed picture came out as the committed one pixel for pixel.
  On that database ``make signoff-scripts`` gave the release run's figures
  again, ``make signoff-scripts-bad`` saw each project check fail on its bad
  input, and the bump plan twice as sparse ran in one ``signoff run --only
  ir`` with its own feed points: ``VDD`` 2.66%, ``VSS`` 4.14%, over the 3%
  limit.
* CI: ``.ci/run`` on a clean clone of ``afbe627``, which differs from the
  release commit only in ``README.md`` and ``doc/``, with an empty ``HOME``,
  from 11:12 UTC on 2026-12-21: all 7 steps passed in 1,257 s (model tests,
  unit benches, the four-state reset check and its bad input, the flow
  through global placement, and the sign-off command's design, bench,
  coverage and mutants checks; its ``lock`` check had no locked copy beside
  that clone and judged nothing).

What was not run
----------------

* ``signoff run signoff/slrx.toml --release``: the release bars allow no
  open item, and the project's row ``clock_skew`` is open.
* No [[fault]] is listed, so the sign-off command planted no project fault;
  the project's checks were seen to fail on their bad inputs by ``make
  signoff-scripts-bad`` on the rebuilt layout, not inside the release run.
* The equivalence of the RTL and the final netlist rests for 1,862 of its
  100,796 compare points on 20,000 random cycles rather than a proof (the
  note of the sign-off command's ``rtl`` check, which passed).
* The views were read in one timer only, and LVS of ``slrx_supplies.v`` was
  not run.
* Timing through the memories and all power and drop figures rest on the
  memories' typical-only views and stated power: they are estimates.

Open at the release
-------------------

* ``core_clk`` skew is 96.0 ps at the slow corner (58.1 ps at the fast one,
  flops only) against the clock tree's own target of 70 ps
  (``signoff/pending``, row ``clock_skew``; four attempts in
  ``runs/closure_layouts.rst``). Timing, the port window and the register
  clock slew are met in every mode and corner.
* Six mutants survive the bench, within the bars (26 of 30, 18 of 20);
  ``runs/mutants_fourth.rst`` gives what each changes and why no test was
  added. The bench checks no cycle timing, and no run resets or aborts the
  block during an inverse DFT pass or a traceback read.
* A bump plan twice as sparse in each direction drops 4.14% (29.0 mV) on
  ``VSS``, over the 3% limit, and 2.66% on ``VDD`` (estimates); the SoC must
  keep the sign-off bump pitch (``doc/integration.rst``, Power).
* The heaviest decode case (ten UEs) takes 29,266 cycles at the 1,200-cycle
  symbol spacing, over the 17,000 of the bound but within the turbo
  decoder's 31,875; it is not part of the bound.
* The block has 151,276 cells after synthesis at ``LANES`` = 2, about three
  times the planned 52,000 (an estimate), within the sign-off ceiling of
  156,000.
