First placement of the reworked RTL
===================================

This run took the RTL after the size rework (commit ``8fbaf33`` and the
synthesis settings of ``00dc336``) through ``make place``: synthesis on 4
threads, the floorplan from the scan netlist, the scan flop swap, a first
global placement, stitching of eight chains, timing-driven placement with
repair, and detailed placement. Timing is at SS with the functional
constraints, ideal clocks, 5% derates and the setup uncertainty of 28 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - this run
   * - cells after synthesis
     - 228,302
     - 158,159
   * - registers
     - 43,932
     - 32,396
   * - standard cells placed
     - not placed
     - 185,387
   * - core
     - not placed
     - 390.6 x 279.2 um, aspect 1.399, 46.0% at the floorplan
   * - utilization after repair
     - not placed
     - 48.6%
   * - setup WNS and TNS
     - -243 ps, -324 ns (estimate)
     - -0.1 ps, -0.1 ps
   * - hold WNS
     - not timed
     - +8.2 ps
   * - SLVT share
     - 24% at synthesis
     - 22.1%
   * - flops behind a clock gate
     - not counted
     - 98.8%

The worst setup path runs inside the inverse DFT, from its stage register
``u_idft.last_stage`` into the first butterfly stage ``u_idft.u_engine.g_re_1``,
and needs 941.272 ps. Repair resized 104,455 instances, 59,327 of them by Vt,
and inserted 7,665 buffers, then reported that further steps gained less than
they cost. The placement target of the trial netlist (no worse than -47 ps)
is met.

What was not run: the clock tree, routing, extraction, the fast corner and
the shift mode. The reset synchronizer paths to ``s_axis_fft_tready`` and to
the sequencer's registers have over 80 ps of slack after repair.
