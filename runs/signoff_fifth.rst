Fifth whole sign-off run: the release run
=========================================

Release 1.0 rests on this run. A clean clone of main at ``cdf5328`` was made
beside the main checkout, ``build/`` was linked to a new, empty folder under
``/var/cache``, and the README's command was run with nothing else set::

    make signoff

The flow began at 06:22:36 UTC on 2026-12-21 and reached the GDS and the
picture at 06:39:56 (17 minutes, eight layout threads). The sign-off command
then ran at five jobs for 10,030 s (2 hours 47 minutes, to about 09:27), and
the project's checks after it (`The project's checks`_). While the command
ran, the hand-off views were built and read back in the same checkout
(``runs/handoff_fourth.rst``, 06:44 to 06:54); the machine carried nothing
else heavy. The machine's used memory (``free -m``), sampled every 30 s from 07:03,
peaked at 30,808 MiB of 48,330 (08:58).

The same layout
---------------

``cdf5328`` differs from ``d4a1d0d``, the commit of the fourth whole run
(``runs/signoff_fourth.rst``), only in run records, documents and the text
of the project's own row in ``signoff/pending``. The empty build folder
rebuilt that run's files byte for byte (MD5): the synthesized netlist
``build/synth/slrx.v``, ``3_place.def``, ``4_cts.def``, ``5_route.def``,
``final.def`` and ``final.v``. The routed picture is the committed one pixel
for pixel (``make picture``'s resize, compared by ImageMagick).

Results
-------

The command printed (``build/signoff/slrx/`` of that checkout)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 67 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 152 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  placement    4 of 4 items passed, 1124 s
    PASS  grid         7 of 7 items passed, 2252 s
    PASS  coverage     3 of 3 items passed, 2305 s
    PASS  equiv        6 of 6 items passed, 2864 s
    PASS  bench        16 of 16 items passed, 3450 s
    PASS  lvs          7 of 7 items passed, 4044 s
    PASS  crossings    4 of 4 items passed, 4546 s
    PASS  electrical   13 of 13 items passed, 5798 s
    PASS  parasitics   3 of 3 items passed, 5815 s
    PASS  slack        45 of 45 items passed, 5826 s
    PASS  corners      11 of 11 items passed, 5826 s
    PASS  power        4 of 4 items passed, 6135 s
    PASS  macros       11 of 11 items passed, 6557 s
    PASS  ir           2 of 2 items passed, 6589 s
    PASS  gatesim      24 of 24 items passed, 6800 s
    PASS  rtl          7 of 7 items passed, 7840 s
    PASS  exceptions   3 of 3 items passed, 8462 s
    PASS  constrained  19 of 19 items passed, 8464 s
    PASS  clocks       16 of 16 items passed, 8464 s
    PASS  sdc          21 of 21 items passed, 8465 s
    PASS  routing      6 of 6 items passed, 9658 s
    PASS  drc          3 of 3 items passed, 9936 s
    PASS  mutants      2 of 2 items passed, 10030 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

    SIGNOFF PASS slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two checks that the fourth whole run could not apply passed here: ``lock``
(the checkout sat beside the locked copy that the command compares with) and
``record`` (the run was made without ``--record``, so its figures were
compared with ``runs/signoff.csv`` of the fourth run, and all 20 lay within
the bar). ``runs/signoff.csv`` is unchanged. The run was made without
``--release``: the project's own row ``clock_skew`` stands in
``signoff/pending``, and the release bars allow no open item.

Every figure of ``report.json`` equals the fourth whole run's but one, the
bench's simulation time (``rtl_simulation_s`` 14.4 s against 17.4 s). The
worst slacks below are the ``worst`` lines of the timing sessions' own tables
(``timing/MODE/CORNER/sta.tsv``), the same in both runs.

.. list-table:: Worst slack of each mode and corner (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +32.3
     - +22.0
   * - func, TT
     - +180.8
     - +17.3
   * - func, FF
     - +258.8
     - +8.5
   * - shift, SS
     - +2,014.8
     - +22.0
   * - shift, TT
     - +2,153.3
     - +17.3
   * - shift, FF
     - +2,205.7
     - +8.5

Other figures of the run (``report.json``):

* goals: die 393.444 x 282.96 um, 111,328.9 um2; core 389.124 x 278.64 um;
  subframe 14,336 cycles against at most 17,000.
* size: 151,276 cells after synthesis; 190,296 cells placed, 49.9%
  utilization; 30,695.3 um2 of cells and 23,046.24 um2 of memories.
* clocks: register clock slew at most 42.1 ps at the typical corner
  (``u_llr_port.m_axis_tdata[21]``), 0 of 32,843 pins over 60 ps; in
  ``func``, port registers of ``core_clk`` at most 41.0 ps from the mean at
  the slow corner (``u_llr_port.overlap_due``, window 47.1 ps), 26.7 ps
  typical and 19.8 ps fast; ``core_clk`` mean arrival 381.0 ps slow, 288.8
  typical, 236.1 fast. The figure ``port_skew_ns`` (57.1 ps) is the ``shift``
  mode's, against that mode's window of 250 ps.
* bench: 16 of 16 items, ``subframe_cycles`` 14,336 on the RTL (smallest and
  largest of the runs alike); gate-level: 24 of 24.
* coverage: lines 94.7%, branches 93.4%.
* mutants: 86.7% of the general draw (26 of 30) and 90.0% of the control
  draw (18 of 20); the six survivors are those of ``runs/mutants_fourth.rst``:
  ``rtl/slrx_idft.sv:1036``, ``rtl/slrx_mrc.sv:582``,
  ``rtl/slrx_xbar.sv:265``, ``rtl/slrx_viterbi_traceback.sv:51``,
  ``rtl/slrx_idft.sv:1144`` and ``rtl/slrx_idft.sv:1072``.
* power: 67.73 mW on the workload at the typical corner (the check's total;
  37.47 mW of it the memories' stated power, an estimate).
* ir: worst drop 9.7 mV (1.39%) on ``VDD`` and 10.1 mV (1.45%) on ``VSS``,
  both near (286.3, 232.0) um, fed at the 135 points of
  ``signoff/slrx_sources.toml`` on each rail (estimates, on the memories'
  stated power).
* drc: 232 of the die's 1,160 windows, no marker beyond the 16 rules that
  stock blocks break (189,618 markers there, not judged).
* routing: no open, short or rule violation; 2,606,531 um of wire,
  2,410,965 vias, nothing on M1, M8 or M9.
* equivalence to the RTL: 1,862 of 100,796 compare points rest on 20,000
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
     - PASS, 8 chains of 4,104 and 4,105 flops, 8,338 shift cycles
   * - four-state reset check
     - PASS
   * - floorplan and chains (``scripts/check_floorplan.py`` on ``final.def``)
     - PASS, 89 checks, 1 lockup latch
   * - Vt and gating (``scripts/check_cells.py`` on ``final.v``)
     - PASS, 190,296 standard cells, 36,584 SLVT (19.2%, at most 28%),
       32,611 of 32,842 flops behind a clock gate (99.3%, at least 85%)
   * - clock report (``scripts/report_clocks.py``)
     - FAIL, ``core_clk`` skew 96.0 ps slow and 58.1 ps fast, ``cfg_clk``
       2.8 and 3.8 ps, limit 70 ps; hold cells: scan 2,561, memory 1,460,
       functional 5,361, all 9,382 (pending row ``clock_skew``)
   * - idle power (``scripts/idle_power.py``)
     - PASS, 13.5% (4.170 of 30.828 mW, typical corner), limit 15%

The project's checks ran from about 09:27 to 09:44:35 UTC, so the whole
``make signoff`` took 3 hours 22 minutes. It ended with status 2, from the
clock report alone: every other project check passed.

Bump plan twice as sparse
-------------------------

The machine was replaced after the run, and its build folder went with it.
The same clone of ``cdf5328`` was linked to a new, empty build folder and
rebuilt with ``make gds`` (eight layout threads, 09:56 to 10:14:36 UTC on
2026-12-21). Its routed picture (``make build/flow/final.png``), resized as
``make picture`` resizes it, is the committed picture pixel for pixel
(ImageMagick, 0 pixels differ). On that database, side by side from
10:14:44:

* ``make signoff-scripts LAYOUT_THREADS=4`` printed the figures of `The
  project's checks`_ again, one for one (the clock report's ``core_clk``
  skew 96.0 ps failing as before), and ``make signoff-scripts-bad
  LAYOUT_THREADS=4`` ended with status 0: the scan flush with chain 3
  broken, the clock report with a bank clocked late and the idle power with
  the full-load activity in the idle window each failed as meant. All of it
  ended by 10:37:39.
* The bump plan twice as sparse in each direction, written by the script
  that the first hand-off used (``runs/handoff_first.rst``), went through
  one ``--only ir`` run in the same checkout::

      python3 scripts/handoff_sparse_sources.py build/flow/final.def --out SPARSE.toml
      signoff run signoff/slrx.toml --only ir --out OUT -j 4 -D power_sources=SPARSE.toml

  The plan has 15 ``VDD`` bumps (45 points) and 10 ``VSS`` bumps (30
  points). The check ran for 2,783 s and printed::

      FAIL  ir           1 of 2 items passed, 2783 s
              fail drop/VSS: 4.136 % (at most 3), 29 mV at clkbuf_leaf_0_core_clk (132.516, 19.44)

  and in ``report.json`` ``drop/VDD: 2.6611 % (at most 3), 18.6 mV at
  rebuffer2468 (286.335, 231.93)``. The machine's used memory peaked at
  15,635 MiB (10:31) with the project's checks beside it.

.. list-table:: Static drop at full load on the release layout (estimates, the memories' stated power)
   :header-rows: 1

   * - bump plan
     - bumps, ``VDD`` and ``VSS``
     - ``VDD``
     - ``VSS``
   * - sign-off, 43.2 um across and 50.4 um along
     - 45 and 45
     - 1.39% (9.7 mV)
     - 1.45% (10.1 mV)
   * - twice as sparse, 86.4 um across and 100.8 um along
     - 15 and 10
     - 2.66% (18.6 mV)
     - 4.14% (29.0 mV)

The sparse plan breaks the 3% limit on ``VSS`` by 1.14 points and leaves
the SoC 0.34 points on ``VDD``. Its worst ``VSS`` point is a ``core_clk``
leaf buffer on the south edge, 80 um from the nearest ``VSS`` feed point,
since the plan's ``VSS`` rows lie at about 97 to 109 um and 198 to 210 um
from the south edge; its worst ``VDD`` point is the hot spot of the sign-off
plan, near (286.3, 232.0) um. On the first hand-off's database the same
plan gave 2.18% and 4.30%.

Not run
-------

* ``--release`` was not passed (see Results).
* The views were not read in a second timer.
