Fourth whole sign-off run
=========================

The run was made in a checkout of main in a folder of its own, with
``build/`` linked to a folder outside it::

    make signoff SIGNOFF_ARGS=--record

The build folder was a copy of the one in which trial T11 of
``runs/closure_layouts.rst`` had been built. The flow's stages are stamped by
the content of their inputs, so the order was:

* ``7adeaf4`` (00:31 UTC), whose flow is that of ``9f3eb36``: synthesis,
  floorplan, scan and placement from an empty folder. The later stages were
  built three times over with changed copies of ``flow/cts.tcl``, as trials
  T8 to T10.
* ``5042905`` and ``618fce8`` (01:37 and 01:45): the folder was copied, and
  the tree stage and all after it ran again, since ``flow/cts.tcl`` changed;
  the earlier stages' inputs had not, so make kept them. The build on
  ``5042905`` was stopped after the tree (T11's first build). The build on
  ``618fce8`` is T11.
* ``d4a1d0d`` (02:12): only ``signoff/pending`` and ``runs/`` changed, so
  make went straight to the picture and the sign-off command, which this
  record reports.

A clean checkout of ``d4a1d0d`` builds the same files: synthesis, floorplan,
scan and placement take the inputs of ``7adeaf4``, which no later commit
changed, and the later stages those of ``618fce8``. The final layout is trial
T11, on the outline fixed at the freeze.

Results
-------

The command took 3 hours 2 minutes (02:17 to 05:19 UTC) at five jobs, and
printed (``build/signoff/slrx/`` of that checkout)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 98 s
    PASS  design       14 of 14 items passed, 104 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 232 s
    PASS  placement    4 of 4 items passed, 701 s
    PASS  equiv        6 of 6 items passed, 1054 s
    PASS  grid         7 of 7 items passed, 1583 s
    PASS  crossings    4 of 4 items passed, 2488 s
    PASS  lvs          7 of 7 items passed, 2614 s
    PASS  coverage     3 of 3 items passed, 3958 s
    PASS  bench        16 of 16 items passed, 4158 s
    PASS  macros       11 of 11 items passed, 5018 s
    PASS  power        4 of 4 items passed, 5774 s
    PASS  electrical   13 of 13 items passed, 6023 s
    PASS  parasitics   3 of 3 items passed, 6051 s
    PASS  slack        45 of 45 items passed, 6064 s
    PASS  corners      11 of 11 items passed, 6065 s
    PASS  ir           2 of 2 items passed, 6554 s
    PASS  rtl          7 of 7 items passed, 8317 s
    PASS  gatesim      24 of 24 items passed, 8788 s
    PASS  exceptions   3 of 3 items passed, 8821 s
    PASS  constrained  19 of 19 items passed, 8844 s
    PASS  clocks       16 of 16 items passed, 8844 s
    PASS  sdc          21 of 21 items passed, 8845 s
    PASS  routing      6 of 6 items passed, 10077 s
    PASS  mutants      2 of 2 items passed, 10786 s
    PASS  drc          3 of 3 items passed, 10935 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS slrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The line of the ``lock`` check (not applicable, since the checkout holds no
locked copy to compare with) is left out above.

``signoff/pending`` held only the project's own row on the clock skew, which
the sign-off command does not judge. ``runs/signoff.csv`` holds the 18
recorded figures of this run. The run was made without ``--release``.

.. list-table:: Worst slack of each mode and corner (ps), from the timing sessions' own tables (``timing/MODE/CORNER/sta.tsv``)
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

Other figures of the run:

* goals: die 393.444 x 282.96 um, 111,328.9 um2, the outline fixed at the
  freeze; subframe 14,336 cycles against at most 17,000.
* clocks: register clock slew at most 42.1 ps at the typical corner
  (``u_llr_port.m_axis_tdata[21]``), 0 of 32,843 pins over 60 ps; port
  registers of ``core_clk`` at most 41.0 ps from the mean at the slow corner
  (``u_llr_port.overlap_due``, window 47.1 ps), 26.7 ps typical and 19.8 ps
  fast in ``func``.
* bench: 12 runs, 16 of 16 items, ``subframe_cycles`` 14,336 on the RTL;
  gate-level: 24 of 24, the workload at 14,336 cycles on the final netlist in
  each of its four runs.
* coverage: lines 94.7% (3,623 of 3,827), branches 93.4% (1,462 of 1,565).
* mutants: 26 of 30 caught, and 18 of 20 in control logic, the same six
  survivors as in the third whole run; ``runs/mutants_fourth.rst`` reads
  five of them.
* electrical: 13 of 13.
* power: 67.73 mW on the workload at the typical corner (the check's total);
  its instance table (``power/instances.tsv``) sums to 34.73 mW, 4.47 mW of it
  the memories' Liberty figures (estimates).
* ir: worst drop 9.7 mV (1.39%) on ``VDD`` and 10.1 mV (1.45%) on ``VSS``
  (estimates, on the memories' stated power).
* drc: 232 of the die's 1,160 windows, no marker beyond the rules that stock
  blocks break (189,618 markers in 16 such rules, not judged).
* routing: no open, short or rule violation on 203,835 signal nets, none
  above M7.
* size: 151,276 cells after synthesis; 190,296 cells placed (the check's
  count), 49.9% utilization.

The project's checks
--------------------

``make signoff`` runs the project's checks once the command ends. They were
also run on the same final netlist and database while the command ran
(``make signoff-scripts LAYOUT_THREADS=4``, 02:31 to 02:56 UTC), and gave:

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
     - PASS, 190,296 standard cells, 36,584 SLVT (19.2%, at most 28%), 32,611
       of 32,842 flops behind a clock gate (99.3%, at least 85%)
   * - clock report (``scripts/report_clocks.py``)
     - FAIL, ``core_clk`` skew 96.0 ps slow and 58.1 ps fast, ``cfg_clk``
       2.8 and 3.8 ps, limit 70 ps; hold cells: scan 2,561, memory 1,460,
       functional 5,361, all 9,382 (pending row ``clock_skew``)
   * - idle power (``scripts/idle_power.py``)
     - PASS, 13.5% (4.170 of 30.828 mW, typical corner), limit 15%

Against the third whole run
---------------------------

* The outline goals pass: the die is the outline fixed at the freeze.
* The clock slew miss is gone (65.2 ps at the worst register in the third
  run, 42.1 ps now), and the port registers stay within the window at every
  corner; ``runs/closure_layouts.rst`` (T8 to T11) gives the cause and the
  changes.
* ``core_clk`` skew fell from 115.7 to 96.0 ps at the slow corner and from
  72.1 to 58.1 ps at the fast one; the slow corner still misses the tree's
  own target of 70 ps.
* The setup slack at the slow corner is 2.4 ps less (+32.3 against +34.7),
  the functional hold at the fast corner 2.8 ps more (+8.5 against +5.7),
  and the hold cells 1,005 more (9,382 against 8,377).
* The idle ratio rose from 13.3% to 13.5%.

Clean checkout
--------------

A clean clone of ``d4906c9`` (flow inputs as in ``d4a1d0d``) with ``build/``
linked to an empty folder ran ``make gds`` at eight threads (05:21 to 05:41
UTC, beside a CI run). Its placement, tree, routed and final DEF and its
final netlist are the run's byte for byte (MD5 of ``3_place.def``,
``4_cts.def``, ``5_route.def``, ``final.def`` and ``final.v``), and its GDS
differs only in the dates of the library record and of the 218 structure
records. The sign-off command was not run on that clone.

Not run
-------

* The run's build folder was carried over from trial T11, not begun empty,
  so it is not the run from a clean checkout with an empty build folder that
  a release rests on.
* ``--release`` (the sign-off command's release bars) was not passed.
* The bump plan twice as sparse was not run on this database.
