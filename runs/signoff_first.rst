First whole sign-off run
========================

The RTL was frozen at ``b7bc4ac``. We made a clean checkout of ``e84ce10``
(that RTL, the flow and the sign-off configuration) in a folder of its own,
with ``build/`` linked to an empty folder, and ran::

    make signoff SYNTH_THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FULL_JOBS=3

While the layout was being built, the checkout was moved on to ``1f71e21``,
which adds the supply feed points to ``signoff/slrx.toml`` and touches no
input of the flow. The sign-off command then read that configuration. The
run's folder had no lock folder beside it, so the lock check reads N/A there.
CI and the working tree compare the lock and pass it.

Layout
------

The flow took the frozen RTL from the checkout to the GDS in 17 minutes on
eight threads (synthesis 2, floorplan, scan and placement 4, clock tree 6.5,
routes 5.5, fill and GDS 1), and the sign-off command started at 07:02.

.. list-table:: Stages of the run (the flow's own timing)
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - synthesis
     - 
     - 
     - 
     - 149,811
   * - placement, ideal clocks
     - +30.4
     - 0
     - +9.1
     - 186,171
   * - clock tree and repair
     - +25.2
     - 0
     - +9.2
     - 209,837
   * - global route and repair
     - +28.6
     - 0
     - +7.2
     - 220,717
   * - detailed route, extracted
     - +33.9
     - 0
     - +3.0
     - 220,717

The router left no marker and ``check_wiring`` found no fault. The core is
389.12 x 278.64 um at 45.9% of scan-netlist cells and memories, the die
393.44 x 282.96 um.

Sign-off command
----------------

Results as the run printed them (``build/signoff/slrx/``). When this record
was written, after four hours, the run had reported every check but drc,
mutants, goals and record: its drc reads the 232 windows one at a time beside
the other checks. We ran drc alone on the same GDS (below), and the mutant
check by ``make mutants`` on the later bench of ``cafd08c`` (26 of 30 and 18
of 20, ``runs/mutants_third.rst``). The record check has no
``runs/signoff.csv`` to compare with, and stands in ``signoff/pending``. The run's closing line was
not printed by then. Its verdict cannot be better than SIGNOFF FAIL, since its
electrical check failed and was not yet in ``signoff/pending`` in that
checkout.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it found
   * - design, size, structure, grid, placement, macros
     - PASS
     - 149,811 synthesized cells under the ceiling of 156,000; the constant
       and unread ports of the interface and the lockup latch as listed
   * - bench
     - PASS
     - 16 of 16 items, subframe_cycles 14,336
   * - coverage
     - PASS
     - 3 of 3 items
   * - equiv, rtl
     - PASS
     - final netlist against synthesis (6 items), and against the RTL (7
       items), scan held off
   * - crossings
     - PASS
     - the raw resets reach only their synchronizers in functional mode
   * - lvs
     - PASS
     - 7 items; the memories are black boxes with their LEF pins
   * - slack, corners, parasitics
     - PASS
     - 45 items: both modes at SS, TT and FF with extracted wires
   * - routing
     - PASS
     - 6 items: the router's checker finds no marker, no open, short or wire
       outside the die, signals on M1 to M7
   * - gatesim
     - PASS
     - 24 items: every bench run on the synthesized and the final netlist,
       from three random starts and from all ones
   * - clocks, sdc, constrained, exceptions
     - PASS
     - 16, 21, 19 and 3 items: a built tree with sharp edges and port
       registers near their mean arrival, the limits' periods, uncertainty,
       derates and port budgets, no unconstrained path, every exception with
       its reason
   * - power, ir
     - PASS
     - 35.06 mW at the typical corner in the full-load window, 4.47 mW of it
       the memories' own Liberty figures; drop 0.96% on VDD and 1.05% on VSS
       with 4 mW a bank and 1 mW for the survivor memory (estimates)
   * - electrical
     - FAIL
     - 23 ports meet logic with no buffer between (``m_axis_llr_tready``,
       ``s_axil_araddr[2..11]`` and others); the flow places no port buffers
   * - antenna, frozen, rebuilt
     - N/A
     - ASAP7 has no antenna rules; nothing is frozen or rebuilt
   * - lock
     - N/A
     - no lock folder beside the run's checkout; CI and the working tree
       pass it

.. list-table:: Worst slack of each mode and corner (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +41.0
     - +19.4
   * - func, TT
     - +227.4
     - +14.2
   * - func, FF
     - +276.0
     - +2.2
   * - shift, SS
     - +2,017.6
     - +19.4
   * - shift, TT
     - +2,224.0
     - +14.2
   * - shift, FF
     - +2,284.6
     - +2.2

The drc check takes the flow's KLayout deck over 232 of the die's 1,160
windows of 10 um. Since the whole run reads one window at a time beside its
other checks, we also ran it alone on the same GDS, with the same windows::

    signoff run signoff/slrx.toml --only drc --out build/signoff-drc -j 11

It failed on one rule that stock blocks do not break, in 31 minutes::

    FAIL  drc          3 of 4 items passed, 1860 s
      fail rule/V1.S.3: 259 of 'Min. corner-to-corner spacing between two V1
        instances, both without a 5 nm M2 end-cap : 30nm' at (83.41, 164.18),
        (180.61, 165.80), (170.00, 198.97) and 256 more; stock blocks have none
      note: 194262 markers lie in 14 rules that stock blocks break too, and are
        not judged

The markers are V1 cuts that the router put corner to corner. Their cause is
not read yet; they are the next work on the layout.

Project checks
--------------

These ran on the final netlist and database of the same run. The idle power
and the clock report were started by hand on the run's files as soon as the
layout existed, with the commands that ``make signoff-scripts`` uses, so that
their results were known early.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``scripts/scan_flush.py``)
     - PASS, 8 chains of 4,104 and 4,105 flops shift a pseudo-random pattern
       through unchanged, 1 lockup latch
   * - floorplan and chains (``scripts/check_floorplan.py``)
     - PASS, 89 checks
   * - Vt and gating (``scripts/check_cells.py``)
     - PASS, 209,987 standard cells, 37,119 SLVT (17.7%, at most 28%), 32,436
       of 32,842 flops behind a clock gate (98.8%, at least 85%)
   * - four-state reset check
     - PASS
   * - clock report (``scripts/report_clocks.py``)
     - FAIL, core_clk skew 125.7 ps at the slow corner and 86.8 ps at the fast
       one, over the tree's target of 70 ps
   * - idle power (``scripts/idle_power.py``)
     - FAIL, 16.5% (5.137 over 31.159 mW, typical corner, every pin
       annotated), limit 15%

Clock report at the slow corner, extracted wires (ps)::

    core_clk       32692 registers  min 339.9  mean 410.0  max 465.6  skew 125.7
    cfg_clk          160 registers  mean 397.3  skew 10.1
    fft_west       69 registers   mean 399.1  spread 48.0
    streams_east  182 registers   mean 410.5  spread 43.0
    axil_north     84 registers   mean 397.3  spread 1.4
    banks ahead of their channel registers by 20.8 to 100.3
    buffers on the memories' 2,202 inputs: 2,413, of them 2,337 from hold repair

Idle power
----------

The idle window of the workload run (11,304 ns) has samples on half of its
cycles, because the bench plays symbols at the minimum spacing of 1,200
cycles, and no processing unit's clock toggles in it. Of its 5.137 mW:

.. list-table::
   :header-rows: 1

   * - part
     - idle (mW)
     - full load (mW)
   * - logic and repair buffers (flat cells)
     - 1.935
     - 15.589
   * - clock tree buffers
     - 1.692
     - 5.617
   * - crossbar bank channels
     - 0.324
     - 3.101
   * - ingress
     - 0.313
     - 0.030
   * - hold buffers
     - 0.244
     - 0.874
   * - crossbar ports and arbiter
     - 0.162
     - 0.206
   * - inferred clock gates
     - 0.160
     - 0.650
   * - sequencer and register file
     - 0.222
     - 0.231

The tree from the root to the unit gates toggles in every cycle, and so do
the always-on branches of the ingress, the sequencer and the crossbar. The
next work is to place the unit gates at the root of their branches as the
plan has it, so that the trunk below them stops, and to gate the crossbar
channels' write path by the ingress's own write strobe. The miss stands in
``signoff/pending`` as ``idle_ratio``.
