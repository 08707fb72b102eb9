Second whole sign-off run
=========================

We made a clean checkout of ``ce9b6bb`` (the processing-gate RTL of
``1f3e972``, the closure flow and the sign-off configuration) in a folder of
its own, with ``build/`` linked to an empty folder, and ran::

    make signoff SIGNOFF_ARGS=--record

The flow took the RTL to the GDS in 20 minutes on eight threads. Its final
netlist is that of trial T3 (``runs/closure_layouts.rst``) to the last byte,
so the trial's clock report and idle power are this layout's.

A first start of the sign-off command at eight jobs was killed by the
kernel's out-of-memory handler after 11 minutes, with the checks of design,
structure, bench, coverage, placement and grid passed. The command itself
held 15.4 GB of layout, its timing sessions up to 4.6 GB each, and a CI run
beside it took the rest of the 48 GB. We started the command again at five
jobs on the same build (the flow's stages were up to date), without other
heavy work beside it, and changed the Makefile's default to five jobs
(``4fdb0ec``)::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_FULL_JOBS=5

Results
-------

When this record was written, 2 hours 5 minutes into the second start, the
command had printed these lines (``build/signoff/slrx/`` of that checkout)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 112 s
    PASS  size         2 of 2 items passed, 132 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 224 s
    PASS  placement    4 of 4 items passed, 1342 s
    PASS  grid         7 of 7 items passed, 1349 s
    PASS  equiv        6 of 6 items passed, 1384 s
    PASS  lvs          7 of 7 items passed, 1479 s
    PASS  bench        16 of 16 items passed, 3334 s
    PASS  crossings    4 of 4 items passed, 3695 s
    PASS  coverage     3 of 3 items passed, 3762 s
    FAIL  electrical   11 of 13 items passed, 6135 s
            fail slew/func/SS: 35 pins over; worst load_slew126678/A 0.3652 ns (at most 0.32),
              u_xbar.g_channel[1].u_channel.read_data[245]$_DFF_P_/SE 0.36 ns (at most 0.32)
            fail slew/shift/SS: 35 pins over; (the same pins)
    PASS  parasitics   3 of 3 items passed, 6155 s
    PASS  slack        45 of 45 items passed, 6166 s
    PASS  corners      11 of 11 items passed, 6166 s
    PASS  power        4 of 4 items passed, 7337 s
    PASS  macros       11 of 11 items passed, 7508 s
    PASS  ir           2 of 2 items passed, 7634 s
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
    PASS  gatesim      24 of 24 items passed, 7702 s

    PASS  exceptions   3 of 3 items passed, 8704 s
    PASS  constrained  19 of 19 items passed, 8706 s
    FAIL  clocks       13 of 16 items passed, 8707 s
            fail port_skew/func/SS/core_clk: 0.048462 ns (at most 0.047059), u_llr_port.m_axis_tuser[4]$_DFFE_PP_/CLK
              at 0.4326, mean 0.3841; 6 of 265 port registers over
            fail slew/func/TT: 268.53 ps (at most 60), scan_lockup_7_0/CLK; 1 of 32843 pins over
            fail slew/shift/TT: 268.53 ps (at most 60), scan_lockup_7_0/CLK; 1 of 32843 pins over
    PASS  sdc          21 of 21 items passed, 8708 s
    PASS  rtl          7 of 7 items passed, 8730 s

The line of the ``lock`` check (not applicable, since the checkout holds no
locked copy to compare with) is left out above.

When the work landed the drc check had read 123 of its 232 windows, and
routing, mutants, goals and record had not reported. The stop ends the run,
so ``runs/signoff.csv`` does not exist yet.

The clocks check fails on two causes. The scan lockup latch's clock pin
slews 268.5 ps at the typical corner: the chain order after the tree placed
the latch beside the ``core_clk`` flop that it feeds, far from the ``cfg_clk``
leaf that clocks it (the same latch made the project's clock report read 95 ps
of ``cfg_clk`` skew). Commit ``dd2e9c3`` places it beside its launching flop.
And six registers of the LLR port lie up to 48.5 ps after ``core_clk``'s mean
at the slow corner, against 5% of the period (47.1 ps): the LLR port stays on
the free-running tree, which after the change reaches the east edge late.
Both stand in ``signoff/pending`` as ``slrx:clocks``.

The power check's instance table (``power/instances.tsv``) sums to 35.28 mW
at the typical corner in the full-load window, 4.47 mW of it the memories'
Liberty figures (estimates), against 35.06 mW in the first run. The IR check
gave a worst drop of 7.69 mV (1.10%) on VDD and 8.01 mV (1.14%) on VSS
(``ir/VDD.log``, ``ir/VSS.log``; estimates, since they rest on the memories'
stated 4 mW a bank and 1 mW for the survivor memory), against 0.96% and 1.05%
in the first run. Its verdict cannot be better than SIGNOFF FAIL: electrical
failed and, in that checkout, was not in ``signoff/pending``, which was
written before the check had run on this layout.

.. list-table:: Worst slack of each mode and corner (ps), from the timing sessions' own tables (``timing/MODE/CORNER/sta.tsv``)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +31.7
     - +30.2
   * - func, TT
     - +213.8
     - +19.9
   * - func, FF
     - +284.0
     - +8.1
   * - shift, SS
     - +1,699.4
     - +30.2
   * - shift, TT
     - +2,070.2
     - +19.9
   * - shift, FF
     - +2,239.0
     - +8.1

Against the first run, setup at the slow corner fell from +41.0 to +31.7 ps,
and hold at the fast corner rose from +2.2 to +8.1 ps with a third of the hold
cells.

Electrical
----------

The 23 ports without a buffer are gone: every port meets one ``BUFx2`` beside
its pin. The 35 slews over the limit lie on the scan enable tree, the repair
buffers of ``scan_en`` (``load_slew*``) and the SE pins of one bank channel's
registers, and on a few repair buffers' nets within 5% of the limit. Both
modes hold ``scan_en`` constant, so only the flow's own repair with case
analysis lifted builds that tree, on estimated wires. After the tree, on T1,
11 pins were over. A second repair on global routes with a 10% slew margin
(this layout) left 35. The next attempt repairs the tree on the routed
database, with extracted wires, as an ECO stage. The row stands in
``signoff/pending``.

The project's checks
--------------------

``make signoff`` runs the project's checks once the command ends. In the
first start, whose command was killed, make went on to them on the same final
netlist and database, and they gave:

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
     - PASS, 192,222 standard cells, 46,706 SLVT (24.3%, at most 28%), 32,611
       of 32,842 flops behind a clock gate (99.3%, at least 85%)
   * - clock report (``scripts/report_clocks.py``)
     - FAIL, ``core_clk`` skew 116.9 ps slow and 75.5 ps fast, ``cfg_clk``
       95.2 and 87.6 ps (the lockup latch), limit 70 ps; hold cells: scan
       2,712, memory 1,481, functional 5,480, all 9,673
   * - idle power (``scripts/idle_power.py``)
     - PASS, 13.5% (4.244 of 31.395 mW, typical corner), limit 15%

What bounds the run
-------------------

Memory, more than the cores. The first start at eight jobs went beside a CI
run and was killed. At five jobs the timing sessions, the drc windows, the
gate-level runs and the mutants overlap, and the load stayed at four to seven
of the fifteen cores for most of the run, because each timing session runs
on one thread for about 25 minutes and the drc windows are read one or two at
a time beside them. We did not find a setting that gives the drc windows
more cores inside the whole run; the first run's drc took 31 minutes alone at
eleven jobs (``runs/signoff_first.rst``).
