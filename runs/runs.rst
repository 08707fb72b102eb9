Runs
====

One line a run. Records of the runs that decided something are beside this
table. The overflow column counts the gcell edges left short of tracks at
the end of global routing. That is not the same as no edge over the
router's adjusted capacity: the release layout, rebuilt on 2026-12-21,
ends global routing with 603 edges over that capacity by 606 tracks, each
with free tracks left (``build/flow/5_1_groute.log``, line ``GRT-9010``),
and detailed routing then ends clean.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, ``LANES`` = 2
     - synthesis
     - -243 (estimate)
     - -324
     - not timed
     - not routed
     - not routed
     - 57,679 with macros
     - ``synth_first.rst``
   * - first placement after the size rework
     - detailed placement
     - -0.1
     - -0.0001
     - +8.2
     - not routed
     - not routed
     - 109,043 core, 48.6% used
     - ``place_first.rst``
   * - placement with memory pins on M4 tracks
     - detailed placement
     - +5.6
     - 0
     - +8.9
     - not routed
     - not routed
     - 109,675 core, 48.0% used
     - ``place_second.rst``
   * - trial route of the placement of ``2cdc70b``
     - detailed route, fill
     - -22.5
     - -4.1
     - +3.7
     - none
     - 0 router markers
     - 109,675 core, 228,508 cells
     - ``route_first.rst``
   * - clean checkout of ``b554d62``, normal repair effort
     - GDS
     - -29.6
     - -7.1
     - +5.9
     - none
     - 0 router markers
     - 108,501 core, 221,580 cells
     - ``route_first.rst``
   * - clean checkout of ``529cbfd``, high repair effort
     - GDS
     - +24.9
     - 0
     - +4.9
     - none
     - 0 router markers
     - 108,335 core, 219,713 cells
     - ``route_first.rst``
   * - first whole sign-off run, frozen RTL ``b7bc4ac`` from a clean checkout
     - GDS, sign-off
     - +41.0 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - none
     - router 0; kit deck has rules beyond stock
     - 108,424 core, 209,987 standard cells
     - ``signoff_first.rst``
   * - synthesis of the frozen RTL ``b7bc4ac`` at ``LANES`` = 1 and 3, on copies
     - synthesis
     - -279 and -241 (estimate)
     - -337 and -335
     - not timed
     - not routed
     - not routed
     - 43,853 and 49,796 with macros, 129,363 and 168,128 cells
     - ``synth_lanes.rst``
   * - first hand-off views and read-back, final database of the frozen RTL
       with the working tree at ``0dceb8a``, and the drop at a bump plan twice
       as sparse
     - GDS, hand-off views
     - +29.73 (SS, sign-off extraction)
     - 0
     - +4.83 (FF, shift)
     - not read
     - not run
     - 201,809 cells
     - ``handoff_first.rst``
   * - first whole run's layout rebuilt (flow of ``383887c``, RTL ``b7bc4ac``),
       read for the causes of its misses
     - GDS
     - +33.9 (flow, extracted)
     - 0
     - +3.0 (flow)
     - none
     - V1.S.3 on the grid's rail stacks
     - 220,717 cells, 30,244 hold cells
     - ``closure_causes.rst``
   * - trial T1: scan order by leaf net, delay cells, M2 end caps, port buffers
     - GDS, sign-off slack and electrical
     - +30.8 (flow), slack passed
     - 0
     - +9.3 (flow)
     - none
     - V1.S.3: none on the whole die (the kit's rule alone)
     - 198,801 cells, 8,477 hold cells
     - ``closure_layouts.rst``
   * - trial T2: unit gates at the clock root, ``BUFx2`` port buffers
     - GDS, idle power
     - +28.6 (flow)
     - 0
     - +9.1 (flow)
     - none
     - not run
     - 200,348 cells, idle 16.2%
     - ``closure_layouts.rst``
   * - trial T3: processing clock gate (RTL ``1f3e972``), gate balance, scan
       enable repair on global routes
     - GDS, idle power, clock report
     - +24.2 (flow)
     - 0
     - +8.9 (flow)
     - none
     - not run
     - 202,952 cells, idle 13.5%
     - ``closure_layouts.rst``
   * - second whole sign-off run, ``ce9b6bb`` from a clean checkout (the T3
       layout)
     - GDS, sign-off (still running at landing)
     - +31.7 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - none
     - drc not reported at landing
     - 202,952 cells, 192,222 standard cells in the netlist check
     - ``signoff_second.rst``
   * - trial T4: port registers moved up the tree, routed repair with via
       resistances, scan enable tree repaired on extracted wires
     - GDS, sign-off electrical and clocks alone
     - +26.3 (flow)
     - 0
     - +3.7 (flow)
     - none
     - not run
     - 202,601 cells; electrical 3 pins (before the scan enable step), clocks
       one register slew
     - ``closure_layouts.rst``
   * - trial T5: one level, 45 ps slew guard
     - GDS, read on the sign-off extraction
     - +27.0 (flow)
     - 0
     - +11.5 (flow)
     - none
     - not run
     - 199,463 cells; ingress port registers 50.2 ps late
     - ``closure_layouts.rst``
   * - trial T6: one level, no guard (``08a9348``)
     - GDS, read on the sign-off extraction
     - +27.2 (flow)
     - 0
     - +9.0 (flow)
     - none
     - not run
     - 198,680 cells; one register's clock slew 98.6 ps
     - ``closure_layouts.rst``
   * - third whole sign-off run, ``aed81fc`` (trial T7, flow of ``df6133a``)
     - GDS, sign-off
     - +34.7 (sign-off, SS)
     - 0
     - +5.7 (sign-off, FF)
     - none
     - passed (232 windows); verdict FAIL on the outline goals, clocks open
     - 199,219 cells, 49.8% before fill
     - ``signoff_third.rst``
   * - trial T8: clock buffers of a region's registers join it, leaves and
       the level above
     - GDS, read on the sign-off extraction
     - +31.4 (flow)
     - 0
     - +3.5 (flow)
     - none
     - not run
     - 199,241 cells; three moved LLR port registers at 62.0 ps of clock
       slew, a channel register 54.9 ps late
     - ``closure_layouts.rst``
   * - trial T9: leaf buffers only, distance guard on moved registers
     - GDS, read on the sign-off extraction
     - +28.2 (flow)
     - 0
     - +9.8 (flow)
     - none
     - not run
     - 204,065 cells; LLR user-bit registers 59.8 ps late
     - ``closure_layouts.rst``
   * - trial T10: a late register's leaf gate moved up, slew guard
     - GDS, read on the sign-off extraction
     - +9.7 (flow)
     - 0
     - +3.6 (flow)
     - none
     - not run
     - 202,505 cells; LLR user-bit registers 58.4 ps late
     - ``closure_layouts.rst``
   * - fourth whole sign-off run, ``d4a1d0d`` (trial T11, flow of
       ``618fce8``)
     - GDS, sign-off
     - +32.3 (sign-off, SS)
     - 0
     - +8.5 (sign-off, FF)
     - none
     - passed (232 windows); verdict PASS
     - 201,026 cells, die 393.444 x 282.96 um, 49.9%
     - ``signoff_fourth.rst``
   * - third hand-off views, on the fourth whole run's database
     - views written and read back
     - +29.83 (layout tool, SS)
     - 0
     - +8.58 (layout tool, FF)
     - none
     - not run
     - 321 ports within 0.75 ps through the timing views
     - ``handoff_third.rst``
   * - fifth whole sign-off run, the release run: ``make signoff`` on a
       clean clone of ``cdf5328`` with an empty build folder
     - GDS, sign-off
     - +32.3 (sign-off, SS)
     - 0
     - +8.5 (sign-off, FF)
     - none
     - passed (232 windows); verdict PASS, lock and record passed
     - 201,026 cells, die 393.444 x 282.96 um, 49.9%; layout of the fourth
       whole run byte for byte
     - ``signoff_fifth.rst``
   * - fourth hand-off views, on the release run's database
     - views written and read back
     - +29.83 (layout tool, SS)
     - 0
     - +8.58 (layout tool, FF)
     - none
     - not run
     - the third hand-off views byte for byte but for dates
     - ``handoff_fourth.rst``
   * - the release run's layout rebuilt by ``make gds`` on a replaced
       machine: the project's checks, their bad inputs, and the drop at a
       bump plan twice as sparse (``--only ir``)
     - GDS, project checks, IR drop
     - not read
     - not read
     - not read
     - none
     - not run
     - the committed picture pixel for pixel; sparse plan ``VDD`` 2.66%,
       ``VSS`` 4.14% (over 3%)
     - ``signoff_fifth.rst``
   * - repaired block (``ab192a9``), first layout, slew margin 5% on
       extracted wires; the sign-off command's timing checks
     - GDS, sign-off timing checks
     - +35.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - none
     - not run; electrical failed on one pin (0.3203 ns against 0.32)
     - 200,575 cells
     - ``signoff_sixth.rst``
   * - repaired block, slew margin 10% (``66ee3d8``); slack and electrical
     - GDS, sign-off timing checks
     - +35.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - none
     - not run; electrical passed
     - 200,598 cells
     - ``signoff_sixth.rst``
   * - sixth whole sign-off run, release 1.1's: ``make signoff
       SIGNOFF_ARGS=--record`` on a clean clone of ``66ee3d8`` with an empty
       build folder
     - GDS, sign-off
     - +35.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - none
     - passed (232 windows); verdict PASS, lock passed, record written
     - 200,598 cells, die 393.444 x 282.96 um, 49.8%; the second layout
       above byte for byte
     - ``signoff_sixth.rst``
   * - fifth hand-off views, on the sixth whole run's database
     - views written and read back
     - +35.41 (layout tool, SS)
     - 0
     - +9.61 (layout tool, FF)
     - none
     - not run
     - every port but the resets within 0.95 ps through the timing views
     - ``handoff_fifth.rst``
