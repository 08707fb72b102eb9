Third whole sign-off run
========================

We made a checkout of main in a folder of its own, with ``build/`` linked to
an empty folder, and ran::

    make signoff SIGNOFF_ARGS=--record

The flow's stages are stamped by the content of their inputs, and three
commits followed one another in the same checkout and build folder before
the sign-off command ran to its end:

* ``4c712ec`` (19:56 UTC): synthesis, floorplan, scan and placement from the
  empty folder; the tree stage stopped on a line left in the script.
* ``08a9348`` and ``df6133a`` (20:06 and 20:28): the tree stage and all after
  it again, since ``flow/cts.tcl`` changed; the earlier stages' inputs had
  not, so make kept them. The sign-off command was stopped twice, at 20:27
  (T6's clock slew, ``runs/closure_layouts.rst``) and at 20:48, before any
  timing check had reported.
* ``aed81fc`` (20:49): only ``signoff/pending`` changed, so make went straight
  to the sign-off command, which this record reports.

A clean checkout of ``aed81fc`` builds the same files: the synthesis,
floorplan, scan and placement inputs are those of ``4c712ec``, and the
later stages' those of ``df6133a``. The final layout is trial T7.

Results
-------

The command took 2 hours 51 minutes (20:49 to 23:40 UTC) at five jobs, and
printed (``build/signoff/slrx/`` of that checkout)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 163 s
    PASS  placement    4 of 4 items passed, 389 s
    PASS  grid         7 of 7 items passed, 790 s
    PASS  lvs          7 of 7 items passed, 3111 s
    PASS  equiv        6 of 6 items passed, 3119 s
    PASS  coverage     3 of 3 items passed, 4169 s
    PASS  crossings    4 of 4 items passed, 4351 s
    PASS  bench        16 of 16 items passed, 4867 s
    PASS  macros       11 of 11 items passed, 4887 s
    PASS  electrical   13 of 13 items passed, 5202 s
    PASS  parasitics   3 of 3 items passed, 5219 s
    PASS  slack        45 of 45 items passed, 5229 s
    PASS  corners      11 of 11 items passed, 5229 s
    PASS  power        4 of 4 items passed, 5686 s
    PASS  ir           2 of 2 items passed, 6456 s
    PASS  rtl          7 of 7 items passed, 7213 s
    PASS  gatesim      24 of 24 items passed, 7264 s
    PASS  exceptions   3 of 3 items passed, 7976 s
    PASS  constrained  19 of 19 items passed, 7977 s
    OPEN  clocks       14 of 16 items passed, 7978 s
    PASS  sdc          21 of 21 items passed, 7978 s
    PASS  routing      6 of 6 items passed, 9209 s
    PASS  mutants      2 of 2 items passed, 10063 s
    PASS  drc          3 of 3 items passed, 10249 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL slrx (not signed off): 25 passed; failed: goals; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The line of the ``lock`` check (not applicable, since the checkout holds no
locked copy to compare with) is left out above.

The failed and open items:

* ``goals``: ``die_area_um2`` 111,440 against at most 111,330, and
  ``die_width_um`` 393.82 against at most 393.5. The floorplan script
  computed the outline from the scan netlist's area at every run, and the RTL
  change after the freeze (``1f3e972``) grew that area from 26,697.7 to
  26,797.7 um2, which widened the core by 7 sites to 389.50 um. The second
  whole run had the same outline (``1_floorplan.log``), but its goals had not
  reported when it was stopped, and the README said that the outline had not
  moved, which was wrong. The floorplan now takes the outline fixed at the
  freeze (see below); that change is not in a whole run.
* ``clocks``: open under ``slrx:clocks:slew/*``. ``slew/func/TT`` and
  ``slew/shift/TT``: 65.173 ps (at most 60) at
  ``u_xbar.g_channel[0].u_channel.read_data[79]``, 52 of 32,843 pins over;
  the port skew passed at every corner. ``runs/closure_layouts.rst`` (T7)
  gives the cause.

``runs/signoff.csv`` holds the 18 recorded figures of this run.


.. list-table:: Worst slack of each mode and corner (ps), from the timing sessions' own tables (``timing/MODE/CORNER/sta.tsv``)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +34.7
     - +28.6
   * - func, TT
     - +206.4
     - +19.1
   * - func, FF
     - +267.4
     - +5.7
   * - shift, SS
     - +1,948.4
     - +28.6
   * - shift, TT
     - +2,084.9
     - +19.1
   * - shift, FF
     - +2,161.6
     - +5.7

Other figures of the run:

* bench: 16 of 16 runs, ``subframe_cycles`` 14,336 on the RTL; gate-level:
  24 of 24, the workload at 14,336 cycles on the final netlist in each of its
  four runs (``gatesim/final/run.test=workload.*.log``).
* coverage: lines 94.7% (3,623 of 3,827), branches 93.4% (1,462 of 1,565).
* mutants: 26 of 30 caught, and 18 of 20 in control logic. Survivors:
  ``rtl/slrx_idft.sv:1036`` (``!rst_n`` stuck at 0 in ``!rst_n || abort``),
  ``rtl/slrx_mrc.sv:582`` (bit 44 of ``write_data`` inverted),
  ``rtl/slrx_xbar.sv:265`` (``|unit_select[b]`` stuck at 1, the pending flag
  held high), ``rtl/slrx_viterbi_traceback.sv:51`` (``!rst_n || cancel``
  stuck at 0), and in the control draw ``rtl/slrx_idft.sv:1144``
  (``delivered_count == 2'd2`` inverted) and ``rtl/slrx_idft.sv:1072`` (a
  loop value stuck at 1).
* electrical: 13 of 13; no slew over the limit, the scan enable tree
  included.
* power: 67.53 mW on the workload at the typical corner (the check's total);
  its instance table (``power/instances.tsv``) sums to 34.53 mW, 4.47 mW of
  it the memories' Liberty figures (estimates).
* ir: worst drop 9.66 mV (1.38%) on ``VDD`` and 9.75 mV (1.39%) on ``VSS``
  (``ir/VDD.log``, ``ir/VSS.log``; estimates, on the memories' stated power).
* drc: 232 of the die's 1,160 windows, no marker beyond the rules that stock
  blocks break (195,292 markers in 16 such rules, not judged).
* routing: no open, short or rule violation on 201,499 signal nets.


Clocks
------

The clocks check failed, under its pending row, only on the clock slew of
bank channel 0's read registers at the typical corner; the lockup latch's
clock pin and the port registers, the two misses of the second whole run,
passed.

The project's checks
--------------------

``make signoff`` runs the project's checks once the command ends. They were
also run on the same final netlist and database while the command ran
(``make signoff-scripts``, 20:49 to 21:14 UTC), and gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``scripts/scan_flush.py``)
     - PASS, 8 chains of 4,104 and 4,105 flops, 1 lockup latch
   * - four-state reset check
     - PASS
   * - floorplan and chains (``scripts/check_floorplan.py`` on ``final.def``)
     - PASS, 89 checks
   * - Vt and gating (``scripts/check_cells.py`` on ``final.v``)
     - PASS, 188,489 standard cells, 33,383 SLVT (17.7%, at most 28%), 32,611
       of 32,842 flops behind a clock gate (99.3%, at least 85%)
   * - clock report (``scripts/report_clocks.py``)
     - FAIL, ``core_clk`` skew 115.7 ps slow and 72.1 ps fast, ``cfg_clk``
       2.4 and 4.0 ps, limit 70 ps; hold cells: scan 2,465, memory 1,221,
       functional 4,691, all 8,377
   * - idle power (``scripts/idle_power.py``)
     - PASS, 13.3% (4.061 of 30.629 mW, typical corner), limit 15%

Outline after the run
---------------------

``flow/floorplan.tcl`` now builds the core of 7,206 sites by 278.64 um that
was fixed at the freeze, and still reports the outline that the planned
utilization would give. On the same netlist, the floorplan reports a core of
389.124 x 278.64 um and a die of 393.444 x 282.96 um (111,329.9 um2) at 46.0%
utilization, and placement with its checks passed: the floorplan check (89
checks) and the cells check, with setup +40.0 ps and hold +21.2 ps at
placement (``make place flow-checks`` in a checkout holding the placement
inputs of the commit that made the change). The
goals' figures come from the layout, so only a whole run on the new
floorplan shows them passing; none was made.
