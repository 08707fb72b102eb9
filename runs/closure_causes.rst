Closure: the causes of the first whole run's misses
===================================================

We rebuilt the layout of the first whole run (flow of commit ``383887c``,
frozen RTL ``b7bc4ac``, eight threads) in a checkout of its own and read each
miss on it before changing anything. At a fixed thread count the flow repeats
exactly, and the idle-power check on the rebuilt netlist gave the first run's
figure to the last digit, so the figures below are those of the first whole
run's layout.

Idle power
----------

``scripts/idle_power.py`` on the rebuilt netlist: 16.5%, 5.137 mW idle over
31.159 mW at full load (typical corner). The idle window is the stretch from
symbol 2 to symbol 12 of the workload's first subframe. The sequencer tracks
that subframe the whole time (``in_process`` high), while no unit gate opens.

We then took the power of every instance in both windows, from the same
activity files and the same session as the check, and grouped it.

.. list-table:: Standard-cell power by part, typical corner (mW)
   :header-rows: 1

   * - part
     - cells
     - idle
     - full load
   * - ``core_clk`` tree above every gate (``clkbuf_*core_clk``)
     - 149
     - 1.347
     - 1.347
   * - repair buffers (``rebuffer``, ``load_slew``, ``remap``)
     - 52,101
     - 1.114
     - 8.556
   * - other logic, leakage included
     -
     - 0.820
     - 7.033
   * - crossbar flops
     - 8,069
     - 0.465
     - 3.256
   * - ingress flops
     - 1,005
     - 0.313
     - 0.030
   * - hold buffers
     - 30,244
     - 0.244
     - 0.874
   * - gated branches of the tree
     - 2,709
     - 0.240
     - 4.166
   * - inferred leaf gates
     - 1,823
     - 0.160
     - 0.650
   * - sequencer flops
     - 1,574
     - 0.117
     - 0.126
   * - register file flops, ``cfg_clk`` tree
     - 179
     - 0.210
     - 0.210

The largest part is the ungated ``core_clk`` tree: 149 buffers that run in
every cycle, as much at idle as at full load. It has to reach the six unit
gates, which the placer put beside their units all over the die, the
crossbar's 31 gates, 252 leaf gates that synthesis put directly on
``core_clk`` (most of them in the sequencer, the ingress and the LLR port)
and 247 flops without a gate. In the idle window the sequencer's job side and
the crossbar's unit-side stages only hold their values, yet their gates and
the trunk to them are clocked in every cycle. Most of the switching of the
repair buffers comes from the ingress's input words, which fan out to the
eight packing registers with every sample, and stays as long as the ingress
does.

Hold buffers and skew
---------------------

The layout carries 30,244 cells named by hold repair: 19,566 from the repair
after the tree, 5,327 from the shift-hold stage and 5,357 from the repair on
global routes (the stage logs). Hold repair kept away from the kit's delay
cells, which the flow's list of forbidden cells bars together with every cell
of under one drive, so each fix was a chain of the smallest buffers. The scan
stitch after the first placement orders the flops by place only, so
neighbours on a chain often hang on different leaves of the tree, and each
such shift path needs padding at the fast corner.

``core_clk`` skew was 125.7 ps at the slow corner (first run's clock report,
memories included). The rebuilt layout of the next trial (below) shows where
it comes from: the earliest registers are a bank channel's write-assembly
registers, the latest another channel's read registers, whose channel gate
the tree builder hung one ``BUFx4`` deeper (59 ps) with a slow leaf below it
(82 ps). All other units lie within about 65 ps of each other.

DRC rule V1.S.3
---------------

We ran the kit's own rule for V1.S.3, taken from the flow's KLayout deck, over
the whole die of the first trial GDS of this work (same power grid as the
first run): 617 markers. Every one pairs a V1 cut of the power grid's M1 to
M2 array (``via1_2_120_18_1_3_36_36``, the bottom of each stack from an M1
rail up to an M5 strap, at x = 40.2 + 5.4 k um) with a V1 on the next M2
track, 27 nm away corner to corner against the rule's 30 nm: 417 with a
signal via at the end of its M2 wire and 200 with the V1 inside an SDFHx1.

The rule exempts a cut whose M2 reaches at least 5 nm past it along the
track. The kit's generated M1 to M2 array covers its end cuts by 2 nm only.
The stock blocks of the kit carry M2 rails over the M1 rails, joined by a V1
every 36 nm along the whole rail, so every rail cut sits inside continuous
M2. The stock ``gcd`` of the flow, built here with the platform's own grid,
has no V1.S.3 marker on the whole die. Our grid leaves the M2 rails out to keep
that track for signals, and so its stacks had bare end cuts.

Port buffers
------------

The flow called no port buffering, so 23 ports whose logic repair left
unbuffered failed sign-off's electrical check (``runs/signoff_first.rst``).

What was not read
-----------------

We did not measure the whole run's time per check. The drc windows, the
gate-level runs and the mutants were the long parts of the first run at three
jobs (``runs/signoff_first.rst``).
